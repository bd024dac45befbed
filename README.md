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

![mcr_top after detailed placement: partitions on the south edge, bank pairs and the group table in the north band](runs/mcr_top-place.png)

The design is **not signed off**. The partition has been taken to GDS and through the
sign-off command. The top has been taken through scan stitching, clock trees, hold repair
and global routing, and its detailed routing stops in the bank-pair gaps, so it has no GDS
and no sign-off run yet. What is open is listed at the end and in `signoff/pending`.

## Targets and results

Figures marked (est.) rest on the typical-only SRAM models or on placement parasitics.

| target | limit | measured | run |
|---|---|---|---|
| TX and RX rate, workload run | 100% | 100% and 100% | `signoff run --only bench`, both levels |
| lookup latency | 6 cycles, all children together | 5 cycles by the pipeline; the RTL's 6-cycle assertion holds | every bench run, both levels |
| release latency | 6 cycles | 3 cycles by the pipeline; the RTL's 6-cycle assertion holds | every bench run, both levels |
| partition size | about 20,000 cells | 19,686 synthesized, 21,118 placed after routing | partition sign-off |
| top size | about 19,000 cells | 30,506 logic cells, 36,768 placed with buffers (miss) | `make report-mcr_top` |
| partition utilization at start | 58% | 58.0% (62.2% routed) | own layout check; partition sign-off |
| channels between partitions | 12 um | 11.83 um widest; outline 578.3 x 152.6 um (3.8:1) | own layout check |
| setup WNS, placed, slow corner | -47 ps (5% of 941) | partition +53.8 ps, top -27.8 ps (TNS -142.2 ps, est.); hold at FF -0.5 ps at the top | `make report-<level>` |
| setup and hold, partition routed | 0 | setup +34.6 ps (SS); hold +8.9 ps in func and +9.1 ps in shift (FF), after the hold ECO | partition sign-off |
| top global-route overflow | none | 0 on every layer, M6 at 23.7% (placed); 0 after the clock tree and hold repair | `make report-mcr_top`; `make route-mcr_top` |
| top setup WNS after global route | 0 | -718.8 ps, TNS -94,756 ps (miss, no repair at that stage) | `make route-mcr_top` |
| top detailed route | no violation | stops with 14 DRT-0255 in the bank-pair gaps (miss) | `make route-mcr_top` |
| top `clk_core` insertion, placed, with the partition's own | 600 ps | registers 512 ps, partitions 502 ps (267 ps at the pins), `clk_half` 511 ps (SS, est.) | `make cts-mcr_top` |
| spread between partition clock pins | 20 ps | 1.8 ps, late arrivals 285.8 to 287.6 ps (SS, est.) | `make cts-mcr_top` |
| top scan chains | 8, through partition k | 8 chains of 4,745 flops; the shift simulation passes each on the clock-tree database | `tests/scan_shift.sh` |
| crossbar share of horizontal tracks (R7) | about 60% planned | 1,368 to 1,575 signals at three cuts; at most 50% of the free M2, M4 and M6 tracks (1,509 of 3,044 at 58% of the width) | `make report-mcr_top` |
| insertion delay, partition | 600 ps core, 700 ps divided | 236 ps and 250 ps mean (SS) | partition clock report |
| skew in a domain | 100 ps | core 17 ps, `clk_mac` 12 ps (SS); `scan_clk` in shift 64 ps (SS); sign-off's figure 214 ps, which counts the `clk_mac` divider among the core sinks (miss) | partition clock report; partition sign-off |
| skew between `clk_core` and `clk_mac` at crossings | 50 ps | 24 ps (SS) | partition clock report |
| port registers from the mean arrival | 40 ps (R12) | 8.8 ps (SS), 5.1 ps (FF) | partition clock report |
| SLVT share | 35% | 0% partition, 0.1% top (49 cells) | own layout check |
| static IR drop, partition | 1.0% | not measured: the workload's power check fails (see Open) | partition sign-off |
| line and branch coverage | 90% | passes at both levels, in CI | `signoff run --only coverage` |
| mutants killed | signoff's bar | 28 of 30 top, 29 of 30 partition | `signoff run --only mutants` |

The partition figures come from one build of `make final-mcr_port` with the hold ECO and
one run of `signoff run signoff/mcr_port.toml --record` on it (runs/signoff.csv holds the
row), which ends SIGNOFF OPEN with power and ir open. The top's figures come from `make
route-mcr_top` on the routed partition's views of the previous pass, before its hold ECO.
Each decision is recorded under `runs/`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface and design review table |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/`, `model/` | self-checking testbench `mcr_top_tb`, transaction-level reference model, Murphi models |
| `constraints/` | one SDC per level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with settings per level |
| `checks/` | the project's own sign-off scripts (four-state reset run, layout targets, flat timing) |
| `tests/` | the floorplan check and the scan shift simulation, with failing cases in `tests/cases/` |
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
| `.ci/run` | the test command: installs what it needs and runs `make -j4 ci` |
| `make ci` | signoff lock, design, bench, mutants and coverage at both levels, the partition through global placement with its constraint checks, the floorplan check and its failing case, and `signoff run --early` at both levels |
| `make report-mcr_port report-mcr_top` | both levels through detailed placement, with timing, overflow and cut reports |
| `make final-mcr_port scan-test-mcr_port` | the partition to GDS, netlist, SPEF, LEF and Liberty, and the scan shift simulation |
| `make cts-mcr_top route-mcr_top final-mcr_top` | the top's chains, trees, hold repair, routing and GDS, on the routed partition's views |
| `make -j2 signoff` | both levels to GDS, `signoff run` on each, and the own scripts with their failing cases |
| `make signoff-own`, `make checks-broken` | the own sign-off scripts, and each of them failing on its case |
| `make model`, `make model-broken` | the Murphi models, and each broken rule caught |

Stages record a hash of their inputs in `build/<level>/<stage>.done`, so make reruns from
the first stage whose scripts, settings, constraints or RTL changed.

## Open items

Every open item also stands in `signoff/pending`.

Closed:

* Specification, interface and review table (rows R1 to R20), with the Murphi models of
  the messages and of the lookup and count pipeline (`make model`, six runs pass; `make
  model-broken`, seven broken rules caught).
* RTL of both levels at full size, and a testbench of 12 runs at both levels that passes
  with both rate figures at 100. Mutants and coverage pass at both levels.
* Constraints for `func` and `shift` at both levels. `signoff run --early` reaches
  SIGNOFF PARTIAL at both levels.
* The partition to GDS and hand-off views, with hold repaired on the routed database; its
  sign-off passes every check but power and ir, gatesim, rtl, equivalence, DRC and LVS
  among them.
* The top's eight scan chains, its clock trunk and trees, hold repair and a global route
  with no overflow. The scan shift simulation passes every chain of the top's clock-tree
  database.

Open:

* The top's detailed route stops with 14 DRT-0255 in the bank-pair gaps of columns 3 and
  4 and at the clock root, so the top has no GDS, views or sign-off run, and flat timing
  has not been run on final views.
* After global route the top's slow corner reads -718.8 ps, from long nets between the
  partitions and the engine and from trunk wires far over their estimate, with no repair
  at that stage yet.
* At the top the partitions' MAC inputs read -50.2 ps of hold at FF, because the
  partition's model takes `clk_mac` as ideal from `mac_clk`.
* The partition's power and ir checks fail: the top feeds the partitions' `scan_clk` from
  the core root, so the workload toggles that pin at the core period, while the
  partition's func constraints hold it low. A gate on that pin, open only in test mode,
  is the planned fix.
* `make signoff` has not completed one whole run.
* The top's logic is 30,506 cells against about 19,000 in the requirements.
* The locked `cells` settings (40,000 and 38,000) are about twice the requirements'
  figures, so the size check is looser than the requirements.
* R10 (a bit that changes in a bank) has no test yet.
