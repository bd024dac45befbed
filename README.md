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

The picture is x1h's routed top (x1 after the hand ECO sessions of
`runs/2026-12-27-eco-processes.rst` and `runs/2026-12-27-hold-guard.rst`, defined under
Targets and results), drawn by `flow/gds_picture.py` from the GDS that the final stage's
commands made of that database by hand.

The design is **not signed off**. In the second whole build (the second floorplan, build
`build/s6`, recorded in `runs/2026-12-25-second-floorplan.rst`) the partition ends SIGNOFF
PASS and the top is routed with no violation, clean in DRC and LVS, within its IR-drop
share and 24 of 24 gate-level runs. With the partition's timing views corrected at the MAC
side and the MAC ports' shift budgets taken at the pin (build `s6m`, partition views of
commit fc6433c, constraints of commit eec6f6c, `runs/2026-12-25-mac-model-eco.rst`), the
top's hold at SS passes in both modes. The top's ECO stage as it was then chained (build
`s8`, `runs/2026-12-26-clock-leaves.rst`: port registers moved to the mean, 14 late clock
leaves fed one level earlier, hold at SS and FF in both modes) routes clean, and on it the
top's hold passes at every corner in both modes and its clocks check passes; its sign-off
stays OPEN on setup at SS, one output's setup and slew, each listed in `signoff/pending`,
and on the 'tool:' row for `port_buffers`. These builds were made by several invocations
of make and `signoff run`, not by one `make signoff` from a clean checkout. The
requirements estimated the top at 19,000 cells; the specification plans 31,000 logic
cells from its unit table, and the top has 30,530.

In the builds before the latest (`runs/2026-12-26-layer-capacitance.rst`) the top's
global route came to repair on wire capacitances per layer fitted to its own extraction
(M6 0.252 fF/um against the platform's 0.176), and a clean run (`full9`) showed two faults
of the top's clock flow, both since fixed: the balance chased its own overshoot and left
the trees about 95 ps late, and the leaf repair then found every leaf late. A hand ECO
chain on that routed top (`s9h`) fails sign-off on clock slew at three port registers that
the ECO moved 130 um, and is open on 16 timing endpoints at the scan ports' crossings and
9 slew pins.

In the builds of `runs/2026-12-26-shift-view.rst` the partition's timing view
carries its shift arcs on `scan_clk`: on `s9h`'s route, with the functional arcs alone,
sign-off passed hold into the partitions at FF in shift where flat timing read -37.7 ps,
and with the shift arcs it reads -28.0 ps at 476 endpoints, which the ECO now repairs.
A port register moves at most 60 um to a leaf near the clock's mean, and the ECO repairs
slew again after its setup repair. The clean run `full11` (`make -j2 RECORD=--record
signoff` on a clean clone of commit f30c982) signed the partition off again (PASS, the same
figures), balanced the top's trees on time (registers 522.8 ps, partitions 516.5 ps,
`clk_half` 507.8 ps at placement), and routed the top clean: setup -61.3 ps and hold +1.95
ps at SS before any ECO, against -86.5 ps on `full9`. It stopped in the top's ECO: the
first session's detailed route stayed at 410 violations from its sixth iteration to its
64th. The ECO now routes again the nets that the router's report names, and one such round
cleared that database. The rest of the chain was begun by hand on it (`f11h`): its second
session (hold at FF in func) routed clean, and its third (hold at FF in shift) was still
routing when the machine was replaced; that build folder is lost, and f11h has no
sign-off.

In the latest builds (`runs/2026-12-26-scan-ports.rst`) both scan ports are registered at
the top (`mcr_scan_ports`, an RTL change with full11's -61.3 ps at `scan_out[0]` and
full12's -57.8 ps and -138.8 ps at `scan_in[6]` as its reasons). The clean run `full12`
(`make -j2 RECORD=--record signoff` on a clean clone, brought to commit 3e4d3ca in its first
fifteen minutes, with the exit register alone) signed the partition off again (PASS) and
routed the top clean (setup -77.0 ps and hold -23.1 ps at SS before any ECO). Its ECO stopped
with an error in `clock_leaves` at leaves hung on a repeater of the clock-net repair (fixed:
such a leaf stays), and, run again, its first session routed clean but read setup -153.6 ps
after its route against -51.2 ps on its own estimate: the scan inputs into the partitions'
first `clk_mac` scan flops (which the entry register removes), and two small buffers that
the repair sized for nets with no extracted wire, one of them on a lane's net at 694.6 ps
of slew. The ECO was stopped in its second session. The top of the registered scan ports
(`x1`, on full12's partition) reads -74.8 ps at global route after the repairs (full12:
-138.8 ps) and routes clean at -33.4 ps of setup at 4 endpoints before any ECO (full12:
-77.0 ps), its misses at the far ends of the strip and none at a scan port. No whole `make signoff` has finished:
at about seven hours the build is longer than a working session.

On `x1` (`runs/2026-12-27-layer-resistance.rst`) the ECO's first session was found to lose
its setup to its own changes: `clock_leaves` moved 24 leaves onto one clock net (the leaves
left on it then arrived 80 ps late; the ECO now moves at most two onto a net), and the
repairs size and buffer new nets for no wire, whose routes differ by run (without
`clock_leaves` the session read +10.1 ps on its estimate and -76.1 ps after its route).
`repair_design` left 50 slew pins whose routed wires are longer than their pins' Steiner
tree; the opt-in step `slow_nets` mends them, but its one trial, beside the capped
`clock_leaves`, did not route clean. The long nets had a quarter of their length on M2 and
M3: a first global route by layer resistance took x1's setup before the repairs from
-427.2 ps to -131.1 ps at SS, but in four runs the repairs' incremental route then stopped
with GRT-0183, so the global stage keeps the stock choice (a setting) until that is solved.

On `x1` (`runs/2026-12-27-eco-processes.rst`) the ECO was taken on by hand, session by
session: a second and a third session at SS on the first one's extraction (E1b, E1c) took
setup from -76.1 ps to -21.1 ps and -18.3 ps, and `slow_nets` routed clean in E1c once each
detailed route ran in an openroad process of its own (every route run a second time in its
process had stayed at hundreds of violations). Setup repair that buffers, swaps pins or
clones stopped three times with RSZ-0074 and now sizes only; the new step `late_nets` splits
long wires on failing setup paths. The hold sessions at FF (H1, H2) brought hold to -2.5 ps
and -5.1 ps, but their buffers took a `clk_half` path into a group-table SRAM to -53.4 ps of
setup at SS, which a session with the fast corner alone cannot see. Sign-off on H2's
database (`x1g`, in full) is OPEN on slack, slew, one clock pin's slew (146.0 ps at TT, a
register that the tree hung on a leaf 59 um away) and the `port_buffers` 'tool:' row, and
passes DRC, LVS, routing, IR drop, power, the 24 gate-level runs, equivalence and mutants;
its `levels` and `record` checks fail on the hand build's reuse of full12's partition
report and on the recorded figures of an earlier build.
After a last session at SS with the long wires and slow nets (H3), sign-off on `x1f`
(slack, electrical, clocks and routing) reads no slew over at any corner and the same
setup, hold and clock misses (setup -52.9 ps at 11 endpoints, hold -0.4 ps and -5.2 ps at
FF).

On `x1` (`runs/2026-12-27-hold-guard.rst`) three more hand sessions took x1f on: the new
step `hold_buffers` removed the 11 hold buffers on the failing setup paths at SS (H4, setup
-52.9 ps to -12.2 ps), and hold at FF was repaired again in func and in shift with a setup
guard (H5, H6): with the slow corner loaded beside the fast one, `clk_half` took the fast
corner's latency up to its divider at SS too (hold at SS -263.2 ps where SS alone reads +35.2
ps), so a hold session keeps one corner and sees setup through a derate of its late data
delays (1.85, calibrated against SS on x1f's near-critical endpoints). The new step
`far_sinks` gave the register whose clock pin read 145.5 ps of slew at TT a buffer of its
own. Sign-off on H6's database (`x1h`, in full) is SIGNOFF FAIL with 25 checks passing, the
partition's `levels` among them: clocks failed only on the pending row for the clock slew,
which it asked to remove (done), `record` on the recorded figures of an earlier build; it is
OPEN on slack (setup -10.0 ps at one endpoint, hold -0.4 ps and -5.3 ps at FF) and on the
`port_buffers` 'tool:' row, and passes slew, DRC, LVS, routing, IR, the gate-level runs,
equivalence, RTL and mutants. The ECO's two unexplained Tcl
errors of the previous record came from editing its script while it ran.

The clean build `full14` (`runs/2026-12-27-trunk-route.rst`) is the first whole `make -j2
RECORD=--record signoff` from a clean checkout to run to its end. The partition signs off
(PASS). The top is SIGNOFF OPEN with 26 checks passing (`levels`, `clocks`, DRC, LVS,
routing, IR, power, gate-level 24 of 24, equivalence, RTL and mutants among them), open on
slack (setup -68.5 ps at SS at 20 endpoints, hold -0.8 ps and -4.8 ps at FF at `scan_in[3]`)
and on the `port_buffers` 'tool:' row; the own scripts fail in flat timing and in the
per-partition crossing-skew report (`clk_half` at FF). The setup miss came from the ECO's
first session at FF, whose hold buffers its guard did not hold off a `clk_half` path into a
group-table SRAM; the make rule's chain now has the three sessions that x1 had by hand after
that point (seven in all). Flat timing showed the top's clock misses to come from the trunk
to the partitions, which routed with the other nets on M4 and M5 with detours and reached
the partitions 80 ps later than the tree stage had balanced it, and from the `clk_half`
line, which balanced at SS came 55 ps early at FF. The tree stage now routes the trunk first
on M6 and M7 and balances on its extraction, and splits `clk_half` between the corners;
tried at the tree stage and at global route on copies of full14's top, but not yet routed or
signed off.

## Targets and results

Figures marked (est.) rest on the typical-only SRAM models or on placement parasitics.
"Second floorplan" is the build recorded in `runs/2026-12-25-second-floorplan.rst`, whose
scripts and settings are those of commit 25293ec, with sign-off run on the pending list of
the commit that records it. "First pass" is `runs/2026-12-25-first-pass.rst`. "s6m" is
the second floorplan's routed top with the partition views of commit fc6433c, finished and
signed off by hand on the constraints of commit eec6f6c (`runs/2026-12-25-mac-model-eco.rst`).
"s8" is the same routed top with the same partition after the ECO stage of the commit that
adds `runs/2026-12-26-clock-leaves.rst`, run by hand session by session with the make
rule's command lines, then finished and signed off with `--record` on that commit's
constraints and pending list. "full9" is a `make -j2 RECORD=--record signoff` from a clean
clone (commits 858408c and e0266d8, global route repairing on the top's own layer
capacitances), stopped in the top's ECO stage; "s9h" is full9's routed top after a hand ECO
chain with slew and setup repair, signed off with `--record`
(`runs/2026-12-26-layer-capacitance.rst`). "full11" is a `make -j2 RECORD=--record
signoff` from a clean clone of commit f30c982, stopped by an error in the top's ECO stage;
"f11h" is full11's first ECO session's database after one round of the route repair of
commit 34c7db1, taken by hand through two more of the make rule's ECO sessions and lost
with its machine in the third (`runs/2026-12-26-shift-view.rst`). "full12" is a `make -j2
RECORD=--record signoff` from a clean clone at commit 3e4d3ca (the scan chain's exit
register alone), whose ECO stage was run again with the ECO script of commit ef07e6e and
stopped by hand in its second session; "x1" is the top of commit e701b05 (both scan ports
registered) built by make through global route on copies of full12's partition
(`runs/2026-12-26-scan-ports.rst`). "x1 E1" is x1's first ECO session run again by hand
without `clock_leaves` (the ECO script of commit 0ef0794), taken through `flow/final.tcl`
without a GDS and judged by `signoff run --only electrical` (`runs/2026-12-27-layer-resistance.rst`).
"x1g" and "x1f" are x1 after E1 and the hand sessions of `runs/2026-12-27-eco-processes.rst`
(E1b and E1c at SS, hold at FF in func and shift; x1f also the long wires, slow nets and hold
at SS), each taken through the final stage by hand and judged by sign-off 1.6d: x1g in
full, x1f with `--only slack,electrical,clocks,routing`; the scripts are those of the commit
that adds that record. "x1h" is x1f after the hand sessions H4 to H6 of
`runs/2026-12-27-hold-guard.rst` (the ECO scripts of commit 7b4750b), taken through the final
stage by hand and judged by sign-off 1.6d in full, with the partition's sign-off report of
the clean build `full14`, whose partition database is the same file as full12's.
"full14" is the whole `make -j2 RECORD=--record signoff` of a clean clone that ran to its end
(`runs/2026-12-27-trunk-route.rst`): partition and top to their final stages, sign-off of both
levels with `--record`, the own scripts and the hand-off views, on the scripts of commit
62ec6d6 for the stages that ran last. "x15d" is full14's placed top taken by hand through
the tree stage and the global stage of commit d9d1004 (the trunk routed first), at six
threads, in the same record.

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
| partition sign-off | SIGNOFF PASS | PASS, 27 checks: setup +18.6 ps (SS), hold +5.7 ps (FF, shift), DRC and LVS clean | second floorplan; s8 (run again); full9, full11 and full12 (clean clones, 26 checks) |
| partition power and IR drop | 1.0% drop | 11.12 mW, 0.20% | second floorplan |
| top sign-off | SIGNOFF PASS | full14: SIGNOFF OPEN, 26 checks passing (`levels`, `clocks`, DRC, LVS, routing, IR, power, gate-level 24 of 24, equivalence, RTL and mutants among them); open on slack (setup -68.5 ps at 20 endpoints, hold -0.8 ps and -4.8 ps at FF) and on the 'tool:' row of `port_buffers` (miss). x1h: SIGNOFF FAIL, 25 checks passing (`levels`, DRC, LVS, routing, IR, power, gate-level 24 of 24, equivalence, RTL and mutants among them); failed `clocks` only on its pending row for the clock slew, which it asked to remove (removed), and `record` (figures of an earlier build in `runs/signoff.csv`); OPEN on slack (setup -10.0 ps at one endpoint, hold -0.4 ps and -5.3 ps at FF) and on the 'tool:' row of `port_buffers`. x1g: SIGNOFF FAIL, 25 checks passing; OPEN on slack (setup -53.4 ps at 13 endpoints), electrical (12 slew pins) and clocks (one pin's clock slew 146.0 ps at TT); failed `levels` (full12's partition report) and `record`. s9h: FAIL on clocks and OPEN on slack and electrical (miss) | full14; x1h; x1g; s9h (s8: OPEN on 286 setup endpoints and 873 slew pins, clocks passing) |
| top global route | no overflow at the platform's adjustment, or one argued from pin access | none, 25% on M2 to M5 and 0 on M6 and M7, where no pin lies | second floorplan, global stage |
| top setup, global route and routed | 0 | second floorplan: -228.2 ps before repair and -30.0 ps after on the platform's layer values (-108.9 ps on the top's own), -118.2 ps routed, -118.1 ps after the ECO at 286 endpoints. With the repairs on the top's own layer values: -124.8 ps after repair, -86.5 ps routed; after the ECO with slew and setup repair -66.8 ps at 8 endpoints (scan_in[7] into u_port7) and -33.0 ps at the output `scan_out[6]` (SS, miss). With the exit register: -138.8 ps after repair at global route, -77.0 ps routed, -153.6 ps after the first ECO session. With both scan ports registered: -74.8 ps after repair at global route, -33.4 ps routed at 4 endpoints before any ECO, -37.7 ps after the first ECO session and -76.1 ps after the same session without `clock_leaves` (miss). Global route by layer resistance: -131.1 ps before the repairs, against -427.2 ps (its repairs stopped with GRT-0183; not in the flow). x1's later sessions at SS: -21.1 ps (E1b), -18.3 ps (E1c), the lanes then meeting setup once `late_nets` split their long wires; in sign-off after the hold sessions at FF, -53.4 ps (x1g) and -52.9 ps at 11 endpoints (x1f), all from two `clk_half` registers of the register interface into the group-table SRAMs and register-block flops through the FF sessions' hold buffers; with those buffers removed and hold at FF repaired again under the setup guard, -10.0 ps at one endpoint (x1h, the other register of the pair). The clean build full14's ECO sessions: -33.4 ps before, -28.7 ps and +11.7 ps after the first two, then -68.5 ps at 20 endpoints after the sessions at FF (eight hold buffers on a `clk_half` path into a group-table SRAM's write enable), the same in sign-off (miss). With the trunk routed first, on full14's placed top (x15d): -27.9 ps after the global stage's repairs, against -74.8 ps on full14 | second floorplan; s8; full9; s9h; full12; x1; x1 E1 and the global-route trials (`runs/2026-12-27-layer-resistance.rst`); x1g, x1f, x1h; full14 |
| top hold, routed | 0 | full14 sign-off: -0.8 ps at FF in func (2 endpoints) and -4.8 ps at FF in shift (7 endpoints), both from `scan_in[3]` into its port register (miss). x1h sign-off: -0.4 ps at FF in func (2 endpoints, `scan_in[3]` into its port register) and -5.3 ps at FF in shift (7 endpoints, port column 7 into `u_port7`), passing at SS and TT (miss); x1f: -0.4 ps and -5.2 ps (12 endpoints). s9h sign-off: -17.4 ps at FF in func and -19.7 ps in shift at 4 endpoints each (scan_in[3] into u_port3), passing at SS and TT (miss); s8 sign-off passed at every corner in both modes (+7.8 ps FF). Flat: full14 -21.6 ps shift FF (36 AXI outputs, whose budget counts from the mean of `scan_clk` over the partitions' registers too, and 10 registers of `u_port7`); s9h -5.5 ps func FF and -37.7 ps shift FF; s8 -0.9 ps and -32.5 ps (547 endpoints, the top's registers into the partitions, which sign-off's model does not carry) | full14; x1h; x1f; s9h; s8 |
| top detailed route, DRC, LVS | no violation | 0 violations after the router's stock iterations; DRC 0 markers; LVS clean | second floorplan; full9 and every ECO session of s9h; s9h sign-off; every ECO session of x1 this record names, and x1g sign-off (DRC, LVS, routing) (`runs/2026-12-27-eco-processes.rst`) |
| top static IR drop | 2% | 1.31% | second floorplan |
| slew | 320 ps | x1f and x1h: none over at any corner in either mode (met). s9h: 9 pins over at SS, 331 ps worst on one net of a lane in bank column 0 (miss); 873 pins on the second floorplan's repairs; x1 after the ECO session E1: 43 pins at SS, 471.9 ps worst behind a BUFx3 of synthesis on 41 fF of lane wire | x1f; x1h; s9h; s8; x1 E1 (`signoff run --only electrical`) |
| a buffer at every port | sign-off's `port_buffers` | 4,200 MAC ports flagged at the top, which meet only their partition's pin; each meets a buffer inside the partition (own `port_buffers` check passes; 'tool:' row, the same with sign-off 1.6d) | s6m; s8; x1 E1; x1g; x1f; x1h |
| `clk_core` insertion, flat | 600 ps | full14: 735.3 ps at SS at one register behind the buffer that `far_sinks` gave its clock pin, the other top registers up to about 640 ps, the partitions' pins 335.3 to 364.9 ps against 270.5 ps at the tree stage (miss); x1h 681.5 ps. s8: 617.5 ps (SS, miss; 631.9 ps before the ECO fed the latest leaves one level earlier); s9h 735.1 ps, its tree balanced about 95 ps late by the balance fault now fixed | full14, x1h, s8, flat timing; s9h |
| insertion of the divided clocks, flat | 700 ps | full14: `clk_mac` 637.4 to 669.2 ps, `clk_half` 558.4 ps (SS). s8: `clk_mac` 619.2 to 636.3 ps, `clk_half` 582.2 ps (SS) | full14; s8, flat timing |
| skew in a domain | 100 ps | full14: flat `clk_core` 199.6 ps at SS and 146.7 ps at FF (miss). s8: flat `clk_core` 96.8 ps at SS and 83.3 ps at FF without the nine divider registers, as the specification takes it (112.4 ps at SS before the ECO); `clk_mac` 19.5 ps, `clk_half` 6.2 ps; partition alone 209 ps in sign-off with its divider | full14; s8, flat timing; partition sign-off |
| skew between `clk_core` and a divided clock at crossings | 50 ps | full14, `make crossing-skew`: 38.9 ps (SS) and 31.0 ps (FF) in every partition, `clk_half` 33.8 ps at SS and 74.5 ps at FF (miss); flat timing's pairs also take the top's scan-out register against each partition's last `clk_mac` scan flop, 62.2 to 84.4 ps in `u_port4` to `u_port7` (miss). s8: `clk_mac` 38.9 ps (SS) and 31.0 ps (FF) in each partition; `clk_half` 40.3 ps and 38.7 ps (flat timing's pairs: 38.4 ps and 37.7 ps); s9h: partitions the same, `clk_half` 79.6 ps at SS (miss, late tree) | full14, `make crossing-skew` and flat timing; s8, `make crossing-skew` and flat timing; s9h |
| port registers from the mean arrival | 47 ps in sign-off | partition 36.2 ps; top 6.8 ps at SS after the ECO moved three registers (74.5 ps before, at `u_reset` and the two `clk_half` phase registers) | s8 (s6m before the ECO) |
| clock slew | 60 ps | partition 44.8 ps, top 43.1 ps (TT); x1h passes (the register at 145.5 ps on x1f buffered) | second floorplan; s8; x1h |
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
| `.ci/run` | the test command: installs what it needs and runs `make -j4 THREADS=4 PORT_VIEWS=views ci` |
| `make PORT_VIEWS=views ci` | signoff lock, design, bench, mutants and coverage at both levels, the partition through global placement with its constraint checks, the floorplan checks of the partition and of the top (on the placed partition's views) with their failing cases, and `signoff run --early` at both levels |
| `make report-mcr_port report-mcr_top` | both levels through detailed placement, with timing, overflow and cut reports |
| `make final-mcr_port scan-test-mcr_port` | the partition to GDS, netlist, SPEF, LEF and Liberty, and the scan shift simulation |
| `make cts-mcr_top global-mcr_top route-mcr_top final-mcr_top` | the top's chains, trees (the partition trunk routed first on M6 and M7) and hold repair, global route with repair on its parasitics, detailed route and GDS, on the routed partition's views |
| `make eco-mcr_top` | the top's ECO on its routed database, seven sessions, each a stage of its own: port registers moved to a leaf at the mean arrival, slew, setup (by sizing) and hold at SS; slew and setup again on that session's extraction with the long wires of the failing setup paths and the slow nets split and the far clock sinks buffered; hold at FF in `func` and in `shift`, each seeing setup through a derate of its late data delays; at SS the hold buffers on failing setup paths removed (`hold_buffers`), slew, setup, the long wires, slow nets and hold; hold at FF in `func` and in `shift` again; only the touched nets, and those of scan flops near a change, routed again, each route in an openroad process of its own, and the nets that the router's report names routed again while violations remain (up to three rounds); `clock_leaves` (late clock leaves fed one level earlier) runs only where a session names it |
| `make correlate-mcr_top BUILD=build/s6 RC_RUN=s6` | the top's wire capacitance per layer fitted on a routed top and its extraction, written to `flow/mcr_top/layer_rc.tcl` for the global route's repairs (run by hand, never in a build) |
| `make correlate-clock-mcr_top BUILD=...` | clock arrivals and clock-net wires of a routed top: the tree stage's placement estimate against the route's extraction, by group of sinks and by kind of net (run by hand, never in a build) |
| `make -j2 signoff` | both levels to GDS, `signoff run` on each, the own scripts with their failing cases, and the hand-off views |
| `make -j2 handoff` | GDS, LEF, Liberty (SS and FF, `func` and `shift`), netlists, SPEF and SDC of both levels, read back by `handoff-check` |
| `make crossing-skew`, `make mac-pins-check` | skew between `clk_core` and each divided clock at its crossings, per partition, and the south pin order compared with `doc/mac_pins.rst` |
| `make shift-reset-mcr_top`, `make buffer-fault-test` | every partition held in reset through a scan shift of the final netlist, and a bit flipped in a bank (R10) |
| `make final-picture-mcr_port final-picture-mcr_top` | the routed layout pictures in `runs/`, drawn from each GDS |
| `make signoff-own`, `make checks-broken` | the own sign-off scripts, and each of them failing on its case |
| `make model`, `make model-broken` | the Murphi models, and each broken rule caught |

Each OpenROAD session of the flow takes `THREADS` threads (12 in the Makefile, 4 in CI).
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
* Hand-off views (`make handoff`), the MAC pin order (`doc/mac_pins.rst`, compared in
  `make signoff`) and the integration notes (`doc/integration.rst`).
* Hold at the top in sign-off at every corner and in both modes, and the top's clocks
  check (port skew 6.8 ps, clock slew 43.1 ps): the ECO stage moves the port registers and
  the late clock leaves, and repairs hold at SS and FF in both modes (s8; on s9h, with its
  late tree, hold misses at 4 scan-port endpoints at FF, listed under Open). Flat
  `clk_core` skew without the divider registers is 96.8 ps at SS on s8 (limit 100 ps).
* Hold at the partitions' MAC inputs at the top: the partition's model now takes its MAC
  arcs from the partition's own paths, counted from the `mac_clk` pin, and the MAC ports
  keep their shift budgets against the forwarded scan clock at the pin. Sign-off's 2,096
  hold misses at SS in each mode are gone (s6m), and the model reads within 6 ps of flat
  timing at the inputs that were checked.

Open:

* Crossing skew between `clk_core` and each divided clock (limit 50 ps): met in s8 (38.9
  ps and 31.0 ps in every partition, 40.3 ps and 38.7 ps at `clk_half`). In full14 the
  per-partition report of `make crossing-skew` reads 38.9 ps and 31.0 ps in every partition
  and misses at `clk_half` at FF (33.8 ps at SS, 74.5 ps at FF), whose line balanced at SS
  came 55 ps early at FF; flat timing, which also pairs the top's scan-out register of each
  chain with the partition's last `clk_mac` scan flop, reads 62.2 to 84.4 ps at those pairs
  in `u_port4` to `u_port7`, which the far partitions' late trunk set apart. The tree stage now routes the trunk first and splits `clk_half` between the
  corners (`runs/2026-12-27-trunk-route.rst`); not yet routed.
* The top's setup and hold in the whole build full14: setup -68.5 ps at SS at 20 endpoints
  (eight hold buffers of the first session at FF on the path from the `clk_half` register
  `u_ctrl/u_axi/_485_` into group-table SRAM 0's write enable, and the register-block flops
  after it), hold -0.8 ps and -4.8 ps at FF from `scan_in[3]` into its port register. The
  make rule's chain now removes those buffers at SS and repairs hold at FF again, as x1's
  hand sessions did (below); not yet run by make. The ECO read that hold at +16.5 ps, since
  it chose the input budget's reference register before reading the extraction; it now
  reads the constraints after it and sees sign-off's -0.8 ps.
* The top's setup and hold after the hand ECO chain (x1h): setup -10.0 ps at SS at one
  endpoint (`u_ctrl/u_axi/_492_`, a `clk_half` register, into a group-table SRAM's write
  enable); hold -0.4 ps at FF in func (`scan_in[3]` into its port register, whose clock pin
  hangs 48.6 um from its leaf; the ECO's own extraction read +8.15 ps) and -5.3 ps in shift
  (7 endpoints from port column 7 into `u_port7`, one of which the hold repair took for
  +8.1 ps and left unchanged). x1f's -52.9 ps at 11 endpoints, through hold buffers that the
  sessions at FF had put there without seeing setup at SS, is gone with those buffers
  (`hold_buffers`); hold sessions at FF now see setup through a derate of the late data
  delays (`runs/2026-12-27-hold-guard.rst`), and repair hold to 15 ps. A session at FF in
  shift sees setup in shift only, not the func setup of the same data paths; on x1h its 50
  buffers cost no func endpoint.
* The top's ECO repairs nets that it has just made as if they had no wire, since they have
  no extracted parasitics until they are routed: on x1 the first session read +10.1 ps on its
  estimate and -76.1 ps after its route (E1). A second session on its extraction read +11.0
  ps and then -21.1 ps (E1b), and a third, which split slow nets, -18.3 ps (E1c), at the lane
  from bank column 0 to port column 7, 84.8 ps of it on one net's wire. Setup repair that
  buffers, swaps pins or clones stopped three times with RSZ-0074 on nets whose global route
  no longer matched their pins, so it now sizes only, and the new step `late_nets` splits the
  long wires of the failing setup paths, which took the lanes to setup met on x1 (H3) and split
  one lane net in full14's second session, after which that session read +10.3 ps
  (`runs/2026-12-27-eco-processes.rst`, `runs/2026-12-27-hold-guard.rst`).
* The long nets have a quarter of their length on M2 and M3 (x1). A first global route by
  layer resistance took x1's setup before the repairs from -427.2 ps to -131.1 ps, but the
  repairs' incremental route then stopped with GRT-0183 in all four runs; the stage keeps
  the stock choice (`global_route_options` in `flow/mcr_top/settings.tcl`).
* Slew: met on x1f and x1h, no pin over at any corner in either mode, after the ECO step
  `slow_nets` (a stronger driver or a buffer midway on nets whose routed wire is longer than
  `repair_design` sizes for) ran in two sessions (E1c, H3); E1's final stage had 43 pins over
  at SS. Clock slew: met on x1h (the one register at 145.5 ps on x1f now has a buffer of its
  own, `far_sinks`). Both are met in the whole build full14 too (sign-off's `electrical` fails only on the `port_buffers` 'tool:' row, and `clocks` passes).
* Clock slew at TT on s9h: 125.4 ps at the three port registers that the ECO's `port_skew`
  moved 130 um to a leaf at the late tree's mean. A register now moves only to a leaf at
  most 60 um away; on full11's tree none needed a move.
* `clk_core` reads 735.3 ps of flat insertion on full14 (one register behind the buffer that
  `far_sinks` gave its clock pin; the other top registers about 640 ps), 681.5 ps on x1h and
  617.5 ps on s8 (limit 600 ps), and 199.6 ps of flat skew on full14 (limit 100 ps). The
  trunk, balanced on its placement estimate (270.5 ps at the pins), routed with the other
  nets on M4 and M5 with detours and reached the pins at 335.3 to 364.9 ps. The tree stage
  now routes the trunk first on M6 and M7 (at the default width, since a wider rule wire
  left the whole route at about 380 shorts on M6 in full15), balances on its extraction
  (150.0 ps against 198.2 ps estimated on full14's tree) and on the register trees' growth
  once routed; the partitions then sit at 455.7 ps at the tree stage against 503.9 ps. The
  ECO's `far_sinks` now moves a far clock sink to a nearer leaf that arrives earlier where
  its inputs' setup slack allows, in place of the buffer on its leaf's net that made
  full14's 735.3 ps. Not yet routed or signed off.
* Flat hold at FF in shift: -37.7 ps at 532 endpoints on s9h (the top's column registers
  into the partitions). The partition's view now carries its shift arcs on `scan_clk`, so
  sign-off and the ECO see these paths (-28.0 ps at 476 endpoints on s9h's route before
  any repair for them); on f11h the ECO's shift session read -31.3 ps before its repair
  and +0.19 ps on its own estimate after it, and was lost before its route ended.
* Sign-off's `port_buffers` at the top counts the MAC ports, which meet a buffer inside the
  partitions; a 'tool:' row (tried again with sign-off 1.6d, on s6p, on s9h, on x1 after
  its ECO session E1 and on x1g, x1f and x1h), with
  `checks/port_buffers.tcl` standing in.
* A whole `make signoff` from a clean checkout has run to its end once, `full14` (above),
  but with the top open; `full9`, `full11` and `full12` had stopped in the top's ECO stage.
  full14 was made by several invocations of make over two working sessions, each going on
  from the stages that had ended (the top's third ECO session was run twice, once before and
  once after the far clock sinks moved to the second). Its stage times: partition about 55
  minutes; the top's placement and trees 20 minutes, global route 47 minutes, detailed route
  37 minutes, the ECO's sessions 18 to 43 minutes each, the final stage one minute, the
  top's sign-off 32 minutes, then the own scripts and the hand-off views. With the seven
  sessions now in the chain, a whole build is about eight hours, longer than a working
  session. A clean build of the tree stage with the trunk routed first (`full15`, `make -j2
  RECORD=--record signoff` on a clean clone of commit d9d1004, brought to the later ECO
  scripts before its ECO began) signed the partition off again (PASS) and read the same
  global-stage figures as x15d; its detailed route then held at about 380 shorts on M6
  against the trunk's wider rule wire, and it was started again from the tree stage with the
  trunk at the default rule, and once more from its global stage, whose `repair_design` now
  runs inside the incremental route (outside it, the stage sat in `repair_design` for over an
  hour; inside it, 28 minutes on the same database).