x1's ECO sessions after the first, each route in a process of its own
======================================================================

This record covers one working session on the machine of the previous one, whose cache
folder ``build/x1`` (the top of commit e701b05 on copies of ``full12``'s signed-off partition,
routed, and its ECO session E1) was still there. Every session below was started by hand,
each on the database and extraction of the one before, at eight to fourteen threads (named
where not eight), with the make
rule's command line (``MODE``, ``CORNER``, ``REPAIRS``, ``SPEF``) and the ECO script of the
commit named. No whole build ran.

Sign-off's timing on E1
-----------------------

``signoff run signoff/mcr_top.toml -D build=build/x1e1 --only slack,clocks`` on E1's final
stage (made by hand in the previous session): setup -76.1 ps at SS in func (16 of 13,877
endpoints), output setup -1.2 ps at ``scan_out[5]``, hold at SS -2.7 ps in func and -18.7 ps
in shift, at TT -21.6 ps and -50.0 ps (12 and 236 endpoints), at FF -45.2 ps and -65.5 ps
(269 and 350 endpoints). The hold at FF and TT is what the make rule's later sessions (hold
at FF in both modes) are for; E1 is the first session alone.

E1b: the first session's repairs again, on its extraction
---------------------------------------------------------

``REPAIRS="design setup hold"`` at SS in func on E1's database (commit 6db600f, the route in
the session's own process): slew repair found 37 violations and inserted 5 buffers; setup
repair took the estimate from -76.1 ps to +11.0 ps with 12 cells sized (4 up, 8 to another
threshold voltage), 5 pin swaps and 2 clones; 1 hold buffer. 11 new or resized cells, 307
nets routed again; the router's iterations read 1,409, 141, 84, 6, 6 and 0 violations (35
minutes in all). On its extraction: setup -21.1 ps (TNS -22.2 ps, 2 endpoints), hold
+12.4 ps, 43 slew pins. Its worst path is the lane from ``bank_column[0]``'s
``_1366_`` to ``port_column[7].u_column/_691_``, 84.8 ps of it on one net's wire behind
``wire28085`` (a BUFx16f driving 45.8 fF, 253.9 ps of slew at its load).

E1c: three stops of the repairs (RSZ-0074)
------------------------------------------

The third session at SS in func, on E1b's extraction, stopped three times in the repairs,
each time with RSZ-0074 ("Failed to build tree from global routes ... found route to 1 pins,
expected 2"), which the resizer raises when a net's global route does not reach all of its
pins:

1. ``REPAIRS="design setup slow_nets hold"`` (commit 6db600f): setup repair took its three
   endpoints from -21.1 ps to +0.1 ps with three pin swaps; the second slew repair after it
   stopped at ``u_ctrl/u_waiting/_0843_``.
2. Setup repair without pin swaps: it stopped itself, at
   ``bank_column[0].u_lane/net31207``, the net behind ``rebuffer31208``, a buffer that E1b's
   setup repair had inserted.
3. Setup repair by sizing alone (no pin swap, clone or buffer): three cells sized, the worst
   slack unchanged at -21.1 ps, and the second slew repair stopped at ``_0843_`` again.

The resizer builds a net's tree from its global route when it buffers or repairs slew. Of
the three nets, the one whose history is known, ``net31207``, was made by E1b's setup repair
and routed by that session's incremental global route; why ``_0843_``'s route misses a pin
was not found. The ECO's setup repair now sizes only and makes no net (commit 3abb717), and
the second slew repair, where two of the stops were and whose reason was the buffers that
setup repair once put on a lane, is gone.

Setup on long wires: late_nets
------------------------------

Sizing alone does not mend E1b's worst path, whose time is in the wire. The new ECO step
``late_nets`` (``flow/mcr_top/slow_nets.tcl``) reads the failing setup paths (one for each of the
20 worst endpoints) with their input pins, and puts a BUFx16f (SLVT) midway between a driver and
each of its loads on those paths whose wire delay exceeds 40 ps; the buffer drives those
loads alone. Its first three trials were stopped or did nothing, each for a fault of the
step, since fixed: the report without input pins gave each output the wire and cell delay
together (15 nets chosen, stopped before the route); output pins, whose lines carry the same
three figures, were then taken as loads (stopped); and the load pins, passed to
``insert_buffer`` as one pattern, were not found, which it only warns of (RSZ-3015). The step
now fails where a load is not found or keeps its net. A dry run on E1c's extraction then
chose three nets (84.8, 54.0 and 88.6 ps of wire on the lanes of ``bank_column[0]``) and
inserted their buffers.

The session that ran, ``REPAIRS="late_nets slow_nets hold"`` (E1c), did so with the third of
those faults: ``late_nets`` inserted nothing. ``slow_nets`` took 24 nets: 10 drivers sized up
(among them the BUFx3 of synthesis behind ``bank_column[7]``'s 41 fF net, now BUFx12f) and 14
nets split by a BUFx12f midway; no hold violation. 24 new or resized cells, 528 nets routed
again (those of 220 scan flops among them), routed in a process of its own (below): 3,017,
206, 146, 29, 1, 1 and 0 violations, no antenna violation, 41 minutes. On its extraction:
setup -18.3 ps (TNS -19.1 ps; E1b's lane, whose net was not split), hold +12.6 ps, 12 slew
pins (worst 393.8 ps at ``bank_column[7].u_bank_column/_0984_/A1``, 471.3 ps before, its
driver now BUFx12f and its wire unchanged).

Each detailed route in a process of its own
-------------------------------------------

Every ECO session whose route was run a second time in its own process had stayed at
several hundred violations to the router's last iteration: s8's trial 1 (1,270), full11's
first session (410) and x1's E2 (368, its last 59 iterations each taking no time), each after
the router had stopped once at a pin without an access point (DRT-1231) and the stage had
removed that cell's wires and called ``detailed_route`` again. Every session routed once
ended clean. In OpenROAD's source (``TritonRoute::initDesign``), a second call in one process
updates the router's own copy of the design from the first call rather than reading the
database again, and full11's 410 violations cleared when its nets were routed again in a
new process (run record: shift view); that the copy keeps the stopped route's state is the
reading that fits, not a finding. E2's 368 were blamed on ``slow_nets``; E1c, which ran
``slow_nets`` on 24 nets, routed clean.

The ECO session (``flow/mcr_top/eco.tcl``) now makes its changes, writes the edited database
and runs each route in a new openroad process (``flow/mcr_top/eco_route.tcl``), from the
edited database with the wires of the listed nets removed. After a stop at a pin, the route
runs again from the same database with that pin's cell's nets added to the list; after a
route that leaves violations, the nets that the report names are listed and routed again
from the routed database, up to three rounds; a last process checks antennas, writes the
session's database and extracts its parasitics. Every net without wires must have a
global route in the database, or the route step fails.

A script that openroad runs may not ``return`` (E1c's end step stopped there after writing
its database and extraction; both were taken by hand, and the scripts now branch). The
sessions H1 and H2 then ended with an error in the session's process after its last step
had written the database and extraction: ``invalid command name "n""`` and ``bad argument
"a": must be cancel, idle, info, or an integer``, each reported at the line that closes the
route's branch. A copy of that branch with the real ``exec`` of a child openroad, run on
E1c's database with its global route, ended without error. The cause is not found; the
stage now prints the trace of an error in its last command, and the hand chain took each
database when the session's log held the end step's report. In the make rule such an error
stops the stage.

The route after a stop at a pin ran twice: H2's first route stopped in its second iteration
at ``u_ctrl/u_queue_credit/_1053_/B`` and H3's at ``bank_column[2].u_bank_column/_1322_/D``;
each route then ran again in a new process from the edited database with that cell's nets
removed (H2: 6,438, 538, 345, 17, 8, 8 and 0 violations).

Hold at FF: H1 and H2
---------------------

The make rule's hold sessions, on E1c's database, at fourteen threads for H2 and eight for
H1 (commit 3abb717 with the branch fix):

* H1, func at FF: hold -45.7 ps (TNS -3,478.1 ps, 345 endpoints) before; 710 new or resized
  cells (244 hold buffers by the repair's count), 2,737 nets routed again; 7,007, 464, 244,
  9, 3, 3 and 0 violations; after, on its extraction at FF: hold -2.5 ps at 1 endpoint.
* H2, shift at FF: hold -33.7 ps (TNS -5,503.8 ps, 366 endpoints) before; 991 new or resized
  cells (17 by the repair's count), 2,076 nets routed again, the route run twice (above);
  after: hold -5.1 ps (TNS -17.7 ps).

Sign-off on H2's database (x1g)
-------------------------------

H2's database was taken through ``flow/final.tcl`` and the final stage's GDS commands by hand
into the cache folder ``build/x1g`` (the partition's views and its sign-off report from
``full12``) and judged by ``signoff run signoff/mcr_top.toml -D build=build/x1g -j 4``
(sign-off 1.6d), while H3 ran; it took 104 minutes at four cores. Verdict: SIGNOFF FAIL,
25 checks passing, failed: levels and record, open: slack, clocks and electrical. Excerpt::

    PASS  lock, design, size, structure, equiv, crossings, coverage, grid, bench, lvs,
          placement, parasitics, corners, macros, power, ir, gatesim (24 of 24), routing,
          exceptions, constrained, sdc, mutants, drc (3 of 3 items, 5,625 s)
    PASS  rtl (6 of 6, compared with scan_en = 0), goals
    FAIL  levels: build/x1g/signoff/mcr_port/report.json says PASS, but changed since: rtl/mcr_top.sv
    FAIL  record: cell_area_um2 6188.2, recorded as 6048.4; wire_length_um 8.846e+05, recorded as 8.6542e+05
    OPEN  clocks       11 of 13 items passed
    fail slew/func/TT (clocks): 145.97 ps (at most 60), bank_column[4].u_bank_column/_1378_/CLK; 1 of 4913 pins
    OPEN  slack        33 of 36 items passed
    OPEN  electrical   6 of 13 items passed
    fail setup/func/SS: -0.053358 ns, u_ctrl/u_axi/_491_/QN to
         u_ctrl/u_group_table/macro[0].u_ram/u_macro/we_in; 13 of 13877 endpoints miss
    fail hold/func/FF: -0.000221 ns, scan_in[3] to u_scan_ports/_35_/SI; 2 endpoints
    fail hold/shift/FF: -0.005145 ns, port_column[7].u_column/_694_/QN to
         u_port7/rd_data[60]; 12 endpoints
    fail slew/func/SS: 12 pins over; worst bank_column[7].u_bank_column/_0984_/A1 0.3933 ns
    fail port_buffers: 4200 ports meet logic with no buffer or pad between (the 'tool:' row)

The two failures follow from the hand build and not from the layout: the partition's
sign-off report is full12's, made before the top's RTL change that registers both scan ports
(commit e701b05), which a whole build signs off again first; and ``record`` compares the run
with ``runs/signoff.csv``, whose top figures are from an earlier build (this run was not
recorded).

The new worst setup path runs from a ``clk_half`` register of the register block to the
write enable of a group-table SRAM through eight hold buffers, six of them put there by H1
and H2 at FF. A hold session loads the fast corner alone, so its repair cannot see the
setup slack at SS that its buffers take (its ``-setup_margin`` is judged at FF); the
SRAMs' views are typical only, so their 50 ps of hold holds at FF as at SS while the logic
before them is slower at SS than at FF.

H3: long wires, slow nets and hold at SS
----------------------------------------

``REPAIRS="late_nets slow_nets hold"`` in func at SS on H2's database (ten threads), the make
rule's sixth session: before, setup -53.4 ps (TNS -173.4 ps), hold +35.2 ps. ``late_nets``
split the three lane nets of the dry run (84.8, 54.1 and 88.6 ps of wire), ``slow_nets`` split
five nets; no hold violation. 8 new cells, 157 nets routed again; the route stopped once at
a pin (above) and then routed clean. After, on its extraction: setup -52.9 ps (TNS -148.4 ps),
hold +35.2 ps. The session's process ended without error. The make rule's last session
(hold in shift at SS) was left out for time.

Sign-off on H3's database (x1f)
-------------------------------

H3's database through the final stage by hand into ``build/x1f``, judged by
``signoff run signoff/mcr_top.toml -D build=build/x1f -j 6 --only slack,electrical,clocks,routing``.
Excerpt::

    OPEN  slack        33 of 36 items passed
    FAIL  electrical   12 of 14 items passed
    PASS  routing      6 of 6 items passed
    fail pending/slew/*: nothing fails under the pending row mcr_top:electrical:slew/*: remove the row
    fail port_buffers: 4200 ports meet logic with no buffer or pad between (the 'tool:' row)
    fail setup/func/SS: -0.052877 ns, u_ctrl/u_axi/_491_/QN to
         u_ctrl/u_group_table/macro[0].u_ram/u_macro/we_in; 11 of 13877 endpoints miss
    fail hold/func/FF: -0.000374 ns, scan_in[3] to u_scan_ports/_35_/SI; 2 endpoints
    fail hold/shift/FF: -0.005158 ns, port_column[7].u_column/_694_/QN to u_port7/rd_data[60]; 12 endpoints

Slew passes at every corner in both modes: the slew row of the pending list is removed. The
setup misses are the 11 paths from the register interface's ``clk_half`` registers
``u_ctrl/u_axi/_491_`` (into the group-table SRAMs' write enables, -52.9 ps) and ``_485_``
(into register-block flops, -14.0 ps), each through hold buffers of the FF sessions; the
lanes meet setup. The README's layout picture is now this database's GDS, drawn by
``flow/gds_picture.py``.

The clock pin over the clock slew limit (146.4 ps on E1's final stage, 146.0 ps on x1g, 145.5
ps on x1f, at TT) belongs to ``bank_column[4].u_bank_column/_1378_``, which the tree builder
hung on ``clkbuf_leaf_324_core_clock_root`` (a BUFx8) 59 um away, on a leaf net whose
farthest other sink lies 29 um to the other side. The same register was x1's worst hold
endpoint at SS before any ECO (-51.1 ps). No ECO step moves a register that is not a port
register to a nearer leaf.

What is open
------------

* Setup at SS after the hold sessions at FF: the two ``clk_half`` registers' paths into the
  group-table SRAMs and register-block flops (-52.9 ps). Not tried: the hold sessions with
  the slow corner loaded beside the fast one (which the closing notes warn mixes the divided
  clocks' latencies), or a setup session after them that may trade hold buffers.
* Hold at FF: -0.4 ps in func at 2 endpoints and -5.2 ps in shift at 12, left by H1 and H2
  after their routes (each repaired to its 8 ps margin on its estimate).
* Clock slew at one register (above).
* The make rule's seven-session ECO has not run as a chain; the hand chain differed from it:
  E1 and E1b ran with the setup repair's full moves (pin swaps, clones, buffers) and their
  routes in the session's own process, E1c's ``late_nets`` inserted nothing, and the last
  session (hold in shift at SS) was left out. The own scripts (flat timing, four-state, scan shift) did not run on x1g or x1f.
* The unexplained error at the end of H1's and H2's session process.
