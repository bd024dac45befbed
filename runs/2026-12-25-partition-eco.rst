Partition hold ECO and routed views
===================================

The partition was rebuilt from synthesis with three changes and signed off with
``signoff run signoff/mcr_port.toml --record``.

Gatesim
-------

The synthesized netlist failed every bench run from the random start ``seed1`` at the
first ``clk_core`` edge: the engine's ``lookup_single`` assertion is guarded by ``rst_core``,
a register that is itself random before that edge, and two random ``lkup_valid`` outputs of
the partition netlist tripped it. Every assertion now also waits for a first reset of four
edges, in simulation-only code. Gatesim passes 24 of 24 runs.

Hold on the routed database
---------------------------

``flow/eco.tcl`` repairs hold on the routed database with the extracted parasitics, one mode
and one corner at a time, routes what it changed and extracts again for the next session.
Only the new cells are legalized, every other cell locked.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup, func SS
     - +23.7 ps
     - +34.6 ps
   * - hold, func FF
     - +1.1 ps
     - +8.9 ps
   * - hold, shift FF
     - -2.0 ps
     - +9.1 ps
   * - DRC markers after routing
     - 0
     - 0

The ECO stage took 1,766 s on 8 threads in this build, against 818 s for routing.

Routed views
------------

The routed partition's Liberty had been written without the model of its MAC side, which
the placed views carry, and the top then had 2,104 unconstrained MAC endpoints. The routed
views are now written by the same script as the placed ones, with the extracted parasitics.

The ``clk_mac`` divider takes its clock from a copy of the core mux whose scan leg comes from
the core tree's nearest leaf, so that in shift it is clocked with the other ``scan_clk``
sinks. The ``scan_clk`` skew in shift fell from 210 to 64 ps at SS. Sign-off's clock skew
figure for the partition still reads 214 ps, from the functional mode, where it counts the
divider register, clocked about 180 ps ahead of the tree on purpose, among the ``clk_core``
sinks; the other 3,605 sinks span 43 ps.

Open
----

Power and ir fail, because the top now feeds the partition's ``scan_clk`` pin from its core
root and the workload toggles that pin at the core period::

    fail period/scan_clk: the workload test=workload runs scan_clk at 0.941 ns, and the
    mode func signs it off at 10 ns
