# Columba-SRM

Columba-SRM is the shuffle receive merger of a 400G distributed-query SmartNIC, in ASAP7 at 900 MHz. It takes fragments of sorted runs from 64 remote senders on a 512-bit AXI4-Stream, puts each sender's fragments back in sequence in a 128-slot reorder window, and steers them to four merge lanes. Each lane merges up to 6 runs with a one-cycle loser tree into one sorted stream of 128-bit records (64-bit key, 64-bit row pointer) to the host DMA engine, one record per cycle, 3.6 G records/s over the four lanes. The lane is hardened once and placed four times under the top level.

<img src="runs/pictures/lane_route_2.png" width="360" alt="final lane with fill (run lane_route_2)">

The design is in its first full pass. The lane is routed to GDS with no DRC violation, and its second whole sign-off run is OPEN with 24 checks passed: setup misses by 13.4 ps at SS, 88 pins are over the slew limit and one clock pin over the clock slew limit (run lane_route_2). The top misses the period by 53.2 ps after its clock tree, only on the egress ready ports into the lanes, and its global routing has not converged (run top_clock_5); it has not been routed or signed off. RTL freeze is not declared. Bench figures come from `make test` on this revision, and each figure names its run in runs/.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.111 ns | lane: -13.4 ps setup, +0.2 ps hold at sign-off; top: +0.6 ps at placement, -53.2 ps after its clock tree | lane_route_2, top_clock_5 |
| egress rate | 3.6 G records/s | 3.6004 | bench run workload |
| accepted ingress rate | 400 Gb/s | 460.58 (4-beat workload), 460.85 (1-beat stream), 459.69 (3-beat stream) | bench runs workload, lengths |
| eligible latency | at most 11 cycles | 9 | bench run latency |
| lane utilization | 52% | 52.0% at floorplan, 56.85% final | lane_route_2 |
| outline | about 2.5:1, channels at most 12 um | 711.40 x 284.31 um (2.50:1), channels 8.1 um | top_clock_5 |
| lane cells | about 26,000 | 25,415 at 6 ways; 30,508 placed, 35,708 at global route with tree, hold and repair buffers | trial_synthesis, lane_grt_1 |
| top cells (own logic) | about 16,000 | 62,062 in the flow's synthesis, 57,795 logic cells by the sign-off count against at most 48,000 (planned size corrected, open) | top_place_3 |
| SLVT share | at most 25% of cells | lane 2.01% final, top 1.15% after its clock tree | lane_route_2, top_clock_5 |
| static IR drop | 2% per rail (1% lane, 1% top) | lane: the sign-off command's ir check passes; top not routed | lane_route_2 |
| setup and hold at SS and FF, both modes, after routing | no negative slack | lane: setup -13.4 ps at SS (func), hold +0.2 ps SS, +1.4 ps FF, shift met; top not routed | lane_route_2 |

## Open items

- The lane's sign-off run is OPEN (run lane_route_2, second run, recorded in runs/signoff.csv): setup -13.4 ps at SS on 49 endpoints, 88 pins over the 320 ps slew limit, one clock pin at 81.7 ps of slew against 60, and `scan_in[3]` without a port buffer. Its first run named `cfg_wdata[31]` as unread and the second does not, on a final stage that was written again between them; that difference is not explained. A timing ECO on the routed lane was tried and is not working (its detailed route blew up), so it is not in the flow. The scan shift simulation passes on the final lane netlist (4 chains).
- The top stops after its clock tree (run top_clock_5). Only the egress ready inputs into the lanes miss (-53.2 ps): the lane's own path from `egr_tready` takes most of the 550 ps budget, and the 5% derates on about 700 ps of clock latency cost about 70 ps at the top, so the fix belongs in the lane. Global routing has not converged: the router takes the rule off a few clock nets after its 30 iterations and begins again, and it was stopped in its second round. A five-iteration diagnostic route with the clock rules off leaves 3,299 overflow (18,100 before the window SRAMs were moved apart, run top_clock_4), mostly horizontal where the tracker register file stands against the east pair. No routing, GDS or sign-off run of the top exists yet.
- The lanes are clocked from a branch of their own and the top's tree is delayed at its root to meet them (review finding M9); this holds the lanes near the top's mean arrival, at the cost of about 700 ps of top latency at SS (run top_clock_5, lanes within 8.4 ps).
- Flat timing (`make flat-timing`) and the top's scan shift simulation need the top's final stage and have not run, and the die outline below the top's final run is not yet fixed.
- The top's own logic is over its locked cell bar, by more since the timing changes (specification, sizing).
- The lane chain ends now stand on the north edge above their lanes; the path to lane 3 that missed at placement in top_place_3 no longer shows (run top_clock_2).
- Every bench run in design.json passes, with 100% of lines and branches covered. Mutants passed at their bars at both levels (six survivors at the top and six in the lane's own draw, listed below). Four of them may be equivalent at the ports (a window SRAM's write enable stuck at 1 writes only the row being read for the last time, and the register file's write clock inverted is hidden by the write bypasses), which no proof has settled.
- The specification's 52% lane utilization is a floorplan figure, and the final figure is higher by the tree, hold and repair buffers. `make targets` holds it to 52% plus the 15% growth that the sizing allows on the cells' share, which the final lane exceeds (56.85% against 55.4%, run lane_route_2).

## Mutants

The sign-off command's draw at the top, last read on the revision before the steer's successor gate enable was shortened (CI runs it on every revision), left these survivors. We found no input sequence within the specification that shows the first five at the ports, but no proof has settled them, so they stand as survivors.

- The window's find-first with `free[127]` stuck at 1 differs only when no slot from 0 to 126 is free. The candidate then reads 127 instead of 0 but stays invalid, because its valid bit comes from the whole map, and a header without a valid candidate is dropped as window full.
- Window SRAM 0's write enable stuck at 1 also writes ingress data into the row that a read cycle reads. The macro returns the stored word, and that word is its slot's last read, since each word of a fragment is read once and the slot's next fragment writes every word it later reads.
- The tracker register file's write clock inverted lands each write half a cycle early with the same address and data. A read of that entry at the next edge then returns the new entry, but the bypasses always take precedence over that read.
- The lane head buffer's bypass slot compare stuck at 1 is redundant. A bypass also needs an empty head buffer and a staging write, and a word of a newer page is written only after the fetch page is complete, when the empty way's refill request blocks the write.
- The tracker's `stored_sender` loaded in every cycle holds the same value as when it is loaded on a header, because its source changes exactly in those cycles, and its users are gated off before the first header.
- The acknowledgement round robin with `i >= pointer` inverted always serves the lowest pending sender. The interface leaves the order of acknowledgements between senders free, so no bench check can tell, and the bench saw no loss of throughput.
- The steer's successor gate mutant (slot 55) is now caught by the errors run's third part, which queues fragments through the upper half of the window.

The lane's own draw (its second sign-off run on lane_route_2) left six survivors. Bench parts added since, all on lane 0 in the passes and registers runs, catch four of them with the same draw (29 of 30 and 19 of 20 in control logic, against 26 and 18): the run table RAM's address bit 4 stuck at 0, the register unit's `end_busy` stuck at 0 in the pass start, the way constant in way 3's held-below compare, and way 5's page tag compare stuck at 1. The check for the held-below compare reads the interface note's "staged since it was last put on a way" as restarting when the same run is written again to the same `WAY_NEXT`, which the note does not say in so many words, and the check for `end_busy` depends on run ends still being written back when the armed pass could start. Two remain, which we judge equivalent at the ports but no proof has settled:

- Way 4's output bit stuck at 0 in the head buffer's candidate valid. The term is read only when way 4 wins the tree, is not popped and the pass is running, and in each such case way 4 is not yet out (a first winner has a run, an out way wins only at the pass end).
- Way 4's `row_valid` stuck at 1 in its row take. It matters only while the row is empty, where it shifts the row and counts down `row_left`, which the next refill overwrites before anything reads them.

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
| `make top-congestion`, `make top-route-diagnostic` | the congestion map of the top's global route, and a five-iteration diagnostic route of its clock stage with its map |
| `make targets`, `make scan-sim`, `make flat-timing` | the targets that the sign-off command does not judge, a shift through every scan chain, and timing across the lane boundary |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, and every check above, outside CI |

Tools: the installed `signoff` command (the project's sign-off, and only its SIGNOFF PASS signs the design off), Verilator, Icarus Verilog 13 or later, Yosys, OpenROAD, KLayout, and Debian's `rumur` for the protocol models. CI runs `.ci/run`.

## Documents

- doc/specification.rst: units, sizing, floorplan and clocking
- doc/interface.rst: ports, registers and protocol as seen from outside
- doc/design_review.rst: review findings and their fixes
- doc/protocol_models.rst: the Murphi models and what they found
- runs/: the implementation runs
