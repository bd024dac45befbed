Clock leaves, fast-corner hold and the ECO's routing on the routed top
======================================================================

This record covers one working session on the second floorplan. Its build is a cache
folder, linked by hand and not committed:

* ``s8``: the second floorplan's routed top (``build/s6``, route stage, and its
  extraction) with the partition of ``s7`` (views with the MAC arcs from the paths). The
  top's ECO stage was run by hand, session by session, with the command lines of the make
  rule in ``flow/top_backend.mk``, then ``flow/final.tcl`` and the rule's KLayout merge,
  then ``signoff run`` on both levels with ``--record`` and the project's own scripts,
  each make target with ``-o`` on the stage files so that no stage ran again. The
  partition's layout is that of the second floorplan; its sign-off was run again in this
  folder.

Partition sign-off
------------------

::

    SIGNOFF PASS mcr_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup +18.6 ps (SS), hold +5.7 ps (FF), 11.12 mW; the same figures as the recorded run of
the second floorplan.

``port_buffers`` with sign-off 1.6d
-----------------------------------

The electrical check was run again on s6p with the machine's sign-off, now version 1.6d
(``signoff run signoff/mcr_top.toml --only electrical``). It flags the same 4,200 MAC
ports, which meet only their partition's pin. The 'tool:' row stays, with
``checks/port_buffers.tcl`` standing in.

Clock arrival on the routed top
-------------------------------

A dump of the late ``clk_core`` arrival at every top-level clock pin of s6p at SS (the
partitions by their models, the top on its extraction) placed the top's registers and
latches between 520 ps and 631 ps. The latest were:

* the seven lockup latches ``scan_lockup_*`` on ``clkbuf_leaf_92`` by the north pins,
  630.9 ps;
* the free list's registers on ``clkbuf_leaf_86`` to ``clkbuf_leaf_95``, about 608 ps;
* the group-table macro ``macro[2]`` on ``clk_memory_leaf_18``, 612.8 ps, whose leaf is
  fed over a long wire (the fast-corner hold miss at its address and enable pins).

The partitions' clock pins arrive at 340 ps to 356 ps, and their registers 223 ps to
241 ps behind the pin (the partition's clock report), so at most 598 ps. Flat timing had
read 631.9 ps of insertion, the lockup latches.

The ECO stage now has a ``clock_leaves`` repair: every leaf of the register tree and of
the SRAMs whose latest sink arrives over 590 ps at SS (the specification's 600 ps less
10 ps) is fed from its parent's input, one buffer earlier. On s6p it moved 14 leaves
(the lockup latches' leaf, ten of the free list's and register block's, three SRAM
leaves).

ECO trials with slew and setup repair
-------------------------------------

The router's stop at a pin without an access point (DRT-1231) was met again, and the
stage now takes the pin from the log (``utl::teeStringBegin``; the error itself carries
only its number), removes the wires of that pin's cell and routes again:

* Trial s8e, ``REPAIRS="port_skew design setup hold"``: 583 new or resized cells and 301
  swapped to another threshold voltage, 1,497 nets routed again. The router stopped after
  its third pass at ``port_column[3].u_column/_602_/SI``, as in the earlier trials; the
  stage removed that cell's four nets and started again. Stopped by hand during the
  second route for the trial below.
* Trial s8 1, ``REPAIRS="port_skew clock_leaves design setup hold"``: 593 new or resized
  cells, 334 swapped, 1,608 nets routed again. Repair read +3.5 ps of setup on the old
  extraction (one endpoint, ``scan_out[0]``, left). The route stopped in its third pass
  at ``u_ctrl/u_queue_credit/_1306_/SE``, then, with that cell's nets removed, at
  ``port_column[3].u_column/_602_/SI``; with both removed it passed, and its passes read
  19,200, 2,098, 1,692, 1,296, 1,277 and then 1,270 violations to the 64th pass (416
  shorts, 317 end-of-line keep-out, 277 metal spacing, 188 cut spacing; spread along the
  column band and the centre, new nets against kept ones and kept ones against each
  other). The stage failed on them, as it should. Each route took about 25 minutes.

Both failing pins belong to unchanged scan flops (SDFHx1) 0.8 um and 1.5 um from a
changed cell, and both had an access point after ``pin_access`` in a dry run of the
stage. The stage now routes again the nets of every scan flop within 3 um of a change
ahead of the route (``flop_reroute_radius_um``); on the trial's changes that was 7,375
nets of 2,747 flops, which was not routed. Slew and setup repair are left out of the
chain: with them, three trials on this floorplan (537 violations with every net routed
again, and now 1,270 with the changed nets) did not route clean.

The chain: port registers, clock leaves and hold at both corners
----------------------------------------------------------------

The make rule's five sessions, each on the extraction of the one before:

.. list-table::
   :header-rows: 1

   * - session
     - changes
     - nets routed again
     - route passes
     - after the session (its own timing)
   * - func, SS: ``port_skew clock_leaves hold``
     - 3 port registers moved, 14 leaves fed one level earlier, 1 hold buffer
     - 32 (14 scan flops near a change)
     - 262, 88, 87, 0
     - setup -118.2 ps, hold at SS -10.9 ps (3 scan inputs, on the new clock wires)
   * - func, FF: ``hold``
     - 125 hold buffers (101 endpoints, worst -29.7 ps)
     - 2,451 (1,160 scan flops)
     - 4,877, 359, 230, 1, 0
     - hold at FF +7.8 ps
   * - shift, FF: ``hold``
     - 2 hold buffers
     - 80 (33 scan flops)
     - 201, 3, 0
     -
   * - func, SS: ``hold``
     - none (hold +19.1 ps)
     - none; the routes are kept
     -
     - setup -118.1 ps
   * - shift, SS: ``hold``
     - none (hold +26.7 ps)
     - none
     -
     -

No route stopped at a pin without an access point. The fast-corner hold buffers also
mended the three scan inputs that the first session's new clock wires had left at -10.9
ps at SS, so the last two sessions changed nothing.

Sign-off of s8
--------------

::

    SIGNOFF PASS mcr_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN mcr_top (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - s6p
     - s8
   * - setup, func SS
     - -118.2 ps, 277 endpoints
     - -118.1 ps, 286 endpoints (7.2 ns in all)
   * - output setup, ``scan_out[7]``
     - -68.0 ps
     - -64.9 ps (7 endpoints)
   * - hold, func SS / TT / FF
     - passes / -9.9 ps / -42.9 ps
     - +19.1 ps / +21.1 ps / +7.8 ps
   * - hold, shift SS / TT / FF
     - passes / -9.9 ps / -42.9 ps
     - +19.5 ps / +21.1 ps / +8.1 ps
   * - clocks
     - passes
     - passes (port skew 6.8 ps at SS, clock slew 43.1 ps at TT)
   * - slew at SS
     - 878 pins
     - 873 pins, 610 ps worst
   * - ``port_buffers``
     - 4,200 MAC ports ('tool:' row)
     - the same

DRC, LVS, routing, IR drop, power (224.4 mW), gate-level simulation (24 of 24) and the
rest pass.

Late clock leaves after the ECO
-------------------------------

The same dump on the first two sessions' database: the lockup latches' leaf now arrives
at 594 ps, but the free list's and bank pair 2's leaves under ``clkbuf_6_16_0`` and
``clkbuf_6_21_0`` read 597 ps to 617 ps. Their grandparents now drive the leaves that were
moved onto them, and every other branch below them arrives later: ``clkbuf_6_16_0`` by
37.7 ps, ``clkbuf_6_17_0`` by 35.7 ps, ``clkbuf_6_18_0`` and ``clkbuf_6_19_0`` by 28.4 ps.
A leaf moved one level up is thus no fix where several share a grandparent; moving the
late level-6 buffer itself, or the leaf to a nearer early branch of its own level, would
add one load where this added up to six.

``runs/mcr_top-final.png`` is now drawn from s8's GDS (``flow/gds_picture.py``, 800 px).

Own scripts on s8
-----------------

Run as the make targets of ``signoff-scripts`` one by one, with ``OWN_THREADS=2``:

* ``signoff-own``: FAIL in ``flat_timing`` alone. Four-state runs, layout targets, size
  and ``port_buffers`` (4,200 MAC ports, each on a buffer inside its partition) pass.
  Flat timing::

      func slow: setup WNS -118.1 ps, TNS -8095.3 ps, 300 endpoints failing
      func slow: hold WNS 19.1 ps, TNS 0.0 ps, 0 endpoints failing
      func slow: clk_core 33666 registers, insertion 617.5 ps, skew 96.8 ps
      func fast: hold WNS -0.9 ps, TNS -2.4 ps, 4 endpoints failing
      func fast: clk_core 33666 registers, insertion 388.1 ps, skew 83.3 ps
      shift slow: hold WNS 15.2 ps, TNS 0.0 ps, 0 endpoints failing
      shift fast: hold WNS -32.5 ps, TNS -9334.8 ps, 547 endpoints failing
      flat_timing: FAIL, 4 failures (extracted parasitics)

  On s8 it also read ``clk_mac`` insertion 619.2 to 636.3 ps and ``clk_half`` 582.2 ps at
  SS, domain skew 19.5 ps in ``clk_mac`` and 6.2 ps in ``clk_half``, and 38.4 ps (SS) and
  37.7 ps (FF) at its ``clk_half`` crossing pairs. On s6m it read insertion 631.9 ps, skew
  112.4 ps (SS), hold -43.0 ps at FF in func (96 endpoints) and in shift (601). Domain skew
  now passes; insertion, setup and fast-corner hold do not.
* ``checks-broken``: every check fails on its case.
* Scan shift: the partition's chain and the top's 8 chains (4,743 or 4,744 flops) pass,
  and both fail on their cases.
* ``crossing-skew``: PASS; its broken case fails::

      row      clocks                      SS ps    FF ps  limit ps  pair
      u_port0  clk_core u_port0_clk_mac     38.9     31.0        50  u_port0/u_rx_mac/_735_ to u_port0/u_rx_gearbox/_2697_ (SS)
      u_port7  clk_core u_port7_clk_mac     38.9     31.0        50  u_port7/u_rx_mac/_735_ to u_port7/u_rx_gearbox/_2697_ (SS)
      mcr_top  clk_core clk_half            40.3     38.7        50  u_ctrl/u_axi/_529_ to u_ctrl/u_regs/_8763_ (SS)
      crossing_skew: PASS

* ``mac-pins-check`` matches ``doc/mac_pins.rst``; its moved pin fails.
* ``handoff`` and its read-back pass (top models: clock insertion 635.0 ps SS and 399.9 ps
  FF in ``func``, 670.8 ps and 419.2 ps in ``shift``); the damaged views fail.
* ``shift-reset-mcr_top``: 8 of 8 partitions held in reset; the chained case fails.
* ``buffer-fault-test`` (R10): passes, and fails with the transmit check off.

The loop ended ``signoff-scripts: failed in: signoff-own``, for flat timing alone.

A sizing trial
--------------

A session on s8's ECO database with ``repair_timing -setup -skip_buffering
-skip_gate_cloning`` alone (resizing and threshold-voltage swaps, no new buffers), to see
how far setup closes without new cells in the column band, stopped one minute in with
RSZ-0074: the resizer found no tree in the global routes for one net
(``port_column[1].u_column/_211_``), which earlier ECO sessions had routed again. The
option was not kept in the stage.

A branch trial
--------------

The dump above suggested moving a late level-6 buffer instead of its late leaves, so as
to add one load where the leaf moves added up to six. A trial copy of the stage (not
kept) did that on s8's ECO database for every level-6 buffer with at least half of its
leaves over 590 ps: ``clkbuf_6_16_0`` (8 of 8 leaves late), ``clkbuf_6_17_0`` (9 of 9) and
``clkbuf_6_21_0`` (8 of 8) were fed one level earlier, and ``clkbuf_leaf_92`` and two
SRAM leaves once more. It routed clean (111, 40, 1, 1, 0 violations), and the dump of its
extraction read the top's latest register at 616.1 ps (617.2 ps before): the free list's
leaf ``clkbuf_leaf_81`` under ``clkbuf_6_21_0`` went from 610.5 ps to 616.1 ps, because
the longer wire from the higher buffer ate the buffer delay that was skipped. Hold at SS
fell from +19.1 ps to +5.8 ps. Moving branches of the routed tree does not bring the
insertion under 600 ps; the tree itself has to be built for its routed parasitics.

Not run in this record
----------------------

A whole ``make signoff`` from a clean checkout; a trunk on a non-default rule or balanced
on its routed parasitics; a shift-mode timing model of the partition, which the top
would need to see the 547 shift-mode hold misses into the partitions.
