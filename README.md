# Columba-SRM

Columba-SRM is the shuffle receive merger of a 400G distributed-query SmartNIC, in ASAP7 at 900 MHz. It takes fragments of sorted runs from 64 remote senders on a 512-bit AXI4-Stream, puts each sender's fragments back in sequence in a 128-slot reorder window, and steers them to four merge lanes. Each lane merges up to 6 runs with a one-cycle loser tree into one sorted stream of 128-bit records (64-bit key, 64-bit row pointer) to the host DMA engine, one record per cycle, 3.6 G records/s over the four lanes. The lane is hardened once and placed four times under the top level.

<img src="runs/pictures/lane_trial_place_3.png" width="360" alt="lane after global placement (run trial_place_3)">

The design is at the trial-netlist stage: RTL, testbench, protocol models, constraints and the flow through global placement at both levels. It is not signed off. The figures below come from the RTL of commit ab90584 (bench figures from `make test` on it), and each names its run in runs/.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.111 ns | WNS at global placement with ideal clocks: lane -18.6 ps, top -49.9 ps | trial_place_3, top_place_3 |
| egress rate | 3.6 G records/s | 3.6004 | bench run workload |
| accepted ingress rate | 400 Gb/s | 460.58 (4-beat workload), 460.85 (1-beat stream), 459.69 (3-beat stream) | bench runs workload, lengths |
| eligible latency | at most 11 cycles | 9 | bench run latency |
| lane utilization | 52% | 52.0% at floorplan, 53.4% after placement | trial_place_3 |
| outline | about 2.5:1, channels at most 12 um | 712.48 x 284.85 um (2.50:1), channels 8.1 um | top_place_2 |
| lane cells | about 26,000 | 25,415 at 6 ways; 29,203 in the flow's synthesis | trial_synthesis, trial_place_3 |
| top cells (own logic) | about 16,000 | 62,062 in the flow's synthesis, 57,795 logic cells by the sign-off count against at most 48,000 (planned size corrected, open) | top_place_3 |
| SLVT share | at most 25% of cells | 0% (LVT only so far) | trial_place_3 |
| static IR drop | 2% per rail (1% lane, 1% top) | not yet measured | |
| setup and hold at SS and FF, both modes | no negative slack | not yet measured after routing | |

## Open items

- Both levels meet the period at global placement within 5% (lane -18.6 ps, top -49.9 ps). The top's own logic is over its locked cell bar, by more since the timing changes (specification, sizing).
- The clock stage stops at hold repair, and the lane's merge loop is 19 ps short at placement before any SLVT.
- Every bench run passes, with 100% of lines and branches covered. Mutants pass at their bars with no margin (26 of 30 and 15 of 20 caught), and the survivors still need better tests.
- No clock tree, routing, GDS or sign-off run has been made yet.

## Use

| command | what it does |
|---|---|
| `make test` | the sign-off command on the lock, the design description and the testbench (the CI test) |
| `make mutants`, `make coverage` | the mutant and coverage checks of the sign-off command |
| `make model` | the protocol models in Murphi (needs Debian's `rumur`), outside CI |
| `make lane-place lane-check` | the lane through global placement, and the floorplan and scan check |
| `make top-place top-check` | the top through global placement on the lane's abstract |

Tools: the installed `signoff` command (the project's sign-off, and only its SIGNOFF PASS signs the design off), Verilator, Yosys, OpenROAD, KLayout, and Debian's `rumur` for the protocol models. CI runs `.ci/run`.

## Documents

- doc/specification.rst: units, sizing, floorplan and clocking
- doc/interface.rst: ports, registers and protocol as seen from outside
- doc/design_review.rst: review findings and their fixes
- doc/protocol_models.rst: the Murphi models and what they found
- runs/: the implementation runs
