Top back end, first pass
========================

The top was taken from detailed placement through scan stitching, clock trees, hold repair
and global routing, on the views of the routed partition of the previous pass (before its
hold ECO), in a build of its own. Detailed routing stopped, so the top has no GDS and no
sign-off run yet. Every figure below is at
the slow corner on placement parasitics unless it says otherwise, and rests on the
typical-only SRAM models, so each is an estimate.

Chains
------

``flow/mcr_top/stitch.tcl`` stitched eight chains: each leaves its partition's
``scan_out`` into a slice of the top's ``clk_core`` flops, 611 flops a chain (chain 4 takes
the 69 ``clk_half`` flops behind a lockup latch and fewer core flops), and ends in a lockup
latch and a select on ``scan_en`` at ``scan_out[k]``. Stitching cost setup at first, from
``-14.6`` to ``-78.7`` ps: the nets from ``scan_in[k]`` at the north centre to the outer
partitions' ``scan_in`` were 300 um long with one driver and a slew of 650 ps::

    u_port7/scan_in (mcr_port)   1237.94 1307.03  -69.09 (VIOLATED)
                   649.8  215.3 1307.0 ^ u_port7/scan_in (mcr_port)

``repair_design -max_wire_length 150`` in the stitch and tree steps cut those nets, and
the tree step then ended at ``+10.1`` ps.

A tie cell with 1,024 loads
---------------------------

The first tree step reported 2,084 slew violations of up to 6.4 ns, all on one net::

    Driver pins
     _1_/L output (TIELOx1_ASAP7_75t_R) (194, 99)
     Number of loads: 1024

Synthesis keeps the lane modules, so the zero that enters each reader lane at the strip's
ends reached every lane gate from one tie cell, and ``repair_design`` does not buffer a
constant. The top's floorplan now runs ``repair_tie_fanout`` (1,100 tie cells).

Clock trees
-----------

The register tree, the partition trunk and the ``clk_half`` tree are balanced at their
mean arrivals with delay buffers at each root (``flow/mcr_top/cts.tcl``).

.. list-table::
   :header-rows: 1

   * - trial
     - registers
     - partition pins
     - partitions with their own 235 ps
     - result
   * - RVT tree and trunk
     - 492 ps
     - 376 to 416 ps
     - 612 to 652 ps
     - over the 600 ps limit, dropped
   * - LVT tree and trunk, 80 um segments
     - 401 ps
     - 332 ps
     - 567 ps
     - 33 ps of margin
   * - LVT, 150 um segments, root driver at the pin
     - 371 ps
     - 265 ps
     - 500 ps
     - kept; balanced at 500 to 510 ps

Three effects had to be found before the balance held through the later steps:

* Placed freely, the core mux moved 28 um into the band and drove 24 fF at a slew of
  158 ps. The mux, a strong root driver and the ``clk_half`` divider (now LVT, off the
  chains) are placed at the pin and locked.
* Measured unlegalized, the delay buffers sat stacked at their drivers, and the
  ``clk_half`` line read about 100 ps short once legalized, which made the register-block
  paths into the group table miss by 150 ps. Each round is now legalized and locked
  before it is measured.
* Hung on register leaves, the SRAM clock pins (25 fF each) slowed those leaves to about
  100 ps. Each SRAM now has a leaf buffer of its own.

Hold repair and the group table
-------------------------------

Hold was first repaired with the fast corner alone and then the slow one. The fast pass
put up to five buffers on each group-table input (50 ps of hold at every corner), and the
enable and write-enable paths, which share their last gates with 900 ps paths from the
register block, then missed setup at the slow corner by up to 309 ps. A pass with both
corners loaded read hold misses of 285 ps that do not exist, because ``clk_half`` then
takes one corner's latency up to its divider at the other (the launch at ``Corner: slow``
showed the fast corner's delays). The kept order is one corner at a time, with the
group-table macros clocked one tree level (about 35 ps) ahead of the registers.

.. list-table::
   :header-rows: 1

   * - hold order
     - func SS setup after hold
     - hold after
   * - fast, then slow, SRAMs on register leaves
     - -309.8 ps
     - shift unrepaired (-584 ps, the ``pN_mac_clk`` outputs)
   * - both corners, then fast, then slow
     - -149.0 ps (TNS -2,097 ps)
     - +8.5 ps func, -1.4 ps shift FF
   * - fast, then slow, table macros one level early
     - -62.7 ps (TNS -301 ps)
     - +3.0 ps func, +8.1 ps shift

The shift misses of the first row came from the constraints: ``scan_clk`` was defined on
each partition's ``mac_clk`` pin, so the forwarded clock left at no latency against
registers at 300 ps. Each forwarded clock is now a generated clock of ``scan_clk``, bounded
at the pin as in the functional mode.

Partition views
---------------

An early sign-off run on the top's tree database found 2,104 unconstrained endpoints, every
MAC port of every partition. The routed partition's Liberty had been written without the
model of its MAC side, which the placed views carry. ``flow/final_views.tcl`` now writes the
routed views through ``flow/abstract.tcl``, with the extracted parasitics, and the early run
passes ``constrained``, ``sdc`` and ``exceptions`` in both modes.

With that model the top reads hold misses at every partition's MAC inputs, which no top
cell can mend, since the MAC pins join the partition pins by a bare wire::

    Startpoint: p0_rx_data[242] (input port clocked by clk_mac_0)
     170.5  356.3 ^ u_port0/mac_clk (mcr_port)
      47.1  370.8   library hold time
            -50.2   slack (VIOLATED)

The model takes ``clk_mac`` as ideal from ``mac_clk``, so it loses the 25 ps by which the pin
trails the MAC-side registers inside the partition, and the partition's own margin there was
1.1 ps. The fix belongs to the partition: hold margin at its MAC inputs, and a model that
keeps the pin's offset. It is open.

Routing
-------

Global routing ends with no overflow after about 20 extra iterations, but the slow corner
then reads ``-718.8`` ps (TNS ``-94,756`` ps), against ``-62.7`` ps on placement parasitics::

    3    9.4   46.1  412.9  942.6 ^ u_port5/lkup_valid (mcr_port)
   10   90.1  729.3  106.2 1048.8 ^ u_ctrl/u_engine/_0754_/Y (BUFx2_ASAP7_75t_R)
    1    0.7   59.1  751.8 1800.6 ^ u_ctrl/u_engine/_0786_/Y (AO22x1_ASAP7_75t_R)

The lookup requests from the partitions reach the engine at the centre over nets of up to
90 fF. In a trial global route with 150 um trunk segments, the trunk's first branch read
98.6 fF and 288 ps where the placement estimate gave about 60 ps, so the balance made on
placement parasitics does not hold after routing either. The kept run has 80 um segments. ``repair_design`` under incremental routing made no progress on the first of 45,540
nets in 10 minutes, so this pass routes without repair.

Detailed routing stopped at 10% of its first iteration::

    [ERROR DRT-0255] Maze Route cannot find path of net bank_column\[4\].u_bank_column/write_word\[46\]
      in worker of routeBox ( 335160 135660 ) ( 339150 139650 ).

The 14 failures lie in the 14 um gaps between the bank pairs of columns 3 and 4, where the
banks' M4 pins face each other, and one at the clock root below the north pin. The gaps hold
the column logic and the hold buffers of both banks' inputs.

.. image:: mcr_top-cts.png

What is open
------------

* Detailed routing of the top, and so its GDS, views and sign-off run.
* Setup after global routing, and a balance of the trees that holds on routed parasitics.
* Hold at the partitions' MAC inputs, which the partition's model must carry.
* The routing of the bank gaps: a wider gap, or fewer hold buffers there.
