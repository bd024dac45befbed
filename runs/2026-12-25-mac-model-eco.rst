MAC arcs from the paths, shift budgets at the pin, and the top's ECO
=====================================================================

This record covers one working session on the second floorplan. Its builds are cache
folders, linked by hand and not committed:

* ``s7``: a clean clone of commit fc6433c whose build folder kept the partition's stages
  of ``build/s6`` up to its ECO (their inputs were unchanged, so their hashes matched), made
  with ``make -j2 signoff-mcr_port route-mcr_top``. The partition's final stage ran again
  with the new views, and its sign-off passed. The top ran through the tree and was stopped
  in global routing (below).
* ``s6m``: the second floorplan's routed top (``build/s6``, route stage) with the partition
  views of ``s7``. The top's final stage was run by hand with ``flow/final.tcl`` and the
  make rule's KLayout merge, then ``signoff run signoff/mcr_top.toml --record`` and the
  project's own scripts, each make target with ``-o`` on the stage files so that no stage
  ran again. Its top layout is that of the second floorplan; only the partition's timing
  views and the shift constraints differ.

Partition timing model: MAC arcs from the paths
-----------------------------------------------

The top read 2,088 hold misses at the partitions' MAC inputs (-46.6 ps at SS on
``p0_rx_data[5]``) that flat timing does not have. The partition's model took its arcs on
``mac_clk`` from ``write_timing_model`` with ``clk_mac`` ideal; propagated instead, the
arcs did not follow the paths either. At the fast corner on the second floorplan:

.. list-table::
   :header-rows: 1

   * - path
     - old model
     - new model
     - flat timing
   * - hold, ``p0_rx_data[5]`` into ``u_port0``
     - -38.2 ps
     - +57.4 ps
     - +51.5 ps
   * - hold, ``p1_tx_credit[0]`` into ``u_port1``
     - -55.6 ps
     - +45.9 ps
     -
   * - output hold, ``u_port0`` to ``p0_tx_data[15]``
     - +139.8 ps
     - +42.5 ps
     - +20.8 ps

``flow/abstract.tcl`` now takes each MAC arc from the partition's own paths, with
``clk_mac`` propagated from its mux and every arc moved by the ``mac_clk`` pin's latency
behind the mux (134.0 ps at SS, 77.4 ps at FF). Delay arcs are the late ones, so output hold
at the MAC pins reads about 20 ps better than flat timing, as noted in the integration
notes. 262 inputs and 263 outputs get arcs; a view takes 55 s.

Shift: MAC ports on the forwarded scan clock
--------------------------------------------

In shift the top's MAC ports were on ``scan_clk``'s mean arrival (518 ps) while the
MAC-side registers behind them are clocked at about 700 ps, and sign-off read -283.1 ps
at ``p1_tx_credit[0]``. They now keep the tester's 2,000 / 0 ps against the scan clock that
each partition forwards on ``mac_clk``, at the pin, as the MAC row shifts on that clock.
Sign-off's ``sdc`` check passes both modes. On the second floorplan at SS the path reads
+104.3 ps and the worst hold in shift +14.3 ps. The partition's own shift constraints are
unchanged.

Sign-off of s6m
---------------

::

    SIGNOFF PASS mcr_port: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN mcr_top (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - second floorplan
     - s6m
   * - hold, func SS
     - -87.8 ps, 2,096 endpoints (2,088 MAC inputs, 8 ``scan_in``)
     - passes
   * - hold, shift SS
     - -283.1 ps, 2,096 endpoints
     - passes
   * - hold, func TT / FF
     - -70.5 ps / -71.9 ps
     - -13.1 ps (9 endpoints) / -43.0 ps (55 endpoints)
   * - setup, func SS
     - -118.2 ps, 271 endpoints
     - -118.2 ps, 277 endpoints
   * - output setup, ``scan_out[7]``
     - -68.6 ps
     - -68.6 ps
   * - port skew, ``clk_core``
     - 74.5 ps (limit 47 ps)
     - 74.5 ps
   * - slew at SS
     - 878 pins, 610 ps worst
     - 878 pins, 610 ps worst
   * - ``port_buffers``
     - 4,200 MAC ports
     - 4,200 MAC ports, now a 'tool:' row with ``checks/port_buffers.tcl`` standing in (passes)

The hold misses left at TT and FF are the group-table macro whose clock leaf is fed over a
long wire (``clk_memory_leaf_18``, 100 ps at FF), and the scan input of the ``clk_half``
phase register ``u_half_div/_10_``. They are clock-tree and fast-corner hold work that the
ECO stage, which repairs at SS only, does not reach.

The port-skew registers are ``u_reset/_6_``, ``u_half_div/_10_`` and ``u_half_div/_08_``
at 592 ps and ``u_ctrl/u_regs/_8732_`` at 514 ps, against the clock's mean arrival of
517.6 ps (the mean over all its registers, which the sign-off helper's
``mean_clock_arrival`` gives). The three late ones share one leaf under the branch that
also feeds the group table's SRAM clock buffers.

Global route with repair margins (s7, stopped)
----------------------------------------------

``repair_design`` at global route with ``-slew_margin 20 -cap_margin 20`` (and a 40 ps
setup margin to follow) printed only its first progress row in 32 minutes, where the
second floorplan's repair without margins finished in a few minutes. The stage was
stopped and the margins withdrawn; global route itself had ended with no overflow and
the cut at the centre read 1,668 signals on 8,939 tracks, as before.

The top's ECO stage: trials on the second floorplan
---------------------------------------------------

``flow/mcr_top/eco.tcl`` runs on the routed database with its extracted parasitics in func
at SS: the port registers are moved to a register-tree leaf that arrives within 5 ps of
the mean (three moves of about 35 um), then ``repair_design``, ``repair_timing -setup`` and
``repair_timing -hold``. On the second floorplan this changed 583 cells (new or resized)
and swapped 301 to another threshold voltage, and it routed 1,497 nets again.

* Trial 1: the router's first pass read 17,035 violations and its second 861, and then it
  stopped at ``port_column[3].u_column/_602_/SI`` without an access point (DRT-1231), a
  pin whose net was kept. ``log_begin`` did not capture the router's message, so the
  named net could not be taken from the log.
* Trial 1, again with every signal net routed: killed by the kernel at 23 GB when a second
  route ran beside it. Only one detailed route of the top fits in this machine's memory.
* Trial 2, with the scan flops held at their threshold voltage and ``pin_access`` before
  the route: the same stop at the same pin after the second pass. The cause is not the
  flop's threshold voltage: in the trial's database the flop is still RVT, and it and its
  neighbours in the row stand where they stood; the route stage had given the pin one
  access point. The stage then routed every signal net (45,698) again: its
  passes read 21,650, 2,493, 1,610 and then 537 violations, which the later passes did not
  clear (187 shorts, 125 metal spacing, 110 end-of-line keep-out, 92 cut spacing, 23
  end-of-line spacing, on M2 and M3 near x = 273 to 298 um, y = 91 to 106 um, where the
  column band meets the centre). The stage failed on them, as it should.

* Trial 3, with ``REPAIRS="port_skew hold"``: three port registers moved (hold at SS found
  nothing to repair). The route's passes read 114, 87 and then 0 violations. Setup stayed
  at -118.2 ps. This database, finished by hand as s6p and signed off with ``--record``:

  ::

      SIGNOFF FAIL mcr_top (not signed off): 26 passed; failed: clocks; open: slack, electrical

  The clocks check failed only because nothing failed under its pending row any more:
  port skew passes at every corner. Hold at TT is -9.9 ps at 8 endpoints and at FF -42.9
  ps at 50, the group-table macro alone (the ``u_half_div`` scan input, whose register
  moved, no longer misses). The pending row for clocks is removed.

The ECO stage is in the chain to the final database with ``REPAIRS="port_skew hold"``.
Slew and setup repair stay out of it until the stop at a pin whose net was kept has its
cause and the repairs have room where they add buffers in the centre.

Own scripts on s6m
------------------

Run as the make targets of ``signoff-scripts`` one by one, with ``OWN_THREADS=2``:

* ``signoff-own``: FAIL in ``flat_timing`` alone. Four-state runs, layout targets, size
  (30,530) and ``port_buffers`` (4,200 MAC ports, each on a buffer inside its partition)
  pass. Flat timing reads setup -118.2 ps at SS, hold +14.3 ps func SS, -43.0 ps func FF
  (96 endpoints), +5.1 ps shift SS and -43.0 ps shift FF (601 endpoints, from 2,640 on the
  second floorplan), ``clk_core`` insertion 631.9 ps and, without the nine divider
  registers, skew 112.4 ps at SS and 84.7 ps at FF.
* ``checks-broken``: every check fails on its case, the new ``port_buffers`` case too.
* Scan shift of every chain: the partition's chain and the top's 8 chains pass, and both
  fail on their cases.
* ``crossing-skew``: PASS, 38.9 ps (SS) and 31.0 ps (FF) in every partition, ``clk_half``
  41.7 ps and 34.8 ps; its broken case fails.
* ``mac-pins-check`` matches ``doc/mac_pins.rst``; its moved pin fails.
* ``handoff`` and its read-back pass, the shift models of the top included; the damaged
  views fail.
* ``shift-reset-mcr_top``: 8 of 8 partitions held in reset through the shift; the chained
  case fails.
* ``buffer-fault-test`` (R10): passes, and fails with the transmit check off.

The loop ended ``signoff-scripts: failed in: signoff-own``, for flat timing alone. The
forwarded clocks' arrival at the pins in sign-off (clock origins of ``clk_mac_N`` and of the
forwarded scan clocks) is now in the integration notes: 619.0 to 635.0 ps at SS and 384.4 to
399.0 ps at FF in ``func``.
