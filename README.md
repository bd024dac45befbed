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

![mcr_top routed, M1 to M7: partitions on the south edge, bank pairs and the group table in the north band](runs/mcr_top-final.png)

The design is **not signed off**. In the first whole `make signoff` run, the partition
ends SIGNOFF PASS. The top was taken to GDS with a detailed route that stops after two
iterations with 70,030 markers. Its sign-off ends SIGNOFF OPEN in the last invocation of
that run, with 20 checks passed and every other miss listed in `signoff/pending`, except
levels, which passes only when the build folder lies inside the project (see Commands).
What is open is listed at the end.

## Targets and results

Figures marked (est.) rest on the typical-only SRAM models or on placement parasitics.
"First `make signoff`" is the first whole run, made by three invocations of make on one
build folder and recorded in `runs/2026-12-25-first-pass.rst`.

| target | limit | measured | run |
|---|---|---|---|
| TX and RX rate, workload run | 100% | 100% and 100% | first `make signoff`, bench at both levels |
| lookup latency | 6 cycles, all children together | 5 cycles by the pipeline; the RTL's 6-cycle assertion holds | every bench run, both levels |
| release latency | 6 cycles | 3 cycles by the pipeline; the RTL's 6-cycle assertion holds | every bench run, both levels |
| partition size | about 20,000 cells | 19,686 synthesized, 21,118 after routing | first `make signoff` |
| top size | about 19,000 cells | 32,898 synthesized, 30,506 logic cells after placement (miss) | first `make signoff`; `make report-mcr_top` |
| partition utilization at start | 58% | 58.00% (61.64% routed) | first `make signoff`, own layout check |
| channels between partitions | 12 um | 11.99 um widest; outline 581.58 x 152.55 um (3.81:1) | first `make signoff`, own layout check |
| setup WNS, placed, slow corner | -47 ps (5% of 941) | partition +53.8 ps, top -27.8 ps (TNS -142.2 ps, est.) | `make report-<level>`, earlier build |
| partition sign-off | SIGNOFF PASS | PASS, 26 checks: setup +34.6 ps (SS), hold +8.9 ps (FF), DRC and LVS clean | first `make signoff` |
| partition power and IR drop | 1.0% drop | 11.07 mW, 0.14% | first `make signoff` |
| top sign-off | SIGNOFF PASS | OPEN: 20 checks pass, the rest listed in `signoff/pending`, levels aside (miss) | first `make signoff` |
| top setup and hold, routed | 0 | setup -1,382.8 ps (SS), hold -250.8 ps func and -521.0 ps shift (SS) (miss) | first `make signoff` |
| top global route | no overflow | none at a layer adjustment of zero; at the platform's 25% not ended after two hours | first `make signoff`; trial |
| top setup WNS after global route | 0 | -1,351.7 ps, TNS -125,078 ps (miss, no repair at that stage) | first `make signoff`, route stage |
| top detailed route | no violation | stops after two iterations with 70,030 markers (miss) | first `make signoff`, route stage |
| top static IR drop | 2% | VSS 2.57% (miss), on a route with 624 shorts | first `make signoff` |
| `clk_core` insertion with the partition's own | 600 ps | 513.7 ps registers, 512.5 ps partitions (est.); 937.2 ps flat on the routed top (SS, miss) | first `make signoff`, tree step and flat timing |
| spread between partition clock pins | 20 ps | 1.8 ps (SS, est.) | `make cts-mcr_top`, earlier build |
| top scan chains | 8, through partition k | 8 chains of 4,745 flops (4,744 in chain 4) pass the shift simulation on the final netlist; the `clk_half` divider is on no chain | first `make signoff`, `make scan-test-mcr_top` |
| crossbar share of horizontal tracks (R7) | about 60% planned | 1,368 to 1,575 signals at three cuts; at most 50% of the free M2, M4 and M6 tracks | `make report-mcr_top`, earlier build |
| insertion delay, partition alone | 600 ps core, 700 ps divided | 236 ps and 250 ps mean (SS) | first `make signoff`, partition clock report |
| insertion delay of `clk_mac`, flat | 700 ps | 825 to 949 ps (SS, miss) | first `make signoff`, flat timing |
| skew in a domain | 100 ps | partition: core 17 ps, `clk_mac` 12 ps (SS), sign-off's figure 214 ps with the divider (miss); flat `clk_core` 861 ps (SS, miss) | first `make signoff`, clock report and flat timing |
| skew between `clk_core` and a divided clock at crossings | 50 ps | `clk_mac` 27.1 ps (SS) in each partition; `clk_half` 138.8 ps (SS) and 168.7 ps (FF) at the top (miss) | first `make signoff`, flat timing |
| port registers from the mean arrival | 40 ps (R12) | 9.2 ps (SS), 5.1 ps (FF) | first `make signoff`, partition clock report |
| SLVT share | 35% | 0% partition, 0.3% top (106 cells), 0.1% of the whole design | first `make signoff`, own layout check |
| line and branch coverage | 90% | passes at both levels, in CI | `signoff run --only coverage` |
| mutants killed | signoff's bar | passes at both levels; survivors are listed in each run | first `make signoff` |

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

* Specification, interface and review table (rows R1 to R20), with the Murphi models of
  the messages and of the lookup and count pipeline (`make model`, six runs pass; `make
  model-broken`, seven broken rules caught).
* RTL of both levels at full size, and a testbench of 12 runs at both levels that passes
  with both rate figures at 100. Mutants and coverage pass at both levels.
* Constraints for `func` and `shift` at both levels. `signoff run --early` reaches
  SIGNOFF PARTIAL at both levels.
* The partition to GDS and hand-off views, with hold repaired on the routed database. It
  ends SIGNOFF PASS in the first whole `make signoff` run.
* One whole `make signoff` run, from an empty build folder to GDS and a sign-off verdict
  at both levels, with the own scripts. The four-state run, the layout targets and the
  scan shift simulation of every chain at both levels pass.

Open:

* The top's detailed route stops after two iterations with 70,030 markers. Global routing
  at the platform's 25% layer adjustment does not converge, because placement packs the
  top's cells into the column-register band and the central bank gaps. DRC, LVS, routing
  and IR drop fail on that route.
* The top's setup misses by 1,382.8 ps and hold by up to 521.0 ps. Nothing is repaired
  after global routing, and the top has no ECO on its routed database yet. The trunk's
  routed wires put `clk_core` at 937 ps flat, over the 600 ps limit.
* `test_mode` reaches the banks and the scan clock gates through one buffer, with a slew
  of 4.5 ns, and 4,200 MAC ports reach the partitions with no buffer between.
* The top's final netlist fails one of 24 gate-level runs (`reset_sweep`, seed 3) on a
  lookup assertion of `u_port7`. It is not yet diagnosed.
* At the top the partitions' MAC inputs read hold misses, because the partition's model
  takes `clk_mac` as ideal from `mac_clk`.
* The top's logic is 30,506 cells against about 19,000 in the requirements.
* The locked `cells` settings (40,000 and 38,000) are about twice the requirements'
  figures, so the size check is looser than the requirements.
* R10 (a bit that changes in a bank) has no test yet.
