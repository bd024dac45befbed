Mutants of the testbench
========================

Both levels were run with ``signoff run signoff/NAME.toml --only
lock,design,bench,mutants`` on the bench of the commit that adds test=waiting (12 runs,
rtl_simulation_s 7.9 s at the top and 10.2 s at the partition). The first pass, on the
bench before that commit, failed at the top.

.. list-table::
   :header-rows: 1

   * - level
     - before
     - after
     - control mutants after
   * - ``mcr_top``
     - 25 of 30 (83.3%), FAIL
     - 28 of 30 (93.3%), PASS
     - 17 of 20 (85%)
   * - ``mcr_port``
     - 27 of 30 (90%)
     - 29 of 30 (96.7%), PASS
     - 17 of 20 (85%)

New tests and what they killed:

* test=waiting, age order for every pair of ports, killed a cleared age bit in
  ``mcr_waiting``.
* test=blocked, no RX credit while a lookup of the class is refused, killed a stuck
  refused flag in ``mcr_port_lookup`` (top and partition).
* test=reset_sweep, a shift from ``scan_in`` to ``scan_out`` in shift mode, killed a
  stuck ``scan_clk`` in the partition's clock mux and a stuck ``scan_out``.
* The readies must rise exactly 41 ``clk_core`` edges after ``rst_n`` (2 + 39, as
  Massif-MCR interface, Resets gives), which killed an inverted ``clk_mac`` mux input
  and an inverted bit of the release counter.

Survivors
---------

Each survivor was read against the RTL and the netlist that signoff mutated. The rows
below are those that the bench cannot catch at the top's ports. Top survivor 1 and
partition survivor 26 also change behaviour that the specification defines, and stand
under Known gaps.

.. list-table::
   :header-rows: 1

   * - level and mutant
     - reason
   * - top 3, ``mcr_port_queues`` write pointer in the guard of the entry write
     - In the netlist the write of ``entries`` is guarded by a signed compare of the
       inverted class 0 write pointer with zero, which reads only the sign bit (bit 6).
       The mutated bit 4 is not read, so every write is unchanged.
   * - top 12, ``mcr_half_div`` ``half_phase`` inverted
     - The register block's answers to the AXI block then change on ``clk_half`` edges
       instead of between them. An RTL simulator runs ``clk_half`` after the core
       registers of the same edge, so the AXI block takes each answer at the edge on
       which it changes, up to one ``clk_half`` cycle early, and every access still
       follows the AXI4-Lite handshake. The specification fixes no answer latency, so
       the bench cannot tell. The cycle-agreement check catches it (see below).
   * - top 90, ``mcr_port_lookup`` in-flight reset
     - The flag only qualifies responses, and every response follows a request that
       sets it.
   * - top 92 and 105, ``mcr_port_tx_gearbox`` delay stage reset
     - The delay that each port selects is fixed by its slot phase (2 for even ports, 0
       for odd ones), and the mutated stage is never selected.
   * - port 26, ``mcr_port_rx_check`` ``beat_number[2]`` stuck at 1
     - Words 1 to 3, 5 to 7, 9 to 11 and 13 to 15 reach the write stage with 16 added
       to their index. Staging reads only bits 3 to 0 of it, so only the count of words
       received changes. A short flit of at most four beats then writes up to 16 stale
       words more into its own cell, before its drop frees the cell, so no top port
       shows it. Simulated with the bit held at 1 in a copy of the RTL, without the RTL
       assertions, test=errors printed the same lines and passed, while the partitions
       wrote 56 to 104 words more each.
   * - port 92, ``lkup_class`` while ``lkup_valid`` is low
     - The engine masks every request field with the valid bit.
   * - port 102, TX check CRC state
     - The CRC restarts on the first word of every flit, and reads are 32 words back to
       back.
   * - port 108, write window limit
     - The limit is never loaded in a reachable cycle, so only its power-up value
       shows, and signoff starts every register at all ones.

Partition mutant 8 (``mcr_port_clocks`` sets ``mac_reset`` on a rising ``clk_mac``
edge) survived two later runs, since the bench checked only the rise of the readies after
reset. The readies fall at the first rising ``clk_mac`` edge from the fourth edge after
``rst_n`` is sampled low (Massif-MCR interface, Clocks and resets), and the reset entries
of test=reset_sweep now fail where they fall before it. Under the mutant they fall at E0+3
in one phase, and signoff's run (``--only lock,design,bench,mutants`` on the partition,
commit 39e6040) caught it there:

::

    BENCH ERROR at cycle 58780: rst_n of 5 edges, phase 3: ports 0 1 2 3 4 5 6 7 rx_ready 0 tx_ready 0 at E0+3, low before E0+7

That run caught 29 of 30 mutants and 17 of 20 control mutants.

Top survivor 12 was run through the cycle-agreement check (``make cycle-agreement``)
with the condition inverted in a copy of ``mcr_regs``, against the netlists of this
tree, and then on the RTL as it is, against the same netlist run.

.. list-table::
   :header-rows: 1

   * - RTL
     - result
   * - ``half_phase`` inverted
     - FAIL, 73 of 74 signals differ, first ``axi_rvalid`` at cycle 389 (RTL 1, netlist 0)
   * - as committed
     - PASS, 0 differences over cycles 118 to 5885

Known gaps
----------

* Top survivor 1 holds bit 3 of the owner of cell 126 at 0, so a guaranteed charge of
  ports 4 to 7 on that cell is returned to the port four lower when the cell is freed.
  The specification (Massif-MCR interface, Release and cell allocation) defines the cells
  that each port and class is guaranteed, so this needs a test. The free list hands out
  the lowest free cell, so the test must first fill 126 cells with both classes
  blocked, and the bench has none yet.
* Partition survivor 26 changes ``wr_valid``, ``wr_addr`` and ``wr_data`` of a short
  flit, which Massif-MCR interface, Receive rules defines (only the words that arrived
  are written). The bench tests the partition through the top, whose ports do not show
  it, so it needs a check at the partition's own ports.
* The fall edge of the readies is checked only at the reset entries of test=reset_sweep.
  The other resets of reset_sweep and those of test=resets check only the rise, and the
  fall of ``tx_valid`` and ``rx_credit`` at reset entry is not checked.

* R10 (a bit that changes in a bank) has no test yet.
* The top's own clock mux reaches no top output in shift mode, so its ``scan_clk``
  input is tested only through the stitched chains of the scan shift simulation.
* The R19 record bound is read at forced stall points, not in every cycle.
* With a random start state, the immediate assertion in ``mcr_port_write_stage`` fires
  at time 0, before the first clock edge has set ``core_reset``. The bench and gate
  simulation start from all ones and are not affected.
