# Columba-SRM

Columba-SRM is the shuffle receive merger of a 400G distributed-query SmartNIC, in ASAP7 at 900 MHz. It takes fragments of sorted runs from 64 remote senders on a 512-bit AXI4-Stream, puts each sender's fragments back in sequence in a 128-slot reorder window, and steers them to four merge lanes. Each lane merges up to 6 runs with a one-cycle loser tree into one sorted stream of 128-bit records (64-bit key, 64-bit row pointer) to the host DMA engine, one record per cycle, 3.6 G records/s over the four lanes. The lane is hardened once and placed four times under the top level.

<img src="runs/pictures/top_grt_13.png" width="480" alt="the top with its four lanes after global route (run top_grt_13)">

## Status

- **Lane: SIGNOFF PASS at this revision** (run lane_route_11), with setup +8.1 ps and hold +5.0 ps at sign-off. Its RTL changed with the discard count repair, and the build that passed is the second one, on the locked outline.
- **Top: not signed off.** With the port repairs (register bridge, null fragments, grant words), clock gates trimmed against the registers' late mean arrival, M6 straps at twice the pitch over the window SRAMs and setup repaired to a 60 ps margin at the clock stage, the top reaches global route at -94.1 ps setup and -8.0 ps hold, with 470 overflow by the router and 14,604 edges over capacity in the congestion map (run top_grt_13). The overflow stands at the two inner window SRAMs, where about 3,100 and 3,750 nets cross the band on 4,508 tracks (`make top-cuts`), against the design review's estimate of about 2,200. The worst path is the ingress's read pointer, which selects about 1,100 bits through a tree of 13 buffers. Detailed routing waits for a global route with no edge over capacity and setup within 55.5 ps. The last routed build (run top_route_6, the RTL before the restructure) reads -549.0 ps setup and -155.3 ps hold.
- **Functional change (the abandon field, the ECO revision):** specified at the ports, reviewed before its RTL, and written as patches in `eco/` that make applies to a copy of the tree. On that tree every base bench run and all 13 abandon cases pass (`make eco-test`, 14 of 14 items at the lane level and 16 of 16 at the top after the RTL change of run lane_change_4), and with the field never written the trace matches the base cycle by cycle (`make eco-trace`). The change's patches carry the port repairs. The lane's part is a hand-written patch of the base lane netlist, 92 cells against the 200 allowed, proved equal to the change's synthesis by ABC (`make lane-change-patch`). Its layout stage (`make lane-change-layout`, `flow/lib/functional_eco.tcl`) applies it to the routed base lane with no base cell moved, and two timing faults that the placed change showed were fixed in the change's RTL (run lane_change_4). Placed, the change adds 96 cells and passes sign-off's equiv, rtl, structure, crossings, placement, frozen and goals checks and the scan shift simulation. On the placement estimate of its new nets it reads -47.1 ps setup, +3.3 ps after the threshold ECO, and -9.5 ps hold on the new `cfg_wdata[15]` path. Its incremental route reroutes the whole lane and has not been carried through, so the change revision has no routed lane and no full sign-off run. The top's part (about 1,613 cells, over the 200-cell goal of its sign-off configuration `signoff/srm_top_eco.toml`) is not written. `make handoff` writes the base lane's hand-off folder from its routed build; the top's and the change revision's folders wait for their routed databases, and v1.0 is not tagged.

The figures come from the runs named in the table, and this revision's bench, coverage, mutant and trace results from `make test`, `make coverage`, `make mutants` and `make trace` on this revision.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.111 ns | lane: +8.1 ps setup, +5.0 ps hold at sign-off (PASS); top: -549.0 ps setup after routing (missed), -94.1 ps at global route with the port repairs | lane_route_11, top_route_6, top_grt_13 |
| egress rate | 3.6 G records/s | 3.6004 | bench run workload |
| accepted ingress rate | 400 Gb/s | 460.88 (4-beat workload), 460.85 (1-beat stream), 459.69 (3-beat stream) | bench runs workload, lengths |
| eligible latency | at most 11 cycles | 9 | bench run latency |
| lane utilization | 52% | 52.03% at floorplan in the locked outline, 56.56% final | lane_route_11 |
| outline | about 2.5:1, channels at most 12 um | 710.75 x 284.04 um (2.50:1, 201,881 um2), channels 8.1 um; lane 169.45 x 124.74 um (21,137 um2) | top_clock_9 |
| lane cells | about 26,000 | 25,415 at 6 ways; 28,836 in the flow's synthesis, 34,990 final with tree, hold and repair buffers | trial_synthesis, lane_route_11 |
| top cells (own logic) | about 16,000 | 65,226 in the flow's synthesis with the port repairs, 60,493 logic cells by the sign-off count against at most 48,000 (planned size corrected, open) | top_grt_7 |
| SLVT share | at most 25% of cells | lane 2.82% final, top 4.77% final | lane_route_11, top_route_6 |
| static IR drop | 2% per rail (1% lane, 1% top) | lane 0.48% on VDD; top 2.21% on VSS in its last routed build, 0.91% estimated with the corrected grid (open until routed) | lane_route_11, top_route_6, top_grid_1 |
| setup and hold at SS and FF, both modes, after routing | no negative slack | lane: every slack item passes at sign-off (PASS); top: -549.0 ps setup, -155.3 ps hold (missed) | lane_route_11, top_route_6 |

## Open items

Each open check has a row in `signoff/pending` with its figure and cause.

- Top timing: -94.1 ps setup and -8.0 ps hold at global route, the worst path in the ingress's read pointer select (run top_grt_13).
- Top congestion: 14,604 edges over capacity in the congestion map at global route, most on M3 and M4 beside and under the inner window SRAMs, where the band's crossings are about 3,100 and 3,750 nets against 4,508 tracks (run top_grt_13).
- Top size: 60,493 logic cells against 48,000, the restructure and the port repairs included (specification, sizing; run top_grt_7).
- Flat timing and the targets script have no result on a routed top at this revision.
- Top grid: the corrected grid (run top_grid_1) is estimated at 0.91% on VSS; the ir check has not read it on a routed build.
- Top electrical and clocks: 3,080 slew misses and 143.4 ps of port skew in the last routed build (run top_route_6).
- The placement estimate cannot predict the global route's detours across the inner window SRAMs: the fitted wire RC left the clock stage 245 ps above the global route (runs top_calibration_1, top_grt_4).
- Change revision: the lane's change is placed but not routed, since its detailed route reworks the whole lane, and the top's part is not written (run lane_change_4).
- Verification weaknesses and mutant survivors are in the verification notes.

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
| `make top-synth-timing` | the top's synthesised netlist timed without wires, as synthesised and with its drivers repaired |
| `make top-congestion`, `make top-cuts`, `make top-route-diagnostic` | the congestion map of the top's global route, the nets across the band at each window SRAM by unit against the tracks there, and a five-iteration diagnostic route of its clock stage with its map |
| `make targets`, `make scan-sim`, `make flat-timing` | the targets that the sign-off command does not judge, a shift through every scan chain, and timing across the lane boundary |
| `make eco-tree`, `make eco-test`, `make eco-trace`, `make eco-four-state` | the functional change's tree (the base with `eco/*.patch` applied), its design and bench checks, its trace against the base with the field never written, and its four-state run |
| `make lane-change-patch`, `make lane-change-patch-demo`, `make lane-change-equiv` | the lane's part of the change as a patch of the base lane netlist with its comparison and proof, the same check failing on a patch with one connection dropped, and the sign-off equiv and rtl checks on the patched netlist |
| `make lane-change-layout`, `make lane-change-picture` | the lane's patch applied to the routed base lane, with the threshold ECO, final stage and GDS of the change revision's lane in `build/srm_lane_eco`, and its layout picture |
| `make handoff` | the hand-off folders of both levels and revisions in build/handoff/ (GDS, LEF, Liberty, netlists, SPEF, SDC, sign-off reports, manifest); the change revision's part (`make handoff-eco`) fails until its routed databases exist |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each (the lane's beside the top's build), the hand-off folders, and every check above, outside CI; it prints its wall time |

Every flow stage runs at the thread count that `mk/flow.mk` pins for it, whatever `THREADS` says, so that one commit builds one database.

Tools: the installed `signoff` command (the project's sign-off, and only its SIGNOFF PASS signs the design off), Verilator, Icarus Verilog 13 or later, Yosys, OpenROAD, KLayout, and Debian's `rumur` for the protocol models. CI runs `.ci/run`.

## Documents

- doc/specification.rst: units, sizing, floorplan and clocking, and the functional change
- doc/interface.rst: ports, registers and protocol as seen from outside
- doc/integration.rst: what chip integration needs: clocks, resets, port budgets and pin edges, supplies and IR share, scan, the hand-off views and what is still missing
- doc/design_review.rst: review findings and their fixes
- doc/verification.rst: the bench, mutant survivors and known weaknesses
- doc/protocol_models.rst: the Murphi models and what they found
- runs/: the implementation runs
