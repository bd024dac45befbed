# Massif-MCR

Massif-MCR is the eight-port multicast replicator of an accelerator-mesh NIC. A 256-byte
flit that arrives on one of eight 50G ports is written once into a shared 32 KB payload
buffer, its group is looked up in a 1,024-entry group table, and it is read out once for
every child port of its multicast tree, at the full port rate for any fan-out from one to
seven. The block is built in ASAP7 at 1.0625 GHz (941 ps) as one hardened port partition,
`mcr_port`, placed eight times under a shared top, `mcr_top`. The top holds the sixteen
`fakeram_256x64` banks of the buffer, the four `fakeram7_256x32` group-table macros, the
read and write crossbars, the replication engine, the buffer control and the AXI4-Lite
register block.

![mcr_top routed, M1 to M7: partitions on the south edge, bank pairs from both ends and the group table in the north band](runs/mcr_top-final.png)

The design is **not signed off**. In the second whole build (the second floorplan, build
`build/s6`, recorded in `runs/2026-12-25-second-floorplan.rst`) the partition ends SIGNOFF
PASS and the top is routed with no violation, clean in DRC and LVS, within its IR-drop
share and 24 of 24 gate-level runs. With the partition's timing views corrected at the MAC
side and the MAC ports' shift budgets taken at the pin (build `s6m`, partition views of
commit fc6433c, constraints of commit eec6f6c, `runs/2026-12-25-mac-model-eco.rst`), the
top's hold at SS passes in both modes. An ECO that moves three port registers to a leaf at
the mean arrival then closed port skew (build `s6p`, same record): the top's clocks check
passes, and its sign-off stays OPEN on setup, fast-corner hold and slew, each listed in
`signoff/pending`. These builds were made by
several invocations of make and `signoff run`, not by one `make signoff` from a clean
checkout. The requirements estimated the top at 19,000 cells; the specification plans
31,000 logic cells from its unit table, and the top has 30,530.

## Targets and results

Figures marked (est.) rest on the typical-only SRAM models or on placement parasitics.
"Second floorplan" is the build recorded in `runs/2026-12-25-second-floorplan.rst`, whose
scripts and settings are those of commit 25293ec, with sign-off run on the pending list of
the commit that records it. "First pass" is `runs/2026-12-25-first-pass.rst`. "s6m" is
the second floorplan's routed top with the partition views of commit fc6433c, finished and
signed off by hand on the constraints of commit eec6f6c (`runs/2026-12-25-mac-model-eco.rst`).

| target | limit | measured | run |
|---|---|---|---|
| TX and RX rate, workload run | 100% | 100% and 100% | second floorplan, bench at both levels |
| lookup latency | 6 cycles, all children together | 5 cycles by the pipeline; the RTL's 6-cycle assertion holds | every bench run, both levels |
| release latency | 6 cycles | 3 cycles by the pipeline; the RTL's 6-cycle assertion holds | every bench run, both levels |
| partition size | about 20,000 cells | 19,686 synthesized, 18,381 logic and 21,122 placed cells | second floorplan, sign-off |
| top size | 31,000 logic cells planned (requirements: about 19,000) | 30,530 logic, 41,545 placed cells | second floorplan, sign-off and own size check |
| outline | 4:1, at most 95,000 um2 | 616.19 x 153.63 um, 94,666 um2, 4.01:1 | second floorplan, sign-off goals and own layout check |
| partition outline and start utilization | 58%, at most 5,600 um2 | 64.37 x 84.24 um, 5,422 um2; 57.98% (61.68% routed) | second floorplan |
| channels between partitions | 12 um | 11.66 um | second floorplan, own layout check |
| top rows before the tree, every region | 45% | 37.1% worst (gap of bank pair 4), centre space 31.4% | second floorplan, own layout check |
| partition sign-off | SIGNOFF PASS | PASS, 27 checks: setup +18.6 ps (SS), hold +5.7 ps (FF, shift), DRC and LVS clean | second floorplan |
| partition power and IR drop | 1.0% drop | 11.12 mW, 0.20% | second floorplan |
| top sign-off | SIGNOFF PASS | OPEN on slack, clocks and electrical (miss) | second floorplan; s6m |
| top global route | no overflow at the platform's adjustment, or one argued from pin access | none, 25% on M2 to M5 and 0 on M6 and M7, where no pin lies | second floorplan, global stage |
| top setup, global route and routed | 0 | -228.2 ps before repair, -30.0 ps after; -118.2 ps routed (SS, miss) | second floorplan |
| top hold, routed | 0 | sign-off: passes at SS in both modes; -13.1 ps at TT and -43.0 ps at FF (55 endpoints, a group-table macro's address and a scan input; miss). Flat: +14.3 ps func SS, +5.1 ps shift SS, -43.0 ps func and shift FF (miss) | s6m, sign-off and flat timing (second floorplan: -87.8 ps func and -283.1 ps shift at SS at the MAC inputs) |
| top detailed route, DRC, LVS | no violation | 0 violations after the router's 4 iterations and its later passes; DRC 0 markers; LVS clean | second floorplan |
| top static IR drop | 2% | 1.31% | second floorplan |
| slew | 320 ps | 878 pins over at SS, 610 ps worst on the write buses (miss) | second floorplan, s6m |
| a buffer at every port | sign-off's `port_buffers` | 4,200 MAC ports flagged at the top, which meet only their partition's pin; each meets a buffer inside the partition (own `port_buffers` check passes; 'tool:' row) | s6m |
| `clk_core` insertion, flat | 600 ps | 631.9 ps (SS, miss) | second floorplan, flat timing |
| insertion of the divided clocks, flat | 700 ps | `clk_mac` 619.7 to 636.5 ps, `clk_half` 582.6 ps (SS) | second floorplan, flat timing |
| skew in a domain | 100 ps | flat `clk_core` 112.4 ps at SS and 84.7 ps at FF without the nine divider registers, as the specification takes it (569.7 ps with them; miss at SS); `clk_mac` 19.5 ps, `clk_half` 6.1 ps; partition alone 209 ps in sign-off with its divider | s6m, flat timing; partition sign-off |
| skew between `clk_core` and a divided clock at crossings | 50 ps | `clk_mac` 38.9 ps (SS) and 31.0 ps (FF) in each partition; `clk_half` 41.7 ps and 34.8 ps (flat timing's pairs: 39.8 ps and 34.8 ps) | second floorplan, `make crossing-skew` and flat timing |
| port registers from the mean arrival | 47 ps in sign-off | partition 36.2 ps; top passes after the ECO moved three registers (74.5 ps before, at `u_reset` and the two `clk_half` phase registers) | s6p (s6m before the ECO) |
| clock slew | 60 ps | partition 44.8 ps, top 44.0 ps (TT) | second floorplan |
| top scan chains | 8, through partition k | 8 chains of 4,743 or 4,744 flops pass the shift simulation of the final netlist; 10 top flops (the `clk_half` divider and the partitions' reset registers) stay off the chains | second floorplan, `make scan-test-mcr_top` |
| SLVT share | 35% | 0% partition, 1.5% top (606 cells), 0.3% of the whole design | second floorplan, own layout check |
| line and branch coverage | 90% | 99.7% and 99.6% in the partition; passes at the top | second floorplan |
| mutants killed | signoff's bar | passes at both levels; survivors are listed in each run | second floorplan |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, MAC pin order (generated) and design review table |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/`, `model/` | self-checking testbench `mcr_top_tb`, transaction-level reference model, Murphi models |
| `constraints/` | one SDC per level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with settings per level |
| `checks/` | the project's own sign-off scripts (four-state reset run, layout targets, size, flat timing, crossing skew, the MAC ports' buffers inside the partitions) |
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
| `.ci/run` | the test command: installs what it needs and runs `make -j4 PORT_VIEWS=views ci` |
| `make PORT_VIEWS=views ci` | signoff lock, design, bench, mutants and coverage at both levels, the partition through global placement with its constraint checks, the floorplan checks of the partition and of the top (on the placed partition's views) with their failing cases, and `signoff run --early` at both levels |
| `make report-mcr_port report-mcr_top` | both levels through detailed placement, with timing, overflow and cut reports |
| `make final-mcr_port scan-test-mcr_port` | the partition to GDS, netlist, SPEF, LEF and Liberty, and the scan shift simulation |
| `make cts-mcr_top global-mcr_top route-mcr_top final-mcr_top` | the top's chains, trees and hold repair, global route with repair on its parasitics, detailed route and GDS, on the routed partition's views |
| `make eco-mcr_top` | the top's ECO on its routed database: port registers moved to a leaf at the mean arrival, and hold at SS, only the touched nets routed again (slew and setup repair are written but not in the chain) |
| `make -j2 signoff` | both levels to GDS, `signoff run` on each, the own scripts with their failing cases, and the hand-off views |
| `make -j2 handoff` | GDS, LEF, Liberty (SS and FF, `func` and `shift`), netlists, SPEF and SDC of both levels, read back by `handoff-check` |
| `make crossing-skew`, `make mac-pins-check` | skew between `clk_core` and each divided clock at its crossings, per partition, and the south pin order compared with `doc/mac_pins.rst` |
| `make shift-reset-mcr_top`, `make buffer-fault-test` | every partition held in reset through a scan shift of the final netlist, and a bit flipped in a bank (R10) |
| `make final-picture-mcr_port final-picture-mcr_top` | the routed layout pictures in `runs/`, drawn from each GDS |
| `make signoff-own`, `make checks-broken` | the own sign-off scripts, and each of them failing on its case |
| `make model`, `make model-broken` | the Murphi models, and each broken rule caught |

Stages record a hash of their inputs in `build/<level>/<stage>.done`, so make reruns from
the first stage whose scripts, settings, constraints or RTL changed. Give `BUILD` a path
inside the project (the default `build` may be a link): with a folder named by an absolute
path, the partition's sign-off report lists no layout file, and the top's levels check
then fails.

## Open items

Every open item also stands in `signoff/pending`.

Closed:

* Specification, interface and review table (rows R1 to R29, R21 to R29 from a review of
  the second floorplan), with the Murphi models of the messages and of the lookup and
  count pipeline (`make model`, six runs pass; `make model-broken`, seven broken rules
  caught).
* RTL of both levels at full size, and a testbench of 12 runs at both levels that passes
  with both rate figures at 100. Mutants and coverage pass at both levels. R10 (a bit that
  changes in a bank) is tested by `make buffer-fault-test`.
* The second floorplan: a 4:1 strip of 94,666 um2, partitions of 5,422 um2 at 58%, the
  top's rows at most 37.1% in any region before the tree. CI holds the top's floorplan to
  its targets on the placed partition's views.
* The top routed: global route with no overflow, detailed route with no violation, DRC,
  LVS, routing and IR drop passing in sign-off.
* The top's final netlist passes all 24 gate-level runs. The failure of the first pass
  came from the partitions' reset registers on the scan chains; they now stay off the
  chains, and `make shift-reset-mcr_top` fails on the first pass's netlist.
* The top's size is judged against the specification's planned 31,000 logic cells (own
  size check, 30,530). The locked `cells` settings are ceilings against runaway synthesis
  at about twice the requirements' estimate, not the size target, so they no longer stand
  as an item.
* Crossing skew between `clk_core` and each divided clock, within 50 ps at SS and FF in
  every partition (38.9 ps and 31.0 ps) and at the top's `clk_half` crossings (41.7 ps and
  34.8 ps), by the per-partition report of `make crossing-skew`.
* Hand-off views (`make handoff`), the MAC pin order (`doc/mac_pins.rst`, compared in
  `make signoff`) and the integration notes (`doc/integration.rst`).
* Hold at the partitions' MAC inputs at the top: the partition's model now takes its MAC
  arcs from the partition's own paths, counted from the `mac_clk` pin, and the MAC ports
  keep their shift budgets against the forwarded scan clock at the pin. Sign-off's 2,096
  hold misses at SS in each mode are gone (s6m), and the model reads within 6 ps of flat
  timing at the inputs that were checked.

Open:

* The top's setup misses by 118.2 ps at SS on the longest crossings of the strip, and
  `scan_out[7]` by 68.6 ps. The top now has an ECO stage (`make eco-mcr_top`: port-register
  skew, slew, setup and hold on the routed database at SS), but on the second floorplan its
  detailed route stopped twice at a pin without access (DRT-1231) and, routing every net
  again, ended with 537 violations in the centre. In the chain it now moves the port
  registers and repairs hold only, which routed clean; slew and setup repair stay out.
* Hold at the top at TT and FF: 55 endpoints at FF, most of them a group-table macro whose
  clock leaf is fed over a long wire, which the ECO's SS session does not reach.
* Slew over 320 ps at 878 pins at SS on the write buses, whose repeaters were sized on
  global-route parasitics. A slew margin at global route left the repair unfinished after
  32 minutes and was withdrawn.
* `clk_core` reads 631.9 ps of flat insertion (limit 600 ps). The trunk is balanced on
  placement parasitics, not on its routed ones. (Port skew is closed by the ECO stage.)
* Domain skew of `clk_core`, flat, without the divider registers: 112.4 ps at SS (limit
  100 ps). Sign-off's partition figure counts the divider (209 ps).
* Sign-off's `port_buffers` at the top counts the MAC ports, which meet a buffer inside the
  partitions; a 'tool:' row, with `checks/port_buffers.tcl` standing in.
* No whole `make signoff` from a clean checkout has been run on the second floorplan.
