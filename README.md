# Columba-SRM

Columba-SRM is the shuffle receive merger of a 400G distributed-query SmartNIC, in ASAP7 at 900 MHz. It takes fragments of sorted runs from 64 remote senders on a 512-bit AXI4-Stream, puts each sender's fragments back in sequence in a 128-slot reorder window, and steers them to four merge lanes. Each lane merges up to 6 runs with a one-cycle loser tree into one sorted stream of 128-bit records (64-bit key, 64-bit row pointer) to the host DMA engine, one record per cycle, 3.6 G records/s over the four lanes. The lane is hardened once and placed four times under the top level.

<img src="runs/pictures/lane_route_7.png" width="360" alt="final lane with fill (run lane_route_7)">

The design is in its first full pass, on RTL frozen at commit d120bca. The first freeze was at 856edd2 (the lane's egress output queue); the one change since makes the steer take a word's parity field from the entry that it leaves instead of a stored constant, which synthesis had removed and the top's rtl check could not match (run top_route_1). The lane is routed to GDS with a clock buffer beside each SRAM, stray clock sinks moved to their nearest leaf, slew and hold repaired again after the hold buffers (run lane_route_7), and an ECO stage on the routed database that swaps threshold flavours for setup, hold and slew (run lane_eco_1). **The lane's sign-off run reads SIGNOFF PASS**: all 27 checks that apply pass, setup +0.9 ps, hold +4.3 ps (run lane_eco_1), and the lane built again from synthesis on a new machine came out the same in every stage and passes again (run lane_route_8). The top has been routed to GDS once (run top_route_1), without repair on global-route parasitics: -232.2 ps setup and -125.3 ps hold extracted after the threshold ECO, 2,086 pins over the slew limit and 22 routing violations left at the lanes' north edge; it is not signed off. Two later builds of the top with buffered egress ports, a moved pass-through stage and a denser grid have reached global route (runs top_route_2 and top_route_3). A third, repaired on the global route's parasitics read back from a SPEF, was stopped in detailed routing, which did not converge on the congestion that its 8,120 buffers added (run top_route_4). top_route_3's own global route is now routed to GDS (run top_route_5): 2 routing violations left at two SRAM edges, -338.2 ps setup and -135.3 ps hold at the final stage after the threshold ECO, and 2,981 pins over the slew limit; it is not signed off. That build's folder was lost with its machine. The top built again from synthesis on the same flow (run top_route_6, on the lane's clock-stage views, and a second clock stage on its routed views) reads -512.3 and -526.5 ps setup at global route, against top_route_3's -352.7 ps. The first of them is routed to GDS: 1 routing violation at window SRAM 1's east edge, -549.0 ps setup and -155.3 ps hold at the final stage after the threshold ECO, and 3,083 pins over the slew limit; it is not signed off. Its whole sign-off run passes lock, design, structure, equiv, bench, coverage, rtl, crossings, gatesim, mutants, placement and drc (on 418 windows), passes lvs but for the pending row that it no longer needed (now removed), grid, parasitics, corners, constrained, exceptions and sdc, and holds size, slack (setup -549.0 ps at SS, hold -122.1 ps at FF), electrical (3,080 slew misses at SS) and clocks (port skew 143.4 ps at SS) open; power and macros pass, ir holds VSS at 2.21% against 1% (VDD 0.90%), and routing is open on its 1 violation. The whole run ended SIGNOFF FAIL only on the pending rows of lvs and record that it no longer needed (both removed), with size, routing, ir, slack, clocks and electrical open; its figures are in runs/signoff.csv. The scan shift simulation passes at both levels on it, and flat timing fails in both modes and corners (run top_route_6). Bench figures come from `make test` on this revision, and each figure names its run in runs/.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.111 ns | lane: +0.9 ps setup, +4.3 ps hold at sign-off (PASS); top: +7.8 ps after its clock tree, -232.2 ps extracted after routing and the threshold ECO (missed); -338.2 ps in the second routed build (missed); -549.0 ps in the third (missed) | lane_eco_1, top_clock_9, top_route_1, top_route_5, top_route_6 |
| egress rate | 3.6 G records/s | 3.6004 | bench run workload |
| accepted ingress rate | 400 Gb/s | 460.58 (4-beat workload), 460.85 (1-beat stream), 459.69 (3-beat stream) | bench runs workload, lengths |
| eligible latency | at most 11 cycles | 9 | bench run latency |
| lane utilization | 52% | 52.0% at floorplan, 56.97% final | lane_route_7 |
| outline | about 2.5:1, channels at most 12 um | 710.75 x 284.04 um (2.50:1), channels 8.1 um | top_clock_9 |
| lane cells | about 26,000 | 25,415 at 6 ways; 28,853 in the flow's synthesis, 36,033 final with tree, hold and repair buffers | trial_synthesis, lane_route_4, lane_route_7 |
| top cells (own logic) | about 16,000 | 62,062 in the flow's synthesis, 57,795 logic cells by the sign-off count against at most 48,000 (planned size corrected, open) | top_place_3 |
| SLVT share | at most 25% of cells | lane 2.83% final, top 3.78% final (4.63% in the second routed build, 4.77% in the third) | lane_route_7, top_route_1, top_route_5, top_route_6 |
| static IR drop | 2% per rail (1% lane, 1% top) | lane: 0.49% in the sign-off command's ir check, with ideal supplies on the M6 pins; top: see open items | lane_eco_1 |
| setup and hold at SS and FF, both modes, after routing | no negative slack | lane: every slack item passes in both modes at every corner, setup +0.9 ps, hold +4.3 ps; top: -232.2 ps setup, -125.3 ps hold in the flow's final report (missed); second routed build -338.2 ps setup, -135.3 ps hold (missed); third -549.0 ps setup, -155.3 ps hold (missed) | lane_eco_1, top_route_1, top_route_5, top_route_6 |

## Open items

- The lane is signed off (SIGNOFF PASS, run lane_eco_1, built again as lane_route_8). Its last miss, one feed input net (`net142`, behind the port buffer `input143`, 340.5 ps of slew at SS against 320 in lane_route_7), was mended by the ECO stage's slew step, which put that buffer at SLVT (318.4 ps); the margin left is 1.6 ps. The net's routed wire came out a third longer than its global route (32.8 against 24.6 fF), beyond the 20% margin of repair; a larger margin on long nets at global route would leave more room in the lane's next route.
- The lane before the SRAM clock buffers (run lane_route_3) clocked its SRAMs about 130 ps after their registers, which cost 8,213 hold buffers and a 61.5 ps setup miss before the ECO. Its second sign-off run, after the ECO's extraction was moved to a session of its own, passes routing, LVS and slack.
- The ECO stage on a routed database swaps threshold flavours only. An ECO that adds buffers and routes the changed nets again ran up over 700,000 violations in its first detailed-route iteration twice (runs lane_route_2 and lane_route_3), so a hold miss that needs a buffer still needs a new detailed route.
- The top's first routed build (run top_route_1) was built on the lane's clock-stage views. Its setup met after the tree (+7.8 ps, run top_clock_9), with 12,303 hold buffers that the tree's skew called for (SRAMs 1 and 2 clocked about 150 ps after their writers, the registers behind lane 3's link gate 185 ps after the steer). Routed without repair on global-route parasitics, it missed setup by 232.2 ps and hold by 125.3 ps after the threshold ECO, with 2,086 pins over the slew limit and 22 routing violations where the lanes' feed pins stand under the top's M5 VDD straps, which began 0.21 um above the lanes' edge. Congestion detoured its clock nets: 86 of those over 30 um of pin half-perimeter came out at more than twice that length, and the worst hold path's capture clock ran through a net whose wire alone took 77.7 ps. Flat timing (`make flat-timing`) fails on it in both modes and both corners (func slow: setup -232.2 ps, hold -129.8 ps; the worst hold across the lane boundary -63.6 ps, from lane 3's `cfg_rdata[12]` into `u_regs.lane_data[108]`). Of its sign-off checks: lock, design, bench, coverage, mutants, structure, equiv, gatesim, placement, grid, drc (on the 418 windows that it drew), crossings (in a run of that check alone), parasitics, corners, power, macros, sdc, constrained and exceptions pass, levels passes on its GDS streamed again with the signed-off lane's layout, and rtl passes against the current RTL (in a run of that check alone); slack is open (setup -232.2 ps at SS, hold -125.3 ps at FF), electrical open (2,086 pins over the slew limit, and 524 egress ports wired straight to a lane pin with no buffer), lvs open on the 7 shorts, ir open (1.51% on VDD and 1.55% on VSS against the top's 1%, worst at the tracker's register file, up to 1.23% at the lanes), clocks open (port skew 179.5 ps at SS against 55.6, lane 3's link registers late; 461 register clock pins over the 60 ps clock slew limit at TT, up to 153.2 ps) and size open. Routing is open on the 22 routing violations; record was not run. The scan shift simulation (`make scan-sim`) passes at both levels on the final netlists of lane_route_7 and top_route_1: the lane's 4 chains of 1,841 and 1,842 registers (7,365 in all) in 3,700 cycles, and the top's 25 chains through the four lanes (46,026 registers) in 4,150 cycles.
- Since then (runs top_route_2 and top_route_3, global route only): every egress port has a buffer in a strip of rows under the lanes, the top's M5 straps begin 1.45 to 1.83 um above the lanes' edge, the second pass-through stage stands clear of lane 2's link (its registers had crowded among lane 2's feed wires, over 700 of top_route_2's overflow), the M7 straps are twice as dense and the tracker's register file has M5 straps every 1.08 um. top_route_3's global route leaves 560 overflow (668 in top_route_1), nearly all in the logic columns between the SRAMs of each window pair, and reads -352.7 ps setup and -79.1 ps hold on its parasitics, from clock skew of 150 to 220 ps on detoured clock nets. Whether the grid change meets the ir check is not known before routing. With the global route as the parasitics source, repair at the top's size routes each changed net again over the whole grid, and its slew pass alone took 1 h 39 min (top_route_2). Read back from a SPEF (`make top-repair`), repair takes about 10 minutes and brings hold to +10.1 ps, but its 8,120 buffers tripled the edges over capacity, and the detailed route from it still had 36,274 violations after four iterations and was stopped (top_route_4). Of these, only top_route_3's global route has since been routed to the end (top_route_5).
- The top's timing after global route is set by clock skew: the congestion iterations detour clock nets in the middle of the band (345 clock nets with guides over 1.3 times their pins' half-perimeter plus 10 um, 73 of them across a macro), and the incremental global route never routes a clock net again (run top_grt_1). Fewer iterations, critical-net ordering and CUGR did not help, routing the clock nets first stopped the router (top_grt_1), and neither did placement densities of 0.32 and 0.48 or window pairs 45 um further apart (run top_place_6). The next step is the floorplan of the band's middle, where the ingress, tracker, steer and both pairs' logic meet.
- The second routed build (run top_route_5, top_route_3's global route through 40 detailed-route iterations in 3 h 44 min at twelve threads) leaves 2 routing violations, both on M4 at an SRAM's east edge; the 22 at the lanes' north edge are gone with the M5 straps' new start. Extracted, it reads -487.0 ps setup and -94.2 ps hold (top_route_1: -383.6 and -132.0), and after the threshold ECO -338.2 ps setup, -135.3 ps hold at the final stage, 2,981 pins over the slew limit. Its worst setup paths run from the reorder window's `pick_slot` registers through a chain of BUFx2 fanout buffers on long wires (up to 359.7 ps a stage) to the steer's `taken_*` registers: a larger buffer there changes pins and needs those nets routed again.
- Repair on the routed top with a route of only the changed nets (`make top-route-repair`, run top_eco_1) is not yet usable: on top_route_1 it added 8,722 buffers, changed 18,134 nets, and its detailed route had 21,192 violations at 40% of the first iteration when it stopped on DRT-1231 (a scan-enable pin with no access point). An ECO of the few hundred nets on the worst setup paths is the smaller next step.
- On top_route_5 the sign-off command's slack and electrical checks read setup -338.2 ps at SS and hold -85.2 ps at SS, -75.8 ps at FF, with 2,980 slew misses at SS; power and grid pass. Its ir check passes VDD (0.94%, against 1.51% on top_route_1) and fails VSS (2.25% against the top's 1%, 15.7 mV just below window SRAM 1's south edge); routing, lvs and clocks had not ended when this revision was written (run top_route_5).
- The top's builds do not repeat at the clock stage: from synthesis and placement equal to top_route_3's to the cell, the tree came out with 10,937 and 10,872 hold buffers against 9,916, and its global routes read -512.3 and -526.5 ps setup and -195 ps hold against -352.7 and -79.1 (run top_route_6); the cause is not known. The lane's clock-stage views give it 331.4 ps of insertion delay at SS and its routed views 283.8 ps (226.7 and 181.3 ps at FF), so a top built on the clock-stage views has its tree balanced for a lane about 48 ps slower than the one that sign-off reads, which takes about that much hold from every path across the lane boundary (run top_route_6). The top's detailed route alone takes three to four hours, most of it in iterations that run on one or two cores (runs top_route_5 and top_route_6), and its whole sign-off run about two more, so a build of the top from synthesis to the end of its sign-off run takes seven to eight hours.
- The top's clock gates are balanced only coarsely: in top_route_3's tree the gates' mean register arrivals spread by 52.2 ps (standard deviation weighted by registers, `flow/lib/clock_groups.tcl` and `scripts/clock_groups.py`), with most steer successor gates 100 to 200 ps late. Tapping late gates higher in the tree halved that spread and took a tenth fewer hold buffers, but its global route read -507.4 ps setup and -147.1 ps hold against -352.7 and -79.1 (run top_clock_11), so it stays off (`late_gate_taps 0`).
- The tracker register file in the middle of the gap between the window pairs raised the top's overflow from about 1,300 to over 16,000, and a placement density of 0.30 raised it too (run top_place_4). The remaining congestion lies in the gap between the pairs under the ingress pins, which stand every other M5 track over 49 um, and at the inner SRAMs' feet (run top_clock_9).
- One of the top's M7 straps overlaps the west edge of lane 2 by 8 nm, and the grid generator leaves that strap without vias to the lane's M6 supply pins (46 PDN-0110 warnings at x = 360.39 um). Every other strap over the lanes connects.
- The lanes are clocked from a branch of their own and the top's tree is delayed at its root to meet them (review finding M9); this holds the lanes near the top's mean arrival, at the cost of about 800 ps of top latency at SS, which the derates turn into about 80 ps of loss on every port path at the top (run top_clock_7).
- The top's own logic is over its locked cell bar, by more since the timing changes (specification, sizing).
- Every bench run in design.json passes, regreset included since the register bridge holds a new access while a lane access is under way (review finding X9), and the coverage check reads 99.4% of lines and 99.4% of branches (CI, this revision). The trace comparison (`make trace`) passes on the workload (its egress queue included) and the tie-heavy cases: every output port matches the reference RTL cycle by cycle. Bench run regreset is not compared, because the reference RTL fails its checks, and the register bridge's wait is the one intended difference from the reference RTL (runs, trace reference). The egress queue differs from the reference's output register only in `egrN_tdata` while `egrN_tvalid` is low, from a core reset to the lane's first record after it. Mutants passed at their bars at both levels (six survivors at the top and two in the lane's own draw, listed below). Four of the top's may be equivalent at the ports (a window SRAM's write enable stuck at 1 writes only the row being read for the last time, and the register file's write clock inverted is hidden by the write bypasses), which no proof has settled.
- The specification's 52% lane utilization is a floorplan figure, and the final figure is higher by the tree, hold and repair buffers. `make targets` holds it to 52% plus the 15% growth that the sizing allows on the cells' share, which the final lane exceeds (56.97%, run lane_route_7).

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
| `make top-route-repair` | repair on the routed top and a route of the changed nets (no later stage reads it) |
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
