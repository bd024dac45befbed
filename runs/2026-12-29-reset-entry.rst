Reset entry, the register tree's upper nets and build full22
============================================================

Reset entry
-----------

In the ``clk_mac`` phase in which ``pN_mac_clk`` rises at E0 and E0+4 (E0 the first edge
that samples ``rst_n`` low at the top's pin), ``mac_reset`` was first set at E0+5, one edge
after the first ``clk_mac`` edge at which the partition's core is in reset, so the MAC
registers could take a beat and a credit there. ``mac_reset`` is now set from the
partition's pin register as well as from its reset register, still only on an edge at which
``clk_mac`` does not rise (commit 412c5c3).

The bench run ``reset_sweep`` now ends with ``rst_n`` pulses of 4 to 8 edges in each of the
four phases, with a beat and a TX credit offered at every ``clk_mac`` edge, and checks at
the pins that both readies are low from the first rising ``clk_mac`` edge at or after E0+4
until their specified rise, then restarts traffic against the model. Verilator, by hand:

==========================  ===================================================
RTL                         result
==========================  ===================================================
412c5c3^ (before the mend)  BENCH FAIL, 5 errors, all in phase 0, one per length
412c5c3                     BENCH PASS, readies low from E0+4, E0+5, E0+6 and
                            E0+7 in phases 0 to 3 (E0+9 at 4 edges in phase 3)
==========================  ===================================================

::

    BENCH ERROR at cycle 38671: rst_n of 4 edges, phase 0: ports 0 1 2 3 4 5 6 7 rx_ready 1 tx_ready 1 at E0+4, not low from E0+4

``reset_sweep`` grew from 38,545 to 94,769 cycles. The AXI4-Lite block was read for the
same case: it can take an address up to two ``clk_half`` cycles after ``rst_n`` is
sampled low, which the interface specifies, and the register block answers such an access
with SLVERR from its reset branch, so it was left as it is.

The register tree's upper nets
------------------------------

The tree stage of commit 692d1b2 routed all 119 nets of the register tree above the leaves
with the partition trunk, and full21's global stage stopped with DPL-0036 inside
``repair_design`` on two repeaters of ``port_column[4].u_column``. The trial ``x22`` (that
stage again on full21's tree database, four threads) stopped the same way. The failed
repeater of ``port_wr_addr[34]`` sat at (337.7, 27.3) um, inside partition 4, on the
first global route of that net, which left the partition's pin at (340.5, 86.6) um on M7,
ran down over the partition to y = 10 um on M6 and came back up to its load at
(296.7, 92.0) um. full20's route of the same net went down to y = 58.7 um. The 64 nets
into the leaf buffers lie in the column band beside the partition-to-column buses, so the
tree stage now routes only the 55 nets above them with the trunk (commit c99fd98).

The trial ``x22b`` ran that tree stage and the global stage on full21's stitched database
(four threads) up to its first setup repair:

==============================  ==========  ===========  ==========  ===========
build                           first route              after repair_design and
                                                         the first setup repair
------------------------------  -----------------------  -----------------------
                                setup ps    TNS ps       setup ps    endpoints
==============================  ==========  ===========  ==========  ===========
full20 (tree routed with all)   -444.4      -112,462.2   -102.6      40
full21 (119 nets first)         -356.0      -79,028.7    stopped (DPL-0036)
x22b (55 nets first)            -449.5      -76,872.7    -25.3       5
==============================  ==========  ===========  ==========  ===========

Hold on the first route read -39.7 ps in x22b against -100.6 ps in full20. The worst
endpoints of x22b's first route are bank SRAM data inputs, which ``repair_design`` then
buffers. ``repair_design`` legalized and placed every repeater.

The ``clk_half`` tree is now balanced against the 106 core registers that exchange data with
``clk_half`` registers. On the placement estimate their mean lay 0.8 ps (x22b) and 3.7 ps
(full22) from the mean of every register, so the routed crossing skew that full20's
report showed (55.2 ps at SS, 65.2 ps at FF) does not come from the means.

Clock slew
----------

The ECO's ``far_sinks`` moves a register clock pin over 60 ps of slew at SS, the sign-off
limit at the slow corner, in place of 80 ps (commit 499dba2). full20's two pins over the
limit read 76.5 and 71.1 ps at SS and sat 55 and 80 um from their BUFx8 leaves; every other
register clock pin read 55 ps or less at SS.

Build full22
------------

``full22`` is a clean clone of commit 412c5c3, brought forward by ``git pull`` between
stages, at twelve threads. Its first partition signed off on every check but slew:

::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 20 pins over; worst u_write_stage/_10112_/A2 0.3399 ns (at most 0.32)
            fail slew/func/FF: 22 pins over; worst u_write_stage/_10112_/A2 0.3542 ns (at most 0.32)

The loads belong to ``u_write_stage/net263``, a BUFx10 (``place263``) with 62 loads, which
read 389.7 ps at FF already on the route stage's extraction and 338.8 ps after the ECO. The
partition's route stage repaired setup on the global route's estimate but not slew. On that
estimate the net read 363 ps at SS, and ``repair_design`` there split it with one buffer
(131 ps). The route stage now runs ``repair_design`` before its setup repair (commit
a19f561). Setup read +31.3 ps and hold +8.1 ps in that sign-off. Its mutant survivors were
8, 26, 92, 102 and 108, as recorded in the mutants record, and the bench, the 24 gate-level
runs and coverage passed with the new ``reset_sweep``.

The top's tree stage on that partition took 796 s and was stopped in the global stage, and
the build was started again from the partition's route stage with commit a19f561. That
route stage took 945 s and read +29.5 ps of setup on its extraction. The ECO stage then
stopped in its third session (shift at FF), where the hold repair put 194 buffers beside
the MAC pins' registers (hold -11.7 ps before it) and the incremental global route gave
up with GRT-0232. The session now leaves that congestion to its detailed route (commit
e429283), which cleared it in 21 iterations, and the ECO stage took 7,848 s in all. The
partition then signed off:

::

    SIGNOFF PASS mcr_port: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

Setup read +31.2 ps and hold +9.4 ps, and the mutant survivors were 8, 26, 92, 102 and
108, since that sign-off ran the bench before the fall-edge check of reset entry.

The top's stages on that partition, with the register tree's upper nets routed with the
trunk, ran through without a stop:

==========================  ========  ==========  ==========  =============================
stage                       time s    setup ps    hold ps     note
==========================  ========  ==========  ==========  =============================
global, first route         2,052     -484.7      -45.5       no congested gcell
global, after its repairs             -50.3       -41.4       986 + 336 + 83 buffers
route (extraction, SS)      2,353     +0.3        +0.5        0 violations, 5 iterations
eco1, func SS               1,453     +3.7        +9.5
eco2, func SS               1,346     +4.4        +9.5        far_sinks: no pin over 60 ps
eco3, func FF               1,335                 +12.5       from -23.1 ps
eco4, shift FF              1,605                 +8.7
eco5, func SS               1,211     +4.7        +44.8
eco6, func FF               1,071                 +15.0
eco7, shift FF              1,111                 +9.3
==========================  ========  ==========  ==========  =============================

full20's detailed route took 5,733 s and 21 iterations, and its ECO chain ended at -29.4 ps.
The top's sign-off (with ``--record``, on the bench of commit 39e6040):

::

    OPEN  electrical   12 of 13 items passed, 360 s
            fail port_buffers: 4200 ports meet logic with no buffer or pad between: p0_mac_clk, ...
    PASS  slack        36 of 36 items passed, 363 s
    SIGNOFF OPEN mcr_top (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

Setup reads +4.7 ps at SS, hold +4.7 ps (shift at SS), +15.0 ps (func at FF) and +9.3 ps
(shift at FF). Clock slew reads 50.6 ps at its worst pin, IR drop 0.94%, and DRC and LVS
pass. The only open item is ``port_buffers`` on its 'tool:' row, where the black-box
partitions are read as before and ``checks/port_buffers.tcl`` passes.

The project's own flat timing of the two levels' final netlists fails three items:

==========================================  ==============  ==============  ========
item                                        SS              FF              limit
==========================================  ==============  ==============  ========
setup, func                                 +4.7 ps         +227.9 ps       0
hold, func                                  +27.0 ps        +9.4 ps         0
hold, shift                                 +39.5 ps        -15.9 ps (31)   0
``clk_core`` insertion                      577.8 ps        350.5 ps        600 ps
``clk_core`` skew                           122.1 ps        80.1 ps         100 ps
crossing skew, ``clk_mac`` in each port     30.7 ps         30.7 ps         50 ps
crossing skew, ``clk_half``                 89.7 ps         12.4 ps         50 ps
==========================================  ==============  ==============  ========

The ``clk_half`` pair is ``u_ctrl/u_axi/_695_`` (late arrival 553.4 ps at SS) and
``u_ctrl/u_regs/_9236_`` (463.7 ps), a register on an early leaf of the register tree.
The ``clk_half`` line after its divider is a chain of ten BUFx2 RVT cells, which scales
from FF to SS more than the LVT register tree, so the skew that is 12.4 ps at FF grows
to 89.7 ps at SS. The flat crossing skew in ports 4 to 7 that full20 read (52.7 to 88.8 ps)
came from scan-input pairs, which the check now leaves out. The hold misses in shift at FF
are the 31 ``axi_rdata`` outputs, as in full20 (-15.9 ps at ``axi_rdata[24]``), whose
budget counts from a register of mean ``scan_clk`` arrival, which in flat timing is a
partition register.

The clk_half line on the extraction
-----------------------------------

The new stage ``half`` (commit a3a2eeb) was run by hand on full22's ``eco.odb`` with the
committed script and the make rule's commands, and make then went on from it. Measured on
the last session's extraction, in a session per corner, over the 1,457 crossing pairs at
SS and 1,469 at FF (``clk_half`` register's late arrival less its core partner's):

=======  =================  ==============================  =======================
corner   offsets ps         second and third line cells ps  expected with two out
=======  =================  ==============================  =======================
SS       +57.8 to +89.7     31.1 and 25.6                   +1.2 to +33.1
FF       -12.4 to +10.8     14.8 and 12.6                   -39.9 to -16.7
=======  =================  ==============================  =======================

One cell out would leave 58.6 ps and three 52.3 ps, so the stage took two, for an
expected 39.9 ps at FF. The line's input net was routed again in one detailed route
(0 violations after 3 iterations, 27 minutes on eight threads beside other runs), and the
session's extraction read setup +4.7 ps and hold +44.8 ps at SS.

The top's final stage and sign-off then ran again on that database:

::

    SIGNOFF OPEN mcr_top (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

Setup reads +4.7 ps at SS and hold +4.7 ps (shift at SS), +15.0 ps (func at FF) and
+9.2 ps (shift at FF), as before. The project's own flat timing on the new sign-off's
extraction read the ``clk_half`` crossing at 45.1 ps at SS and 35.4 ps at FF, against the
expected 39.9 ps, and fails on two items: ``clk_core`` skew 122.3 ps at SS and hold in
shift at FF -16.0 ps at the same 31 ``axi_rdata`` outputs. A flat session at SS that
listed every register's late ``clk_core`` arrival (the divider registers left out, as the
check does) puts the skew between the levels: the top's 4,904 registers arrive at 455.5 to
520.4 ps (the earliest in ``u_ctrl/u_alloc``) and the partitions' 28,840 at 551.1 to
577.8 ps (the latest in ``u_rx_gearbox``). The tree stage's balance had the partitions
24.4 ps after the top's mean on its estimate (472.1 against 447.7 ps), so the trunk or the
partitions' own insertion comes out later on the extraction than the balance assumed,
which has not yet been traced.

The partition was signed off again in the same make run, on the bench of commit 39e6040
(SIGNOFF PASS, 26 checks, the same figures). Its mutant survivors are now 26, 92, 102 and
108, and mutant 8 is caught by test=reset_sweep.

``make crossing-skew`` on the new final database passed: 30.7 ps in every partition and
45.1 ps at SS and 35.8 ps at FF at the top's ``clk_half`` crossing (89.8 ps and 12.9 ps
before the stage ``half``), with no crossing that ends at an SRAM.
