The first whole build, and the top's clock trunk routed first
=============================================================

The clean build ``full14`` (``make -j2 RECORD=--record signoff`` on a clean clone, brought
to commit 574d172 for its last stages, whose scripts for the stages that ran then were
those of commit 62ec6d6) finished this session: it is the first whole ``make signoff`` from
a clean checkout that ran to its end. Its flat timing was then read for the causes of the
top's clock misses, and the tree stage was changed and tried at the tree stage and at global
route on copies of full14's placed top (builds ``x15`` to ``x15d``, run by hand with the
make rule's command lines from copies of the working tree, at four and six threads; x15b
and x15c were earlier states of the change in x15d, stopped once it replaced them).

full14
------

The partition signed off again (SIGNOFF PASS, 26 checks, the same figures and database as
full12). The top's ECO chain, five sessions each a make stage of its own, read on each
session's own extraction:

=========  ====================================  ==========  ===================
session    repairs                               setup (SS)  hold
=========  ====================================  ==========  ===================
eco1       func SS: port_skew design setup hold  -28.66 ps   -3.33 ps (SS)
eco2       func SS: far_sinks design setup       +11.71 ps   -12.63 ps (SS)
           late_nets slow_nets hold
eco3       func FF: hold (guarded)                           -70.82 to +3.33 ps (FF)
eco4       shift FF: hold (guarded)                          -27.85 to -1.32 ps (FF)
eco        func SS: late_nets slow_nets hold     -68.46 ps   +48.28 ps (SS)
=========  ====================================  ==========  ===================

Sign-off of the top (1.6d, in full) is SIGNOFF OPEN with 26 checks passing, among them
``levels``, ``clocks``, DRC, LVS, routing, IR drop, power, the 24 gate-level runs,
equivalence, RTL and mutants. It is open on:

* slack: setup -68.5 ps at SS in func at 20 of 13,877 endpoints; hold -0.8 ps at FF in func
  (2 endpoints) and -4.8 ps at FF in shift (7 endpoints), both from ``scan_in[3]`` into
  ``u_scan_ports/_35_/SI``, the place where x1h missed by -0.4 ps and -5.3 ps;
* electrical: the 'tool:' row of ``port_buffers`` (the own check passes).

The own scripts fail in ``flat_timing`` (14 failures, below) and in the per-partition report
of ``make crossing-skew`` (``clk_half`` 33.8 ps at SS and 74.5 ps at FF; every partition
38.9 ps at SS and 31.0 ps at FF); the rest pass, and each fails on its bad case.

full14 was made by several invocations of make over two working sessions, each going on
from the stages that had ended (the top's third ECO session ran twice, once before and once
after the far clock sinks moved to the second). Its stage times: the partition about 55
minutes; the top's placement and trees 20 minutes, global route 47 minutes, detailed route
37 minutes, the ECO sessions 18 to 43 minutes each, the final stage one minute and the
top's sign-off 32 minutes, then the own scripts and the hand-off views. With the seven sessions
now in the chain, a whole build is about eight hours, longer than a working session.

The setup miss is the one x1f had before its hand session H4. The first session at FF met
hold with 567 buffers, eight of which sit on the worst path, from the ``clk_half`` register
``u_ctrl/u_axi/_485_`` through the register block into the write enable of group-table
SRAM 0 (about 250 ps of buffers at SS). The guard read setup at -158.6 ps under its derate
before that repair; on paths that already fail under it, it has no slack left to hold
against, which is read from the figures and was not traced in the repair itself. The chain's
last session at SS did not repair setup. The make rule's chain now has three more sessions,
as x1 had by hand: at SS in func the hold buffers on failing setup paths are removed and slew
and setup repaired (``hold_buffers design setup late_nets slow_nets hold``), then hold at FF
in func and in shift again.

The hold miss at ``scan_in[3]`` is one that the ECO could not see. The constraints give an
input budget against the register nearest the clock's mean arrival (``-reference_pin``),
and the ECO read them as soon as it opened the database, before the extraction, so it took
another register than sign-off does. On full14's final database with sign-off's FF
extraction, the hold at ``u_scan_ports/_35_/SI`` reads +16.5 ps (input delay 325.0 ps) with
the constraints read first and -0.8 ps (307.7 ps) read after the extraction, which is
sign-off's figure. The ECO now reads its constraints after the extraction; run on full14's
last database with no repair, its report reads hold at FF -0.80 ps and -1.01 ps in all, as
sign-off does. The tree stage and the global stage still read them on estimates.

Flat timing
-----------

``make signoff-own`` on full14 (extracted parasitics, both levels' final netlists):

===========================================  ===============  ===============  ======
figure                                       SS               FF               limit
===========================================  ===============  ===============  ======
``clk_core`` insertion                       735.3 ps                          600 ps
``clk_core`` skew (dividers left out)        199.6 ps         146.7 ps         100 ps
crossing skew in ``u_port4`` to ``u_port7``  62.2 to 83.9 ps  66.2 to 84.4 ps  50 ps
crossing skew in ``u_port0`` to ``u_port3``  38.9 ps          31.0 ps          50 ps
crossing skew at the top's ``clk_half``      33.2 ps          74.0 ps          50 ps
hold in shift                                                 -21.6 ps         0
===========================================  ===============  ===============  ======

The 735.3 ps belongs to one register, ``bank_column[4].u_bank_column/_1378_``, behind the
buffer that ``far_sinks`` gave its clock pin for slew; the other top registers reach at most
about 640 ps (late arrival with the constraints' derate). The worst crossing in each far
partition pairs the top's scan-out register of that chain with the partition's last
``clk_mac`` scan flop (``u_tx_mac/_544_``). The shift hold misses are 36 AXI outputs, whose
budget in flat timing counts from the mean arrival of ``scan_clk`` over every register,
the partitions' too, and 10 registers of ``u_port7``.

Mean arrivals at SS on the extraction, against the tree stage's placement estimate:

=====================================  ================  ==================
group                                  tree stage        routed, extracted
=====================================  ================  ==================
top registers                          514.6 ps          545.8 ps
``clk_half`` registers                 494.2 ps          519.6 ps
partition clock pins                   270.5 ps          350.5 ps (335.3 to 364.9)
partition registers                                      579.5 ps
=====================================  ================  ==================

The trunk to the partitions gained 80 ps from its estimate and spread by 30 ps between the
near and the far four partitions. On x1h's routed top its nets carried no non-default rule
and ran largely on M4 and M5 with detours: ``clk_trunk_1``, from the root node to two
repeaters about 80 um away on either side, had 375 um of wire (M5 174 um, M4 91 um). On
full14's global route the trunk read 388 to 447 ps at the pins.

The ``clk_half`` line is mostly cells, and scales with the corner more than the wire-heavy
register tree (FF over SS 0.50 against 0.59 at the tree stage), so balanced at SS it came
55 ps early at FF: the means at the tree stage were 20.7 ps apart at SS and 54.9 ps at FF.

The trunk routed first
----------------------

The tree stage now routes the 17 trunk nets on their own before any other net, on M6 and M7
(``set_nets_to_route``, then ``global_route`` and ``detailed_route``), and marks them
``dont_touch``. The global router skips a net that has wires and counts the wires as
blockage, and the detailed router keeps them: in a trial on full14's tree (with a rule of
twice the width and spacing) the trunk's wires came unchanged through a whole global route
(no congested gcell) and through the detailed route of a window of 8,479 nets across the
trunk (no violation). On its own extraction the trunk took the pins to 238 to 243 ps with
full14's root arrival (against 388 to 447 ps at global route), the near and far partitions
within 5 ps.

The trunk keeps the default width and spacing. Twice the width broke the deck's M6.W.3 and
M7.W.3 (a width of an even multiple of the minimum) at four short hops to M7. Three times
the width passes the deck, and the tree and global stages of full15 ran with it, but its
whole detailed route held at about 380 shorts on M6 from its second iteration on (1,284
violations at the sixth, where full14 had 89 at the fourth): the router reads a routed wire
back at the default width and routes the other nets against it. The kit's extraction rules
hold one width a layer, so a wider wire gains nothing in sign-off's figures; the gain is
the layer and the straight path. full15 was stopped in that route and started again from
its tree stage with the default rule.

The balance then counts the trunk by its extraction (150.0 ps from its root's input to the
pins, against 198.2 ps on the placement estimate), in an openroad process of its own since
extraction drops the router's patches, and balances the register and ``clk_half`` trees as
they will arrive once routed (31 ps later than at the tree stage, from the table above).
A new step at FF then adds delay cells to the ``clk_half`` line until its offsets at the two
corners are split evenly.

=====================================  =============  =============  =============
tree stage, SS (FF), placement         full14         balance_half   trunk routed
estimate                                              alone (x15)    first (x15d)
=====================================  =============  =============  =============
partitions (pins plus the partition)   503.9 ps       503.8 ps       455.7 ps
partition pins                         270.5 ps       270.4 ps       222.3 ps
top registers                          514.6 ps       514.6 ps       419.0 ps
                                       (304.4 ps)     (304.3 ps)     (256.6 ps)
``clk_half`` registers                 494.2 ps       539.9 ps       441.1 ps
                                       (249.5 ps)     (272.4 ps)     (223.4 ps)
registers minus ``clk_half``           +20.7 ps       -25.3 ps       -22.1 ps
                                       (+54.9 ps)     (+31.9 ps)     (+33.2 ps)
=====================================  =============  =============  =============

At the tree stage the worst crossing pair of the register block and ``clk_half`` then reads
36 ps at SS and 48 ps at FF (the block's own registers spread over 407.5 to 439.7 ps at SS
and 246.9 to 270.1 ps at FF), so that spread, not the line, now sets the crossing at FF.

The global stage on x15d (six threads; full14 ran at twelve) routed with no congested gcell,
the trunk's wires kept:

==============================  ==================  ==================
global stage, SS                full14              x15d
==============================  ==================  ==================
setup before the repairs        -427.2 ps           -372.3 ps
                                (TNS -91,549.7 ps)  (TNS -127,752.4 ps)
setup after the repairs         -74.8 ps            -27.9 ps
                                (TNS -342.8 ps)     (TNS -66.3 ps)
hold                            -61.7 ps            -15.7 ps
==============================  ==================  ==================

x15d's worst path after the repairs is the lane from bank column 0 to port column 7, which
launches at 506.4 ps and captures at 432.8 ps, the two ends of the register tree. x15
(``balance_half`` alone) was stopped in its global stage, whose ``repair_design`` had run
on one thread for over 70 minutes without a line of progress; that was not looked into.

Far clock sinks
---------------

``far_sinks`` had given full14's far clock sink (``bank_column[4]``'s ``_1378_``, hung 61 um
from its leaf) a buffer on its leaf's net, which kept the long wire ahead of it, and its
clock came 95 ps after every other top register. Two other ways were tried on full14's
first ECO database, each in a session at SS with ``far_sinks`` alone:

* a buffer beside the register fed by its leaf's input net: the register's clock came at
  630.4 ps (late arrival at SS, in line with the others), but the rerouted input net slowed
  its other leaves by 5 to 15 ps, and setup went from -28.7 ps (TNS -226.7 ps) to -42.9 ps
  (TNS -511.8 ps) on the lanes that those leaves launch;
* a move to a nearer leaf that arrives earlier, where the register's inputs keep setup slack
  for it: the register had 697 ps of setup slack at D, and moved 5.3 um to a leaf that
  arrives 72.6 ps earlier, two clock nets touched.

The step now moves a far sink to the nearest leaf within 40 um that arrives at most 10 ps
later or earlier by up to its inputs' setup slack less 100 ps, and feeds a buffer from the
leaf's input net only where no leaf serves. The move's session routed clean and read setup
-28.65 ps (TNS -226.35 ps) against -28.66 ps (TNS -226.72 ps) before it, and the register's
clock came at 552.0 ps (late arrival at SS) with 20.2 ps of slew.

What was not run
----------------

No build has routed the top with these changes, so flat insertion, skew and the crossings
on them are not known; the table above is the tree stage's estimate. The global stage's
estimate reads the trunk with no wire parasitics (the global router builds no route for a
net that has wires), so its repairs see the partitions' clocks about 37 ps early; the ECO
sessions, on extraction, see them as routed. The hold sessions of the tree stage read the
trunk by its placement estimate, 48 ps late. The later ECO sessions of the chain were not
tried. The crossing at the scan-out registers of ``u_port4`` to ``u_port7`` and the far
clock sink behind its own buffer were not changed.

A clean build of these changes (``full15``, ``make -j2 RECORD=--record signoff`` on a clean
clone of commit d9d1004, brought to the later commits before its ECO and again before its
second tree stage) signed the partition off again (PASS, the same database as full14's). Its
first tree and global stages read x15d's figures; it was started again from the tree stage
with the trunk at the default rule (157.1 ps extracted, balance target 462.7 ps). Its second
global stage then sat in ``repair_design`` for over an hour, as x15's had: a gdb backtrace
showed each new repeater's parasitics asking for a global route of the dirty nets
(``est::ensureWireParasitic``, ``grt::updateDirtyRoutes``,
``FastRouteCore::check2DEdgesUsage``). With ``repair_design`` inside the incremental route,
the same tree-stage database (x15f, eight threads) passed the whole global stage in 28
minutes: setup -22.5 ps (TNS -42.3 ps) after the repairs, no congested gcell. Its estimate
read hold at SS -85.7 ps before and after the repairs, where the placement estimate of the
same database reads +28.4 ps; the endpoints were not looked up (the global stage repairs no
hold, and it reads the trunk with no wire). full15 was started again with that change from
its global stage, and its state is for the next record.
