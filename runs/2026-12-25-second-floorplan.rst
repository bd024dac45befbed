Second floorplan: the top routed
=================================

Build folder ``build/s6`` (a link to a cache folder), ``make`` at 8 threads, from commit
d23f7e0 onward, with the changes named below. The partition was rebuilt to its new shape
and signed off first, then the top was taken through three global-route trials before it
reached detailed routing.

Partition
---------

The partition's core became 62.208 by 82.08 um (57.98% at the start of placement). Its
back end ran unchanged: route 772 s, hold ECO on the routed database 1,513 s, final
100 s. ``signoff run`` (``make signoff-mcr_port`` with ``--record``)::

    SIGNOFF PASS mcr_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - second floorplan
   * - die
     - 60.16 x 90.18 um, 5,424.9 um2
     - 64.37 x 84.24 um, 5,422.4 um2 (limit 5,600)
   * - setup, SS
     - +34.6 ps
     - +18.6 ps
   * - hold, worst (shift, FF)
     - +8.9 ps
     - +5.7 ps
   * - power, IR drop
     - 11.07 mW, 0.14%
     - 11.12 mW, 0.20%

Top placement
-------------

The strip is 616.19 by 153.63 um (94,665 um2, 4.01:1). Placed at a density of 0.40 on
the placed partition's views, the control filled the centre space to 38.6% and the
column bands to 16%. At 0.32, with a site of padding and repeaters every 150 um, the
layout check read on the detailed placement of the final run::

    layout_targets: gap of bank pair 0 37.5 of 499.0 um2 of rows, 7.5% before the tree
    layout_targets: gap of bank pair 4 185.9 of 501.2 um2 of rows, 37.1% before the tree
    layout_targets: centre space 2956.3 of 9416.9 um2 of rows, 31.4% before the tree
    layout_targets: column band, west 808.7 of 3349.9 um2 of rows, 24.1% before the tree
    layout_targets: column band, east 758.9 of 3349.8 um2 of rows, 22.7% before the tree

The first pass's detailed placement reads 69.2% in its centre space and 67.5% in pair
5's gap by the same check, which fails it. Setup after placement repair was +10.1 ps at
SS on placement parasitics.

Global route
------------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - 1, placed partition views
     - density 0.40, platform's 25% on M2 to M7
     - overflow after the first passes, not converging after 13 extra iterations
       (stopped); a separate route with two passes left 729 overflow, 80% of it at x
       280 to 340 um, over the group table and its 10 um gaps
   * - 2, final views
     - density 0.32, M6 and M7 at full capacity, macros against the north keep-out
     - 688 overflow after two passes, again at x 280 to 340 um; stopped after 13 extra
       iterations
   * - 3, final views
     - group-table gaps 10 to 16 um, as the bank pairs'
     - no overflow after 19 extra iterations, 1,179 s for the stage with its repairs

The table's 10 um gaps held the pins of two macros each, and the overflow sat at their pin
edges (capacity 1, usage 2), while the bank pairs' 16 um gaps stayed clear. M6 and M7 keep
their whole capacity because no pin of the top, a partition or a macro lies on them; the
platform's 25% stays on M2 to M5. The route of trial 3::

    M2   30.10%  0 / 0 / 0
    M4   28.87%  0 / 0 / 0
    M6   25.55%  0 / 0 / 0
    M7    2.45%  0 / 0 / 0
    cut at x = 308.1 um: M2 3598 tracks 453 signals, M4 3201 tracks 479 signals, M6 2140 tracks 820 signals, in all 8939 tracks, 1683 signals

Timing at global route, SS, func:

.. list-table::
   :header-rows: 1

   * - point
     - setup WNS
     - setup TNS
     - hold WNS
   * - placement repair, placement parasitics
     - +10.1 ps
     - 0
     -
   * - global route, before repair
     - -228.2 ps
     - -21,043 ps
     - -87.0 ps
   * - after repair_design (542 buffers) and repair_timing
     - -30.0 ps
     - -71.9 ps
     - -87.0 ps (TNS -95,228 ps)

Placement and global-route timing differ by 238 ps before repair, about 25% of the
period, against the 10% wanted. The hold misses are the partitions' MAC inputs, about
2,090 endpoints that the tree stage's hold repair could not mend (``RSZ-0064``), since
the MAC wires carry no buffer and the partition's model takes ``clk_mac`` as ideal.

Detailed route
--------------

Iteration 0 ended with 19,879 violations in 10.5 minutes (first pass: 91,966 in 23
minutes).
The router's iterations 1 to 3 left 3,389, 1,832 and 80, and its later passes 19, 18, 18
and 0 (route stage 2,236 s, antenna check 0 nets)::

    [INFO DRT-0199]   Number of violations = 19879.
    [INFO DRT-0199]   Number of violations = 3389.
    [INFO DRT-0199]   Number of violations = 1832.
    [INFO DRT-0199]   Number of violations = 80.
    [INFO DRT-0199]   Number of violations = 0. The top's final stage
took 62 s.

Sign-off of the routed top
--------------------------

``signoff run signoff/mcr_top.toml -D build=build/s6 --record``, first on the pending list
of the first pass::

    SIGNOFF FAIL mcr_top (not signed off): 21 passed; failed: gatesim, routing, ir, drc, lvs; open: slack, clocks, electrical

Each of the five failures was only a pending row with nothing under it ("nothing fails under
the pending row mcr_top:drc: remove the row"): gatesim passes 24 of 24 runs, the route and
the GDS are clean, LVS matches and the drop is within 2%. The rows were removed and the
top was signed off again (below).

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - second floorplan
   * - die
     - 581.58 x 152.55 um, 3.81:1
     - 616.19 x 153.63 um, 94,665.9 um2, 4.01:1 (limit 95,000)
   * - routing markers, DRC markers
     - 44,013 and 8,386
     - 0 and 0
   * - LVS
     - 624 shorts
     - clean
   * - static IR drop
     - VSS 2.57%
     - 1.31%
   * - gate-level runs
     - 23 of 24
     - 24 of 24
   * - setup, SS, func
     - -1,382.8 ps
     - -118.2 ps (271 endpoints)
   * - hold, func SS / shift SS
     - -250.8 / -521.0 ps
     - -87.8 / -283.1 ps
   * - slew over 320 ps at SS
     - 2,597 pins, 4.52 ns worst
     - 878 pins, 610 ps worst
   * - port skew of clk_core, SS
     - 111 ps
     - 74.5 ps
   * - clock slew, TT
     - 185 ps
     - 44.0 ps
   * - logic and placed cells
     - 30,506 and 39,255
     - 30,530 and 41,545
   * - power
     - 133.3 mW
     - 224.4 mW

The setup miss runs from a read register of bank pair 3 to the column register of port 7,
across most of the strip; global route read -30.0 ps after its repair, so about 90 ps were
lost between the route estimate and the extraction. Of the 2,096 hold misses in func at SS,
2,088 are the partitions' MAC inputs and 8 the ``scan_in`` ports into the partitions. The
MAC wires run from the south pins to the partition pins with no buffer, and the partition's
model times them from an ideal ``clk_mac``. The slew misses are the ends of the write
buses at the bank pairs' select gates (``wr_data[511]``, 610 ps), whose repeaters were sized
on global-route parasitics with no margin. The power figure now holds 224.4 mW where the
first pass read 133.3 mW; it was not broken down in this run.

Own scripts
-----------

``make signoff-scripts`` on the same folder. The four-state runs, the layout targets (SLVT
in the partition 0%, in the top 1.5% or 606 cells, over the whole design 0.3%) and the scan
shift of all 8 top chains (4,743 or 4,744 flops each; 10 top flops on no chain) pass, and every check fails on its bad case. Flat timing fails with 7 misses (setup
-118.2 ps at SS; hold -43.0 ps at FF in both modes and -15.3 ps at SS in shift;
``clk_core`` insertion 631.9 ps; ``clk_core`` skew 569.7 ps at SS over every register,
divider registers included). The per-partition crossing skew passes::

    row      clocks                      SS ps    FF ps  limit ps  pair
    u_port0  clk_core u_port0_clk_mac     38.9     31.0        50  u_port0/u_rx_mac/_735_ to u_port0/u_rx_gearbox/_2697_ (SS)
    u_port7  clk_core u_port7_clk_mac     38.9     31.0        50  u_port7/u_rx_mac/_735_ to u_port7/u_rx_gearbox/_2697_ (SS)
    mcr_top  clk_core clk_half            41.7     34.8        50  u_ctrl/u_axi/_529_ to u_ctrl/u_regs/_8763_ (SS)
    crossing_skew: PASS

The first pass read 138.8 ps and 168.7 ps at the ``clk_half`` crossings. The regenerated
MAC pin order matches ``doc/mac_pins.rst``. ``make handoff`` built every view and its
readback passed (top models: clock insertion 635.2 ps SS and 400.2 ps FF in ``func``;
GDS outline 616.194 by 153.630 um), and ``make shift-reset-mcr_top`` passed with all 8
partitions held in reset through the shift. ``make buffer-fault-test`` (R10) passed with
four stored bits flipped. Each of these fails on its bad case. ``make signoff-scripts``
ended with ``signoff-scripts: failed in signoff-own``, from flat timing alone.

ECO trial on the routed top
---------------------------

A trial script, run by hand on the routed database with the route stage's extraction at
SS, repaired slew (``repair_design``, 214 buffers in 190 nets, 36 resized) and setup
(``repair_timing``, 592 resized; WNS -118.2 ps to +3.5 ps on the extracted parasitics),
legalized only the changed cells, and routed every signal net again within its guides
(0 violations, 47,217 nets). Extracted again, the result was worse::

    before:  worst slack max -118.19   tns max -6997.45   slew over 320 ps at 878 pins, 610 ps worst
    after:   worst slack max -221.81   tns max -4935.56   slew over 320 ps at 189 pins, 845 ps worst

The repairs were sized on the old routes, and the full reroute moved the long wires, so
the worst paths and slews changed rather than closed. The trial was not taken into the
flow. A later ECO must keep the routes of the unchanged nets, or repair on the new route
in rounds.

Not run in this record: a working ECO on the top's routed database, and a balance of the trunk on
its routed parasitics.
