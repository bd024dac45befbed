# Massif-MCR

Massif-MCR is the eight-port multicast replicator of an accelerator-mesh NIC. A 256-byte
flit that arrives on one of eight 50G ports is written once into a shared 32 KB payload
buffer, its group is looked up in a 1,024-entry group table, and it is read out once for
every child port of its multicast tree, at the full port rate for any fan-out from one to
seven. The block is built in ASAP7 at 1.0625 GHz (941 ps) on two levels. The port
partition `mcr_port` is hardened once and placed eight times along the south edge of the
top, `mcr_top`. The top holds the sixteen `fakeram_256x64` banks of the buffer and the four
`fakeram7_256x32` group-table macros in its north band, with the read and write
crossbars, the replication engine, the buffer control and the AXI4-Lite register block.

![mcr_top routed, M1 to M7: partitions on the south edge, bank pairs from both ends and the group table in the north band](runs/mcr_top-final.png)

The picture shows full22's final top, drawn by `flow/gds_picture.py` from its GDS.

## Status

The partition is signed off (SIGNOFF PASS). The top is **not signed off**: its sign-off
reads SIGNOFF OPEN, with 27 checks passing and `electrical` open on the 'tool:' row of
`port_buffers` alone, and the project's own flat timing fails on two items (see Open
items). Both levels come from the clean build full22 (`make -j2 RECORD=--record signoff`
on a clean clone of commit 412c5c3, brought forward by `git pull` between stages to
commit a3a2eeb, twelve threads; `runs/2026-12-29-reset-entry.rst`). The RTL changed after
full14 in these ways:

* The AXI4-Lite block takes an access only while its valids are high.
* Every `clk_core` signal that a divided clock samples (the register block's answers,
  `mac_reset`, `credit_request` and the TX hold flags) changes only on a core edge at
  which that clock does not rise, as RTL assertions check, and `mac_reset` is also set on
  the release edge, so that four-state simulation leaves reset with it known.
* `mac_reset` is set from the partition's pin register as well as from its reset
  register, so the port's `clk_mac` registers are in reset at the first `clk_mac` edge
  at which its core is, and the readies fall there.
* The group-table access is registered on `clk_core` before the macros.

The crossing-skew report fails where a crossing ends at an SRAM, `make cycle-agreement`
holds the RTL and the synthesized netlists to the same outputs cycle by cycle, and
test=reset_sweep checks the readies at reset entry in every `clk_mac` phase.

In full22 the partition signed off with setup +31.2 ps and hold +9.4 ps. The top's tree
stage routes the register tree's upper nets with the partition trunk, its detailed route
left no violation after 5 iterations (2,353 s), and its seven ECO sessions ended at setup
+4.7 ps at SS. The stage `half` then took two cells out of the `clk_half` delay line, which
brought the `clk_half` crossing skew in flat timing from 89.7 ps to 45.1 ps at SS (12.4 ps
to 35.4 ps at FF). Its sign-off reads setup +4.7 ps at SS and hold +4.7 ps at its worst corner
(shift at SS), clock slew 50.6 ps at its worst pin, IR drop 0.94%, and DRC and LVS pass.

## Runs

| run | what was built | record |
|---|---|---|
| full22 | `make -j2 RECORD=--record signoff` on a clean clone of commit 412c5c3, brought forward by `git pull` between stages to commit a3a2eeb (its stage `half` run by hand with the committed script), twelve threads: both levels to GDS and sign-off, own scripts | `runs/2026-12-29-reset-entry.rst` |
| x22, x22b | x22: full21's global stage again on its tree database (all 119 upper nets of the register tree routed with the trunk), stopped with DPL-0036; x22b: the tree stage of commit c99fd98 (the 55 nets above the leaves' input nets) and the global stage on full21's stitched database up to its first setup repair; by hand at four threads | `runs/2026-12-29-reset-entry.rst` |
| full18 | `make -j2 RECORD=--record signoff` on a clean clone of commit 5fa9829, twelve threads: the partition signed off, the top stopped in its detailed route | `runs/2026-12-28-crossing-edges.rst` |
| x18a | full18's global database routed again from the start, then three detailed-route iterations, by hand at twelve threads | `runs/2026-12-28-crossing-edges.rst` |
| x18b | the global stage of commit dfd58a6 (new route at its end) on full18's tree, by hand at three threads | `runs/2026-12-28-crossing-edges.rst` |
| x18c | a setup repair inside an incremental route on x18b's database, by hand at twelve threads | `runs/2026-12-28-crossing-edges.rst` |
| full19 | `make THREADS=3 signoff-mcr_port` on a clean clone of commit 2bb91e5 (the current RTL), partition only | `runs/2026-12-28-crossing-edges.rst` |
| x20a, x20b | a second new global route after x18c's repair, and x18c's database routed in detail for three iterations, by hand | `runs/2026-12-28-register-tree.rst` |
| x20c | the tree stage with the register tree's upper nets routed with the trunk, on full18's stitched database, by hand | `runs/2026-12-28-register-tree.rst` |
| full20 | `make -j2 RECORD=--record signoff` on a clean clone of commit c3cbdc4 with the global stage of commit a55d77c, twelve threads | `runs/2026-12-28-register-tree.rst` |
| full21 | full20's stitched database with the tree stage of commit 692d1b2, stopped in the global stage | `runs/2026-12-28-register-tree.rst` |
| full14 | `make -j2 RECORD=--record signoff` on a clean clone of commit 10dcc74, brought to commit 574d172 for its last stages (the scripts of commit 62ec6d6), both levels to GDS, sign-off with `--record`, own scripts and hand-off views | `runs/2026-12-27-hold-guard.rst`, `runs/2026-12-27-trunk-route.rst` |
| x15d | full14's placed top through the tree and global stages of commit d9d1004 (trunk routed first), by hand at six threads | `runs/2026-12-27-trunk-route.rst` |
| x1h | x1 after its hand ECO sessions E1, E1b, E1c and H1 to H6 (ECO scripts up to commit 7b4750b), taken through the final stage by hand and signed off in full (sign-off 1.6d) with full14's partition | `runs/2026-12-27-hold-guard.rst`, `runs/2026-12-27-x1h-signoff.txt` |
| x1 | the top of commit e701b05 (both scan ports registered), built by make through detailed route on copies of the clean build full12's partition, whose database full14 shares | `runs/2026-12-26-scan-ports.rst`, `runs/2026-12-27-layer-resistance.rst` |
| s9h | the routed top of a clean build of commits 858408c and e0266d8 (full9) after a hand ECO chain, signed off with `--record` | `runs/2026-12-26-layer-capacitance.rst` |
| s8 | the second floorplan's routed top with the partition views of commit fc6433c, through the ECO chain of its record by hand, signed off with `--record` | `runs/2026-12-26-clock-leaves.rst` |
| second floorplan | build `s6`, made from commit d23f7e0 on with the scripts and settings of commit 25293ec, both levels routed and signed off | `runs/2026-12-25-second-floorplan.rst` |

Every run is listed in `runs/runs.csv`. The last recorded sign-off figures stand in
`runs/signoff.csv`, both levels' from full22.

## Targets and results

Figures are at SS unless a corner is named, and those that involve an SRAM rest on its
typical-only view and are estimates. Flat timing reads both levels' final netlists on
sign-off's extraction.

| target | limit | measured | run |
|---|---|---|---|
| TX and RX rate, workload run | 100% | 100% and 100% at both levels | full22 |
| lookup latency | 6 cycles, all children together | 5 cycles by the pipeline, RTL assertion of 6 holds | every bench run |
| release latency | 6 cycles | 3 cycles by the pipeline, RTL assertion of 6 holds | every bench run |
| partition size | about 20,000 cells | 19,621 synthesized, 21,390 placed | full22 |
| top size | 31,000 logic cells planned (about 19,000 in the requirements) | 33,110 synthesized, 30,734 logic, 44,392 placed | full22 |
| outline | 4:1, at most 95,000 um2 | 615.92 x 153.63 um, 94,624 um2, 4.01:1 | full22 |
| partition outline and start utilization | 58%, at most 5,600 um2 | 64.37 x 84.24 um, 5,422 um2 (second floorplan), 57.95% (62.12% placed) | second floorplan, full22 |
| channels between partitions | 12 um | 11.93 um | full22 |
| top rows before the tree, every region | 45% | 40.6% worst (gap of bank pair 3) | full22 |
| SLVT share | 35% | top 4.1%, whole design 0.9%, partition 0% | full22 |
| partition sign-off | SIGNOFF PASS | PASS with setup +31.2 ps, hold +9.4 ps, DRC and LVS clean | full22 |
| partition power and IR drop | 1.0% drop | 11.04 mW, 0.12% | full22 |
| top sign-off | SIGNOFF PASS | OPEN, 27 checks passing, open only on `port_buffers` (a 'tool:' row) | full22 |
| top setup | 0 | +4.7 ps at SS | full22 |
| top hold | 0 | +4.7 ps (shift at SS), met at every corner in both modes | full22 |
| top global route | no overflow | none in any of the global stage's routes | full22 |
| top detailed route, DRC, LVS | no violation | 0 violations after 5 iterations, DRC and LVS pass | full22 |
| top static IR drop | 2% | 0.94% | full22 |
| slew | 320 ps | no pin over at any corner in either mode, at both levels | full22 |
| clock slew | 60 ps | top 50.6 ps, partition 32.3 ps (TT) | full22 |
| port registers from the mean arrival | 47 ps | partition 30.0 ps, top 19.2 ps (`clk_core`) | full22 |
| `clk_core` insertion, flat | 600 ps | 577.8 ps | full22 |
| divided clocks' insertion, flat | 700 ps | `clk_mac` 597.9 to 606.1 ps, `clk_half` 510.7 ps | full22 |
| skew in a domain, flat | 100 ps | `clk_core` 122.3 ps, 80.1 ps at FF, `clk_half` 7.9 ps, `clk_mac` 31.7 ps | full22 |
| crossing skew | 50 ps | `make crossing-skew`: 30.7 ps at SS and FF in every partition, `clk_half` 45.1 ps (35.8 ps at FF), passing; flat timing 45.1 ps (35.4 ps at FF) after the stage `half`, 89.7 ps and 12.4 ps before it | full22 |
| top scan chains | 8, chain k through partition k | 8 chains pass the shift simulation of the final netlist | full22 |
| line and branch coverage | 90% | top 99.9% and 99.8%, partition 99.7% and 99.6% | full22 |

## Repository layout

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, MAC pin order (generated) and design review table |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/`, `model/` | self-checking testbench `mcr_top_tb`, transaction-level reference model, Murphi models |
| `constraints/` | one SDC per level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with settings per level |
| `checks/` | the project's own sign-off scripts (four-state reset run, RTL against netlist cycle agreement, layout targets, size, flat timing, crossing skew, the MAC ports' buffers inside the partitions) |
| `tests/` | the floorplan check, the scan shift and reset-through-shift simulations and the bank bit-flip harness, with failing cases in `tests/cases/` |
| `signoff/` | sign-off configuration of each level and its locked limits, and the pending list |
| `runs/` | table of runs, run records and layout pictures |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff`
command, which is the project's sign-off and is required. `make model` needs Debian's
`rumur`.

## Commands

| command | what it does |
|---|---|
| `.ci/run` | the test command, which installs the Debian packages that it needs and runs `make -j4 THREADS=4 PORT_VIEWS=views ci` |
| `make PORT_VIEWS=views ci` | `signoff run --only lock,design,bench,mutants,coverage` at both levels, the partition through global placement with its constraint checks in both modes, the floorplan checks of the partition and of the top (on the placed partition's views) with their failing cases, `signoff run --early` on the placed partition and the synthesized top, `make crossing-memory` and `make cycle-agreement` |
| `make report-mcr_port report-mcr_top` | both levels through detailed placement, with timing, overflow and cut reports |
| `make final-mcr_port scan-test-mcr_port` | the partition to GDS, netlist, SPEF, LEF and Liberty, and the scan shift simulation |
| `make cts-mcr_top global-mcr_top route-mcr_top final-mcr_top` | the top's chains, trees (the partition trunk routed first on M6 and M7) and hold repair, global route with repair on its parasitics, detailed route and GDS, on the routed partition's views |
| `make eco-mcr_top` | the top's ECO on its routed database in seven sessions, each a stage of its own and each on the extraction of the one before, and the `clk_half` line set on the last extraction (listed below) |
| `make correlate-mcr_top BUILD=build/s6 RC_RUN=s6` | the top's wire capacitance per layer fitted on a routed top, written to `flow/mcr_top/layer_rc.tcl` (by hand, never in a build) |
| `make correlate-clock-mcr_top BUILD=...` | clock arrivals and clock-net wires of a routed top, the tree stage's estimate against the extraction (by hand, never in a build) |
| `make -j2 signoff` | both levels to GDS, `signoff run` on each, the own scripts with their failing cases, and the hand-off views |
| `make -j2 handoff` | GDS, LEF, Liberty (SS and FF, `func` and `shift`), netlists, SPEF and SDC of both levels, read back by `handoff-check` |
| `make crossing-skew`, `make mac-pins-check` | skew between `clk_core` and each divided clock at its crossings, per partition, failing where a crossing ends at an SRAM, and the south pin order compared with `doc/mac_pins.rst` |
| `make crossing-memory` | on the synthesis netlists, no crossing between `clk_core` and a divided clock may end at an SRAM, with its failing case (group-table SRAM 0 clocked by `clk_half`) |
| `make cycle-agreement` | RTL and synthesis netlist of `mcr_top` simulated on the same stimulus, AXI and MAC outputs compared cycle by cycle, with its failing case |
| `make shift-reset-mcr_top`, `make buffer-fault-test` | every partition held in reset through a scan shift of the final netlist, and a bit flipped in a bank (R10) |
| `make final-picture-mcr_port final-picture-mcr_top` | the routed layout pictures in `runs/`, drawn from each GDS |
| `make signoff-own`, `make checks-broken` | the own sign-off scripts, and each of them failing on its case |
| `make model`, `make model-broken` | the Murphi models, and each broken rule caught |

The seven ECO sessions run in this order:

1. In `func` at SS, port registers moved to a leaf at the mean arrival, then slew, setup (by sizing) and hold.
2. In `func` at SS, far clock sinks, slew, setup, long wires of the failing setup paths, slow nets and hold.
3. Hold at FF in `func` and then in `shift`, each seeing setup through a derate of its late data delays.
4. In `func` at SS, hold buffers on failing setup paths removed, then slew, setup, long wires, slow nets and hold.
5. Hold at FF in `func` and in `shift` again.

Each session routes again only the nets that it changed and those of scan flops near a
change, each route in an openroad process of its own. The stage `half` then takes cells
out of the middle of the `clk_half` delay line where that lowers the crossing skew between
`clk_core` and `clk_half` over both corners, each corner measured on the last session's
extraction in a session of its own, and routes the line's input net again. `clock_leaves` runs only where a
session names it.

Each OpenROAD session of the flow takes `THREADS` threads (12 in the Makefile, 4 in CI).
Stages record a hash of their inputs in `build/<level>/<stage>.done`, so make reruns from
the first stage whose scripts, settings, constraints or RTL changed. Give `BUILD` a path
inside the project (the default `build` may be a link). With a folder named by an
absolute path, the partition's sign-off report lists no layout file, and the top's levels
check then fails.

## Open items

Each miss below stands in `signoff/pending` under the key given in parentheses.

* Sign-off's `port_buffers` at the top reads each partition as a black box and counts the
  4,200 MAC ports, which meet only their partition's pin, as ports without a buffer
  (`mcr_top:electrical:port_buffers`). The row is a 'tool:' row, tried again on full22's
  final top with the same result, and `checks/port_buffers.tcl` stands in for the item. It
  holds each MAC port to its partition's pin and that pin to a buffer in the final
  netlists, and passes on full22.
* Flat timing of full22 fails on two items (`flat_timing`). Flat `clk_core` skew reads
  122.3 ps at SS (limit 100 ps, 80.1 ps at FF). The top's registers arrive at 455.5 to
  520.4 ps and the partitions' at 551.1 to 577.8 ps, where the tree stage balanced the
  partitions on its estimate 24.4 ps after the top's mean. Hold in shift at FF misses by 16.0 ps at 31 `axi_rdata` outputs,
  whose budget counts from a register of mean `scan_clk` arrival, which timed flat is a
  partition register. Sign-off of the top with the partitions' models meets hold at every
  corner.
* Sign-off reads 212.7 ps of domain skew in the partition (full22,
  `skew_divider_mcr_port`), because it counts the `clk_mac` divider among the `clk_core`
  sinks. Massif-MCR specification, Clock tree and budgets leaves the divider out, as flat
  timing does.

These are open without a sign-off row:

* Mutants that change specified behaviour and have no test yet: the top's survivor 1 (a
  cell's owner bit) and the partition's survivor 26 (a beat index bit), both listed under
  Known gaps in `runs/2026-12-24-mutants.rst`, with the checks that read only the rise of
  the readies after reset.
* In shift mode at FF the partition's `clk_mac` registers behind the MAC pins get their
  clock about 42 ps after the partition's reference register (full22), so the ECO's
  shift session adds 194 hold buffers there. Its detailed route then
  takes 21 iterations. The cause in
  the partition's tree has not been mended.
* Global route by layer resistance is not in the flow (`global_route_options` is empty).
  On x1 it took setup before the repairs from -427.2 ps to -131.1 ps, but the repairs'
  incremental route then stopped with GRT-0183 in four runs, a fault of the global router
  that was fixed after this machine's OpenROAD was built.
* A whole build takes longer than a working session. In full22 the partition took about
  2.6 hours, 7,848 s of it in its ECO stage, the top's global stage 34 minutes, its detailed route 39
  minutes and its seven ECO sessions 18 to 27 minutes each.

The closed items are these:

* Specification, interface, review table (rows R1 to R29) and Murphi models (`make model`,
  six runs pass, and `make model-broken`, seven broken rules caught).
* RTL and testbench of both levels at full size, with mutants, coverage and R10.
* The second floorplan, held to its targets by CI on the placed partition's views.
* The top's route, DRC, LVS, IR drop, slew, clock slew, setup, hold and 24 gate-level runs (full22),
  and hold at the partitions' MAC inputs, whose arcs the partition's model takes from
  its own paths.
* The top's size, judged against the planned 31,000 logic cells by the own size check. The
  locked `cells` settings are ceilings against runaway synthesis.
* Hand-off views, the MAC pin order (`doc/mac_pins.rst`) and the integration notes.
