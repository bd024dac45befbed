Hold at FF with a setup guard, and x1's sessions H4 to H6
=========================================================

This record covers one working session on the machine of the previous one, whose cache
folder ``build/x1`` (the top of commit e701b05 on the signed-off partition, routed, with the
hand ECO sessions of the run record "ECO processes") was still there. The sessions below
were started by hand with the make rule's command line (``MODE``, ``CORNER``, ``REPAIRS``,
``SPEF``), each on the database and extraction of the one before, at six threads, with the
ECO scripts of commit 7b4750b run from a copy of the working tree that nothing edited while
they ran. Beside them, the clean clone ``full14`` (commit 10dcc74, then the commits named at the end
for the top's ECO) was built by make; its state is at the end.

What x1f left
-------------

Sign-off on x1f (H3's database) read setup -52.9 ps at SS at 11 endpoints, all from two
``clk_half`` registers of the register interface: ``u_ctrl/u_axi/_491_`` into the write
enables of the group-table SRAMs and ``_485_`` into register-block flops. On the worst path
ten hold buffers (``hold*``) stood between the register and the SRAM, three of them right
behind ``_491_/QN`` on every path from it; at FF the shortest hold path from ``_491_`` read
+21.8 ps. The sessions at FF (H1, H2), with the fast corner alone loaded, could not see the
setup at SS that their buffers took.

Two corners in one session: no
------------------------------

The first idea was a hold session with the slow corner loaded beside the fast one, so that
the hold repair sees setup at SS. On x1's H3 database with both corners and each corner's
extraction (``read_spef -corner``), ``clk_half`` at FF read the same latency as with the
fast corner alone (244.2 ps at ``_491_/CLK``), but at SS it took the fast corner's delays up
to its divider (208.1 ps at the divider's mux, where SS alone gives 481.3 ps): hold at SS
then read -263.2 ps and -1,040 ns in all, where SS alone reads +35.2 ps, and setup at SS
-141.1 ps. This is the divided-clock trap that 'signoff help closing' names, seen here the
other way round (the slow corner takes the fast latency). The ECO therefore keeps one
corner a session.

The setup guard
---------------

A hold repair at the fast corner now sees setup with the late data delays and the setup
checks scaled (``set_timing_derate -late -data -cell_delay`` and ``-net_delay``, and
``-late -cell_check``), in place of the constraints' 1.05 of on-chip variation; the SRAMs
keep their own derate and the clocks are not scaled. On x1f's final database, over the
endpoints within 100 ps of failing setup at SS (213 to 221 of them), setup at FF so derated
read, against SS (derated FF minus SS):

=======  =========  =========  ==========  ============
factor   endpoints  median     worst low   worst high
=======  =========  =========  ==========  ============
1.0      216        +320.5 ps  +174.3 ps   +367.8 ps
1.8      221        -38.5 ps   -150.1 ps   +15.2 ps
2.0      213        -135.3 ps  -268.3 ps   -82.8 ps
2.2      208        -232.3 ps  -386.5 ps   -180.8 ps
=======  =========  =========  ==========  ============

The factor is 1.85 (``hold_setup_derate`` in ``flow/mcr_top/eco_settings.tcl``): it errs to
the safe side on most endpoints, and by a few ps at most the other way, which the hold
repair's setup margin of 10 ps covers. The spread (the SRAMs' typical-only views, wires
against cells) makes the guard pessimistic by up to about 150 ps on some paths, where the
hold repair then buffers less than it could.

A cause found: the ECO's unexplained Tcl errors
-----------------------------------------------

The previous record left two ECO sessions (H1, H2) that ended with 'invalid command name
"n"' and 'bad argument "a": must be cancel, idle, info, or an integer' after their last step.
The second message is what Tcl's ``after`` says of the word "a", and the comment that was
added to ``flow/mcr_top/eco.tcl`` at that line while H2 ran reads '... stopped here with
'invalid command name "n""' after a clean end': openroad, it follows, reads its script as it
runs and went on in the edited file. This is inferred from the two texts and was not tried
again on purpose. Both sessions ran from the working tree in which the scripts were being
edited; hand sessions now run from a copy of the tree that nothing edits, and no ECO session
this record names ended with such an error.

H4: the hold buffers on the failing setup paths removed
-------------------------------------------------------

``REPAIRS="hold_buffers far_sinks"`` at SS in func on H3: the new step ``hold_buffers``
removed the 11 hold buffers that stood on the failing setup paths (three behind
``_491_``, five in the group table, one at each of two SRAMs' inputs, two behind ``_485_``),
each by moving its loads onto its input net (the resizer's ``remove_buffers`` stopped with
GRT-0703 when it merged the two nets' routes). ``far_sinks`` found the one register clock pin
over 80 ps of slew (``bank_column[4].u_bank_column/_1378_``, 156.6 ps at SS) but no leaf
within 40 um that arrives within 10 ps of its leaf's other registers (587.1 ps; the leaves
near it arrive at 507 to 547 ps), and moved nothing; the step now gives such a pin a buffer
of its own. 7 nets routed again; the router went from 55 violations to none. On its
extraction: setup -12.2 ps at SS (one endpoint), hold +35.2 ps at SS; 44 minutes.

H5: hold at FF in func with the guard, and the far clock sink
-------------------------------------------------------------

``REPAIRS="far_sinks hold"`` at FF in func on H4: hold read -15.9 ps at 10 endpoints before
the repair (the removed buffers' paths). ``far_sinks`` read ``_1378_/CLK`` at 140.7 ps at FF
and put a BUFx4 (LVT) beside it on its leaf's net. With the guard, setup at FF read -159.4 ps
derated; the hold repair inserted 15 buffers (estimate +8.2 ps). 247 nets routed again; the
router went from 713 violations to none in six iterations. On its extraction: hold +8.15 ps
at FF, setup +208.3 ps at FF; 38 minutes.

H6: hold at FF in shift with the guard
--------------------------------------

``REPAIRS="hold"`` at FF in shift on H5: hold -5.15 ps (TNS -17.7 ps) before; 50 hold
buffers for 61 endpoints under the 8 ps margin (estimate +8.1 ps). The guard sees setup in
shift, on the scan clock, whose slack is large; it does not see setup in func on the same
data paths. On x1h its 50 buffers cost no func endpoint.

On its extraction: hold -5.30 ps at FF in shift at one endpoint, ``u_port7/rd_data[60]``,
whose path from ``port_column[7].u_column/_694_`` is the same cell for cell in H5 and H6:
the repair's last line read +8.1 ps over all endpoints, yet it put no buffer on that path.
Of the cells that H6 added, most stand on the Q nets of port column registers, between
the register and the hold buffers of the earlier sessions, on the read-data paths into the
partitions. 35 minutes.

x1h: sign-off of H6's database
------------------------------

H6's database through ``flow/final.tcl`` and the GDS merge by hand, then
``signoff run signoff/mcr_top.toml -D build=build/x1h -j 3`` (sign-off 1.6d). The build folder
takes the partition from the clean clone ``full14``, whose partition database and netlist
are the same files as full12's, on which x1 was built, and that partition's sign-off report
(SIGNOFF PASS, 26 checks, the same figures as before). The run was made from the copy of the
tree that the sessions ran from, outside the project's folder, so its lock check found no
limits to compare and reads not applicable; ``runs/2026-12-27-x1h-signoff.txt`` is an excerpt
of its log.

* slack: OPEN. Setup -10.0 ps at SS in func at one endpoint, ``u_ctrl/u_axi/_492_`` (the
  other ``clk_half`` register of the pair) into ``macro[1]``'s write enable, through three hold
  buffers of the earlier sessions behind the register and two in the group table: the path
  read -12.2 ps after H4, whose ``hold_buffers`` had taken only the paths that failed before
  it. Hold -0.4 ps at FF in func (``scan_in[3]`` into ``u_scan_ports/_35_``, whose clock pin
  hangs 48.6 um from its leaf; the ECO's own extraction read +8.15 ps there) and -5.3 ps at FF
  in shift (7 endpoints, ``u_port7/rd_data[60]`` the worst). On these two the ECO now repairs
  hold to 15 ps at FF (8 ps at SS).
* clocks: every timing item passes, the clock slew at ``_1378_`` among them (its buffer);
  the check failed only on the pending row for that slew, which it asked to remove, and
  which is removed.
* electrical: slew and capacitance pass at every corner; ``port_buffers`` stays on its
  'tool:' row (the same 4,200 MAC ports).
* DRC, LVS, routing, IR, power, gate-level (24 of 24), equivalence, crossings, structure,
  placement, macros, grid, corners, parasitics, SDC, constrained, exceptions, bench,
  coverage and mutants pass.
* levels: passes (the partition's report of full14); record: fails on the figures of an
  earlier build in ``runs/signoff.csv`` (cell area 6,195.3 um2 against 6,048.4, setup and
  wire length), as a hand build must.

Verdict: SIGNOFF FAIL, 25 checks passing; failed clocks (the pending row) and record; open
slack and electrical (``port_buffers``, 'tool:'). Flat timing on x1h read 681.5 ps of
``clk_core`` insertion (limit 600 ps). The picture in ``runs/mcr_top-final.png``
is drawn from x1h's GDS.

The chain as make stages, and full14
------------------------------------

The make rule's ECO chain is now five sessions (commit 7b4750b): func at SS with the port
registers, slew, setup and hold; func at SS with slew, setup, the long wires, the slow nets
and hold; func at FF with the far clock sinks and hold under the guard; shift at FF with
hold under the guard; func at SS with the long wires, the slow nets and hold. Each is a make
stage of its own (commit 3f5ff5f), whose mode, corner and repairs count as inputs, so that a
build stopped in the chain goes on from the last session that ended; the first try of that
rule stopped at once on a shell syntax error in the stage's hash (``$((`` read as
arithmetic), fixed in commit d776375. Hold at FF is repaired to 15 ps (commit 7f1e0a2) for
the two misses that x1h shows.

``full14``: ``make -j2 RECORD=--record signoff`` on a clean clone of commit 10dcc74, stopped by
hand after the top's global route and again after its route to take the commits above, and
started again on d776375; every stage before the ECO kept its hash. Partition: SIGNOFF PASS,
26 checks, the same figures as full12 (setup +18.6 ps, hold +5.7 ps), its final database
the same file as full12's. Top: global route 2,805 s, detailed route clean; the ECO's first
session read setup -33.41 ps and hold at SS -51.14 ps before (x1's figures) and -28.66 ps
(TNS -224.3 ps) and -3.33 ps on its extraction (1,497 s); the second session (one stop at a
pin, routed again; ``late_nets`` split one lane net) +10.33 ps and +12.86 ps (2,541 s). The
third (hold at FF in func with ``far_sinks``, 1,301 s) found hold -46.15 ps at 504
endpoints, buffered ``_1378_``'s clock pin (141.1 ps of slew at FF), and inserted 1,194
hold buffers under the guard (derated setup -159.1 ps), leaving every endpoint at +15.0 ps
on its own estimate; the router cleared 11,310 violations in seven iterations. On its
extraction, hold at FF read -36.82 ps (TNS -66.9 ps)
at two endpoints only, ``_1378_``'s scan and data inputs (-36.8 ps and -30.1 ps), while the
next endpoint read +1.9 ps: the clock reached ``_1378_`` at 452.9 ps at FF through 45.3 ps of
wire before its new buffer (136.4 ps of slew at the buffer's input) and 29.9 ps in it, which
the repair, with no extracted wire on the changed clock net, had not seen. The fourth session
was started and stopped: the chain now buffers far clock sinks in the second session, at SS,
so that the hold repair at FF sees that clock routed (commit 62ec6d6), and make started again
at the second session. That session, now with ``far_sinks`` (``_1378_`` at 157.4 ps of slew at
SS, buffered), read setup +11.71 ps and hold at SS -12.63 ps (TNS -22.6 ps) on its extraction
(2,583 s, one stop at a pin): the buffer's routed clock is later than the session's repair
took it at SS too, and the chain's last session repairs hold at SS. The build was in its
third session when this record was written; its finished stages stay in its cache folder,
from which make goes on.

CI
--

``.ci/run`` with an empty HOME on a clean clone passed on commit d776375. On commit 16b2b8e
it failed in synthesis: the top's Yosys read ``build/kit/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib``
("Syntax error in liberty file on line 1") while the partition's synthesis, run beside it by
``make -j4``, was writing that file, since both unzip the kit's Liberty into the one folder.
The top's synthesis now waits for the partition's (commit 07e2997); no stage's inputs
changed.
