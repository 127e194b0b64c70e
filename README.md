# Columba-SRM

Columba-SRM is the shuffle receive merger of a 400G distributed-query SmartNIC, in ASAP7 at 900 MHz. It takes fragments of sorted runs from 64 remote senders on a 512-bit AXI4-Stream, puts each sender's fragments back in sequence in a 128-slot reorder window, and steers them to four merge lanes. Each lane merges up to 6 runs with a one-cycle loser tree into one sorted stream of 128-bit records (64-bit key, 64-bit row pointer) to the host DMA engine, one record per cycle, 3.6 G records/s over the four lanes. The lane is hardened once and placed four times under the top level.

<img src="runs/pictures/lane_clock_3.png" width="360" alt="lane after its clock tree (run lane_clock_1, clock_3)">

The design is in its first full pass. Both levels meet the period at global placement, the lane meets setup and hold after its clock tree and at global route, and the top's clock tree does not yet work. Neither level has been routed in detail or signed off. The RTL figures come from commit ab90584 (bench figures from `make test`, which this revision's testbench repeats), and each figure names its run in runs/.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.111 ns | lane: 0.0 ps WNS and +6.7 ps hold at global route; top: -49.9 ps at global placement, -347.5 ps after its clock tree | lane_grt_1 (grt_2), top_place_3, top_clock_1 |
| egress rate | 3.6 G records/s | 3.6004 | bench run workload |
| accepted ingress rate | 400 Gb/s | 460.58 (4-beat workload), 460.85 (1-beat stream), 459.69 (3-beat stream) | bench runs workload, lengths |
| eligible latency | at most 11 cycles | 9 | bench run latency |
| lane utilization | 52% | 52.0% at floorplan, 53.4% after placement, 56.6% at global route | trial_place_3, lane_grt_1 |
| outline | about 2.5:1, channels at most 12 um | 712.48 x 284.85 um (2.50:1), channels 8.1 um | top_place_3 |
| lane cells | about 26,000 | 25,415 at 6 ways; 30,508 placed, 35,708 at global route with tree, hold and repair buffers | trial_synthesis, lane_grt_1 |
| top cells (own logic) | about 16,000 | 62,062 in the flow's synthesis, 57,795 logic cells by the sign-off count against at most 48,000 (planned size corrected, open) | top_place_3 |
| SLVT share | at most 25% of cells | lane 2.35% at global route, top 1.64% after its clock tree | lane_grt_1, top_clock_1 |
| static IR drop | 2% per rail (1% lane, 1% top) | not yet measured | |
| setup and hold at SS and FF, both modes, after routing | no negative slack | not yet measured | |

## Open items

- The top's clock tree puts its 375 clock gates on the lanes' macro tree and delays its register tree by about 420 ps, so gated registers are clocked far early (620 ps of skew, -347.5 ps after repair, run top_clock_1). The clock gates must join the register tree.
- The lane's detailed routing has not finished in any run yet, so neither level has a routed database, GDS, hand-off views or a sign-off run, and every check that needs them stands in signoff/pending.
- The top's own logic is over its locked cell bar, by more since the timing changes (specification, sizing).
- The scan path from `scan_in[15]` to lane 3 is 50 to 62 ps short at placement in the functional mode. Its wire from the north edge to lane 3 takes about 600 ps even with four buffers, so the pins of each lane's chains should stand above that lane.
- Every bench run in design.json passes, with 100% of lines and branches covered. Mutants pass at their bars with little margin (26 of 30 and 17 of 20 caught). The survivors are listed by `make mutants`, and four of them may be equivalent at the ports (a window SRAM's write enable stuck at 1 writes only the row being read for the last time, and the register file's write clock inverted is hidden by the write bypasses), which no proof has settled.
- The specification's 52% lane utilization is a floorplan figure, and the final figure is higher by the tree, hold and repair buffers. `make targets` holds it to 52% plus the 15% growth that the sizing allows on the cells' share, which the lane at global route already exceeds (56.6% against 55.4%).

## Mutants

The sign-off command's draw on this revision leaves these survivors. We found no input sequence within the specification that shows the first five at the ports, but no proof has settled them, so they stand as survivors.

- The window's find-first with `free[127]` stuck at 1 differs only when no slot from 0 to 126 is free. The candidate then reads 127 instead of 0 but stays invalid, because its valid bit comes from the whole map, and a header without a valid candidate is dropped as window full.
- Window SRAM 0's write enable stuck at 1 also writes ingress data into the row that a read cycle reads. The macro returns the stored word, and that word is its slot's last read, since each word of a fragment is read once and the slot's next fragment writes every word it later reads.
- The tracker register file's write clock inverted lands each write half a cycle early with the same address and data. A read of that entry at the next edge then returns the new entry, but the bypasses always take precedence over that read.
- The lane head buffer's bypass slot compare stuck at 1 is redundant. A bypass also needs an empty head buffer and a staging write, and a word of a newer page is written only after the fetch page is complete, when the empty way's refill request blocks the write.
- The tracker's `stored_sender` loaded in every cycle holds the same value as when it is loaded on a header, because its source changes exactly in those cycles, and its users are gated off before the first header.
- The acknowledgement round robin with `i >= pointer` inverted always serves the lowest pending sender. The interface leaves the order of acknowledgements between senders free, so no bench check can tell, and the bench saw no loss of throughput.
- The steer's successor gate enable with `target_tail == s` inverted (slot 55) is a test gap: no run of this revision queues fragments through the upper half of the window. The errors run needs a part that fills the lower half with held fragments first.

## Use

| command | what it does |
|---|---|
| `make test` | the sign-off command on the lock, the design description and the testbench (the CI test) |
| `make mutants`, `make coverage` | the mutant and coverage checks of the sign-off command |
| `make four-state` | Icarus simulation from an all-unknown start, holding every control output to known values after reset |
| `make trace` | every output port, cycle by cycle, against the reference RTL (runs/trace_reference.rst) |
| `make model` | the protocol models in Murphi (needs Debian's `rumur`), outside CI |
| `make lane-place lane-check lane-check-demo` | the lane through global placement, the floorplan and scan check, and that check failing on planted faults |
| `make lane-gds lane-views`, `make top-gds` | each level to GDS, and the lane's routed hand-off views |
| `make targets`, `make scan-sim`, `make flat-timing` | the targets that the sign-off command does not judge, a shift through every scan chain, and timing across the lane boundary |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, and every check above, outside CI |

Tools: the installed `signoff` command (the project's sign-off, and only its SIGNOFF PASS signs the design off), Verilator, Icarus Verilog 13 or later, Yosys, OpenROAD, KLayout, and Debian's `rumur` for the protocol models. CI runs `.ci/run`.

## Documents

- doc/specification.rst: units, sizing, floorplan and clocking
- doc/interface.rst: ports, registers and protocol as seen from outside
- doc/design_review.rst: review findings and their fixes
- doc/protocol_models.rst: the Murphi models and what they found
- runs/: the implementation runs
