# Columba-SRM

Columba-SRM is the shuffle receive merger of a 400G distributed-query SmartNIC, in ASAP7 at 900 MHz. It takes fragments of sorted runs from 64 remote senders on a 512-bit AXI4-Stream, puts each sender's fragments back in sequence in a 128-slot reorder window, and steers them to four merge lanes. Each lane merges up to 8 runs with a loser tree into one sorted stream of 128-bit records (64-bit key, 64-bit row pointer) to the host DMA engine, one record per cycle, 3.6 G records/s over the four lanes. The lane is hardened once and placed four times under the top level.

The design is at the trial-netlist stage: RTL, testbench, constraints and the flow through global placement. It is not signed off.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 900 MHz (1.111 ns) | not yet measured | |
| egress rate | 3.6 G records/s | not yet measured | |
| accepted ingress rate | 400 Gb/s | not yet measured | |
| eligible latency | at most 11 cycles | not yet measured | |
| lane utilization | 52% | not yet measured | |
| SLVT share | at most 25% of cells | not yet measured | |
| static IR drop | 2% per rail (1% lane, 1% top) | not yet measured | |
| cells | about 26,000 per lane, 16,000 top | not yet measured | |

## Use

`make test` runs the sign-off command on the design description and the testbench (the CI test). `make model` runs the protocol models, `make lane-place` and `make top-place` take the levels through global placement.

Tools: the installed `signoff` command (the project's sign-off), Verilator, Yosys, OpenROAD, KLayout and Debian's `rumur` for the protocol models.

## Documents

- doc/specification.rst: units, floorplan and clocking
- doc/interface.rst: ports, registers and protocol as seen from outside
- doc/design_review.rst: review findings and their fixes
- runs/: the implementation runs
