Crossing signals off their sampling edges, and the AXI access without a handshake
================================================================================

The RTL of both levels changed in four places, and the clean build ``full18`` (``make -j2
RECORD=--record signoff`` on a clean clone of commit 5fa9829, twelve threads a session)
was started on it.

Causes and fixes
----------------

The AXI4-Lite block left its address state for the access state on the edge after it
raised the readies, and captured the address and data there, without looking at the
valids again. Valid holds until ready in operation but not across ``axi_aresetn``, whose
pin register puts the state's reset one ``clk_half`` edge after the master has dropped its
valids. A write offered for one edge and withdrawn by ``axi_aresetn`` was then performed on
whatever the idle lines held (GROUP[950] read 0x00000CD4 where 0x0000067E was expected).
``mcr_axi`` now takes the access only with its valids high at that edge and otherwise
returns to idle.

``clk_half`` and each partition's ``clk_mac`` are outputs of ``clk_core`` registers. In RTL
simulation such a clock rises after the core registers of the same edge have updated, so a
core signal that changes at a shared edge is taken new by the RTL and old by the netlist,
as static timing times it. Five groups did so: the register block's answers to the AXI
block (``access_done``, ``access_response``, ``access_read_data``, ``access_allowed``),
``mac_reset``, ``credit_request`` and the TX hold flags (``hold_valid``, ``hold_sof``,
``hold_eof``), the last three through their reset only. The answers now change only where
``half_phase`` (the phase register beside ``half_sync_q``, which had no load) shows no
``clk_half`` edge, and the partition's signals are set or cleared in reset only where
``mac_count`` is not 1.

The group-table macros were the capture registers of a ``clk_half`` to ``clk_core``
crossing that no report measured, since the crossing-skew report left out every capture on
an SRAM. The register block now registers the table access on ``clk_core`` in the odd
cycle before its slot, and the crossing-skew report fails where a crossing ends at an SRAM
pin. ``make crossing-memory`` applies that rule to the synthesis netlists in CI.

Tests and results
-----------------

=====================================  ==================================  ==================
test                                   before the fix                      after
=====================================  ==================================  ==================
bench ``resets``: a write withdrawn    fails: GROUP[950] reads 00000cd4    passes
by ``axi_aresetn`` (bench of 5fa9829   at cycle 6480
on the RTL of 9bcc0b9)
RTL assertions at the sampling edges   fails in all 12 bench runs          passes, 16 of 16
(RTL of 9bcc0b9 with the assertions,   (``half_edge_done``, and            bench items
commit 793251b)                        ``half_edge_response`` in table)
the same assertions on the RTL with    fails in ``resets``                 passes
the register block and ``mac_reset``   (``mac_edge_credit_request`` at
fixed (commit 01b1311)                 1,379 ns) and ``reset_sweep``
                                       (``mac_edge_hold_control`` at
                                       856 ns)
``make crossing-memory`` on the        fails at 23 pins of each of the     passes, and fails
synthesis netlists                     four group-table macros (addr_in,   on its bad case
                                       wd_in, ce_in, we_in from clk_half)
=====================================  ==================================  ==================

``make cycle-agreement`` (RTL against the synthesized netlists, cycle by cycle at the
AXI4-Lite and MAC ports, netlist registers taking the value from before a shared edge)
reads 36,560 differences in 73 of 74 signals on the RTL of 9bcc0b9 and its own netlists.
The first is every port's ``rx_ready`` and ``tx_ready`` falling after the first ``rst_n``
at cycle 126 in the RTL and 131 in the netlist, then ``axi_arready`` from cycle 383 (the
first access after the table clear), and in the resets released on the odd ``clk_half``
phase every GROUP write answers 4 cycles after AWREADY in the RTL and 6 in the netlist. On
commit 3af9edb it reads no difference over cycles 118 to 5885 (244 AXI accesses, 88 flits
in and 136 out; 871 s at one thread), and it fails on its bad case (``axi_bvalid`` differs
in 268 cycles). The same check with full18's routed partition netlist in place of the
synthesized one also reads no difference.

The own four-state check then failed on the RTL of 5fa9829 (40 failures in 65 control
outputs, every ``rx_ready`` and ``tx_ready`` unknown): ``mac_reset`` was set only where
``mac_count`` is not 1, and ``mac_count`` runs unknown in simulation until the release
edge restarts it. Commit af6ca52 also sets ``mac_reset`` on the release edge, at which
``clk_mac`` does not rise either. In two-state logic this changes nothing, since a reset of
four core edges has set ``mac_reset`` before its release. The check then passes (65 control
outputs known, the last at cycle 4 after the release).

The cycle agreement leaves these unchecked: the first 117 cycles (the power-up reset, before
which the RTL holds unknown values that the netlist need not share), test mode and a stopped
``half_sync``, receive traffic on ports 4 to 7, and the clock-gate and high-latch models,
which the synthesized netlists do not use (the latch and scan-flop models run only when a
routed partition netlist is given by hand). After the first difference the two runs drift
apart, so the later counts include knock-on differences. Its argument parsing and its
elaboration step repeat those of the four-state check.

On commit 3af9edb, ``make -j2 THREADS=2 PORT_VIEWS=views ci`` passes on a clean clone with
an empty HOME, the cycle agreement and its bad case among its targets.

full18
------

full18 is built from commit 5fa9829, whose RTL differs from the later commits only in the
set condition of ``mac_reset`` above.

The partition signed off (SIGNOFF PASS, 26 checks): setup +19.4 ps at SS, hold +7.2 ps at
FF in shift, 18,395 logic and 21,181 placed cells, 62.2% utilization, IR drop 0.15%, 11.07
mW. Its stages took 50 minutes at twelve threads (route 650 s, ECO 1,363 s).

The top ran through placement, the tree stage (359 s) and the global stage (954 s). The
trunk to the partitions, routed first, read 147.9 ps on its extraction against 202.6 ps on
the placement estimate, and the trees balanced to 464.2 ps at the partitions (229.1 ps at
their pins), the registers at 428.2 ps. The global stage left no congested gcell before or
after its repairs, and read setup -371.2 ps before them and +20.5 ps after, hold -9.9 ps
(SS, global-route parasitics). full14's global stage read -74.8 ps after its repairs.

The detailed route did not converge. Its violations after each iteration:

=========  ======  =====  =====  =====  =====  =====  =====  =====  =====  =====
iteration  1       2      3      4      5      6      7      8      9      10
=========  ======  =====  =====  =====  =====  =====  =====  =====  =====  =====
full18     6,170   4,352  2,252  1,760  1,627  1,551  1,517  1,487  1,430  1,356
=========  ======  =====  =====  =====  =====  =====  =====  =====  =====  =====

full14 had 89 at its fourth iteration. At the sixth, 665 of the 1,627 were shorts on M6
and 243 end-of-line keep-outs on M6. The stage was stopped after its tenth iteration (about
seven minutes each, 22 GB).

The first iteration was run again on the same global database with the router's report
written (the same 6,170 violations). 1,209 of them lie on M6, and 1,129 of those lie
between x = 250 and 350 um and y = 105 and 140 um, the band of the four group-table
macros (x = 273 to 343 um), whose obstructions cover M1 to M4, so that M6 is the only
horizontal layer across them. The nets named most are ``wr_data`` (600 markers),
``bank_column[*].u_bank_column/write_word`` (147) and the group table's ``macro_data``
(78), the write data that crosses the strip from the centre to the bank pairs at both
ends. The global route sets no adjustment on M6 and M7, as in full14.

Three changes since full14's route lie on this path: the trunk routed first (its 16 M6
segments lie at y = 88 um, outside the band, and touch no supply strap), the repairs of
the global stage inside the incremental route (commit 0ab2169, never routed in detail
before full18), and the table access registered in the register block.

x18a: a new global route of the repaired netlist
------------------------------------------------

In the trial ``x18a`` the same global database was routed again from the start with the
global stage's settings (7 min 54 s, no overflow, M6 at 25.6% against 25.57%) before the
filler and the detailed route, at twelve threads:

=============================  ========  =========  ======  ======  ==============
after iteration                0         1          2       3       M6 after 1
=============================  ========  =========  ======  ======  ==============
full18 (incremental guides)    29,478    6,170      4,352   2,252   1,209
x18a (new global route)        19,584    2,091      1,197   104     47
=============================  ========  =========  ======  ======  ==============

x18a stopped at its third iteration, as set, with 104 violations (full14: 89 at its
fourth), so its convergence to none is not shown.

The guides of the repairs' incremental routes are therefore the cause, and not the trunk or
the register block. The global stage now ends with a new global route of the repaired
netlist, and reports its timing on that route.

That costs setup. The new global stage, run by hand from full18's tree (``x18b``, three
threads), read the same figures as full18 up to its repairs (setup +20.5 ps after them),
and then on the new route's parasitics setup -227.0 ps (TNS -12,326.9 ps) and hold -35.0 ps
at SS, with no congested gcell. The worst path is a lane from bank column 0 to port column
6, 161.5 ps of it on one lane net behind a BUFx16f. The repairs had been made on the
incremental routes, which gave such nets their M6 tracks over the group-table macros, and
the new route, which the detailed router can follow, takes them elsewhere.

A setup repair on the new route's parasitics, inside an incremental route as in the stage
(``x18c``, by hand on x18b's database at twelve threads: 1,280 cells resized, 167 buffers),
took setup to -70.4 ps (TNS -253.1 ps) and hold to -15.5 ps at SS, with no congested gcell.
Whether the detailed router can follow its incremental guides, and the ECO after it, are
not tried, and no whole build has run with the new route.

full19: the partition of the final RTL
--------------------------------------

``full19`` (``make THREADS=3 signoff-mcr_port`` on a clean clone of commit 2bb91e5, three
threads beside full18) took the partition of the final RTL through its stages (route
2,068 s, ECO 4,829 s) and sign-off: 26 checks pass, setup +22.1 ps at SS, hold +0.4 ps at
SS in shift, 18,342 logic and 21,001 placed cells, IR drop 0.12%, 11.03 mW. Its ``record`` check
fails, since it ran without ``--record`` on a clone whose ``runs/signoff.csv`` held
full14's figures (``bench_workload_from_ns`` 1,775 against 1,556). Its worst hold is
6.8 ps below full18's (+7.2 ps at FF in shift), at another thread count.
