First whole sign-off run
========================

Both levels were rebuilt from synthesis in an empty build folder by ``make -j2
RECORD=--record signoff`` (8 threads a stage), which ran ``signoff run`` on each level and
then the project's own scripts. The run took three invocations of make on the same
folder. The first was stopped in the top's detailed route. The second reused every
finished stage, reran the top's route with the iteration limit described below, and
went on to GDS, both sign-off runs and the scripts. The third followed the fixes to the
pending list, the structure allowance and flat timing described below. Every stage was
then current, so it ran only the two sign-off runs and the scripts, which gave the same
figures.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - ``mcr_port``
     - ``mcr_top``
   * - synthesis
     - 36 s
     - 50 s
   * - floorplan, grid, scan, placement, repair, detail
     - 138 s
     - 570 s
   * - stitch
     - 24 s
     - 41 s
   * - clock trees and hold repair
     - 126 s
     - 426 s
   * - route
     - 897 s
     - 4,127 s
   * - hold ECO on the routed database
     - 2,196 s
     - none
   * - final views and GDS
     - 142 s
     - 62 s

Partition
---------

The partition ends SIGNOFF PASS with 26 checks, with the same figures as the build before
it (setup +34.6 ps at SS, hold +8.9 ps at FF, 11.07 mW, IR drop 0.14%, DRC and LVS
clean). Power and ir had failed in the previous sign-off, because the top fed each
partition's ``scan_clk`` pin from its core root and the workload toggled that pin at the
core period::

    fail period/scan_clk: the workload test=workload runs scan_clk at 0.941 ns, and the
    mode func signs it off at 10 ns

The top now feeds each ``scan_clk`` pin through a clock mux that passes the core root only
in test mode (``port_scan_gate``), placed at the pin and locked with the trunk.

Top: pins on their tracks
-------------------------

The top's previous detailed route stopped with 14 ``DRT-0255`` (no path). The SRAM row
stood at y = 105.57 um, which is on a row but not on the M4 pitch of 48 nm, so every SRAM
pin lay 18 nm off its M4 track, and the ``clk_core`` pin lay 9 nm off its M5 track. The
SRAM row now stands on a multiple of both the row height and the M4 pitch (2.16 um, at
y = 105.84 um), and the clock pin on an M5 track. No ``DRT-0255`` was reported in this
run.

Top: routing
------------

Global routing ends with no congested gcell at a layer adjustment of zero, and the slow
corner then reads -1,351.7 ps (TNS -125,078 ps). The worst path runs from a partition's
lookup request into the engine through a weak buffer that drives 69 fF over 105 um::

    10   69.4  579.4  640.1 1812.4 ^ u_ctrl/u_engine/_0738_/Y (BUFx2_ASAP7_75t_R)
     1   37.9  616.2  522.8 2335.2 ^ u_ctrl/u_engine/_0794_/Y (AO22x1_ASAP7_75t_R)

The partitions' clock arrives at 634 ps against 512 ps on placement parasitics, because
the trunk's wires read far over their estimate.

Detailed routing did not converge. In the first invocation its first iteration took 23
minutes and left 91,966 markers, and its second had removed under 8% of them when 30%
through (85,060 markers), so the run was stopped and the route stage limited. In the
second invocation the router ran two iterations::

    [INFO DRT-0199]   Number of violations = 91966.
    [INFO DRT-0199]   Number of violations = 70030.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Short                0  10671    631   4155    104   5922    137    908
    eolKeepOut           0   9533      0   6026      0   9520      0   2563

A trial global route of a clock-tree database of the same netlist (on the placed
partition views) at the platform's 25% layer adjustment had not ended after two hours
and was stopped. The router's capacity at zero adjustment thus hides congestion that
detailed routing meets: the top's 5,100 um2 of cells are packed at the placement density
of 0.7 into the column-register band and the gaps of the central bank columns, while the
ends of the strip stay nearly empty. The route stage now stops after two iterations of
detailed routing (``-droute_end_iter 1``), so that the pass ends with a database, and the
markers are left to the routing and DRC checks. The comment above that command was
reworded after the run, so the next build reruns the route stage.

Top: sign-off
-------------

In the second invocation, ``signoff run signoff/mcr_top.toml --record`` ended SIGNOFF
FAIL, with 10 checks passed. Eleven checks failed only because their pending rows no
longer had a miss under them (equiv, rtl, crossings, placement, macros, grid, antenna,
power, corners, parasitics and record), and those rows were removed. Structure failed on
19 unread inputs, ``axi_wdata[31:13]``, which the register map ignores on write. They are
now listed under ``[[allow]]`` with that reason. In the third invocation the top ended
SIGNOFF OPEN with 20 checks passed, and these are open:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack
     - setup -1,382.8 ps (SS, func), hold -250.8 ps (SS, func), -521.0 ps (SS, shift)
     - no repair after global routing; MAC-input hold from the partition's model
   * - electrical
     - 2,597 pins over the slew limit (SS), worst 4.52 ns; 17 over capacitance
     - ``test_mode`` on one BUFx4; unrepaired long nets
   * - clocks
     - ``clk_core`` port skew 111 ps (limit 47 ps); clock slew 185 ps at TT
     - the ``clk_half`` divider clocked late; trees balanced on placement parasitics
   * - routing
     - 44,013 markers in 36 of 40 items
     - two iterations of detailed routing
   * - drc
     - 8,386 markers in 15 of 18 rules
     - as above
   * - lvs
     - 624 shorts
     - as above
   * - ir
     - VSS 2.57% (limit 2%)
     - judged on the shorted route
   * - gatesim
     - 23 of 24 runs pass on the final netlist
     - not yet diagnosed, see below
   * - levels
     - the partition's GDS reads as not judged by a run of its own
     - the build folder was named by an absolute path

The final netlist fails ``test=reset_sweep`` with seed 3 from the random starts, after
the runs that assert both resets::

    both resets, phase 3: counters and interrupt status match the model
    [30087000] %Error: mcr_port_lookup.sv:190: Assertion failed in
      mcr_top_tb.dut.u_u_port7.u_lookup: 'assert' failed.

The assertion says that a lookup response reaches the port only in its response phase.
The synthesized netlist and the RTL pass the same run, and equivalence passes with
``scan_en`` at 0, so the difference comes from a later step. It is not yet diagnosed.

The levels check failed although the partition had passed in the same build folder. The
folder was given to make, and so to signoff, as an absolute path outside the project, and
the partition's ``report.json`` then lists no layout file among its inputs. Run again
with the same folder named inside the project (``-D build=build/s5`` through the
``build`` link), the partition passes 27 checks, its record among them, and ``signoff run
--only levels`` on the top passes. ``make signoff`` names ``build`` by default, and the
pending row for levels is removed.

The worst slew is on ``test_mode``, which one BUFx4 carries to the test mux of every bank
and to the eight scan clock gates. Case analysis holds it constant, so ``repair_design``
leaves it alone, and the net needs a buffer tree of its own.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - four-state run, RTL and final netlists
     - pass, 65 control outputs known from cycle 12 after the release of ``rst_n``
   * - layout targets
     - pass: SLVT 0.3% of the top's cells and 0% of the partition's, partition utilization
       58.00% at the start of placement, widest channel 11.99 um, outline 581.58 x 152.55 um
   * - flat timing
     - fails with 20 misses (below)
   * - scan shift, partition
     - pass, 4,134 flops in one chain; fails on the skipped-flop case
   * - scan shift, top
     - pass, 8 chains of 4,745 flops (4,744 in chain 4), the ``clk_half`` divider on no
       chain; fails on the skipped-top-flop case
   * - bad cases of the four-state run, layout targets and flat timing
     - each fails with its expected line

Flat timing could not start in the second invocation, because it looked for the
extracted parasitics under the corner names ``slow`` and ``fast``, and signoff writes
``SS.spef`` and ``FF.spef``::

    FAIL: missing top SPEF '.../signoff/mcr_top/parasitics/slow.spef': extract the routed
    top, or time on placement with --estimate

The script now takes ``{CORNER}`` for the kit's corner name. In the third invocation it
reads both netlists with signoff's SPEF for each level and fails with 20 misses:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - limit
   * - setup WNS, func
     - -1,387.3 ps
     - -645.6 ps
     - 0
   * - hold WNS, func
     - -202.0 ps
     - -234.3 ps
     - 0
   * - hold WNS, shift
     - -233.7 ps
     - -264.6 ps
     - 0
   * - ``clk_core`` insertion and skew, 33,675 registers
     - 937.2 ps, 861.1 ps
     - 663.2 ps, 622.9 ps
     - 600 ps, 100 ps
   * - ``clk_mac`` insertion, worst partition (``u_port4``)
     - 949.2 ps
     - 678.3 ps
     - 700 ps
   * - crossing skew ``clk_core`` to ``clk_mac``, each partition
     - 27.1 ps
     - 22.6 ps
     - 50 ps
   * - crossing skew ``clk_core`` to ``clk_half``, top
     - 138.8 ps
     - 168.7 ps
     - 50 ps

Inside each partition the ``clk_mac`` tree keeps its 13.5 ps of skew and 27 ps against
``clk_core``. The insertion misses come from the top's trunk, whose routed wires read far
over their placement estimate.

What is open
------------

* The top's placement must be spread so that global routing converges at the platform's
  layer adjustment, before detailed routing can be judged.
* Setup at the top needs repair after global routing and an ECO on the routed database,
  and the trunk a balance made on routed parasitics.
* ``test_mode`` needs a buffer tree, and the MAC ports buffers at the top.
* The gate-level failure of ``reset_sweep`` on the top's final netlist.
* Hold at the partitions' MAC inputs, which the partition's model takes from an ideal
  ``clk_mac``.

.. image:: mcr_top-final.png
