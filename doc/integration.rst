Massif-MCR integration notes
============================

Massif-MCR is delivered as one hard block, ``mcr_top``, in ASAP7 at 1.0625 GHz. It is a
4:1 strip that lies between the host fabric to its north and the MAC row to its south.
It holds eight copies of the hardened port partition ``mcr_port`` in a row along its
south edge, port 0 in the west, and 20 SRAM macros in a band along its north edge. Its
function at the ports is specified in Massif-MCR interface, and its floorplan, clocks
and budgets in Massif-MCR specification.

The block is not signed off. Figures below name the run that produced them. The first
whole ``make signoff`` run was made on the first floorplan. The second floorplan
(Massif-MCR specification, Floorplan) was built, routed and signed off at both levels in
the second-floorplan build, whose record is in ``runs/``: the partition passes and the
top is open on slack, clocks and slew. The s6m build signed the same top layout off
again with the partition's corrected timing views and the MAC ports' shift budgets at
the pin: its hold at SS passes in both modes, and it stays open on setup, hold at TT and
FF, port skew and slew. Rows marked "not measured" were not read in any build.

Outline and layers
------------------

.. list-table::
   :header-rows: 1

   * - quantity
     - second floorplan, planned
     - first whole ``make signoff`` run
   * - die
     - 616.19 x 153.63 um, 94,665 um2
     - 581.58 x 152.55 um, 88,720 um2
   * - aspect
     - 4.01:1
     - 3.81:1
   * - partitions
     - 64.368 x 84.24 um, on a step of 76.032 um
     - 60.156 x 90.18 um, on a step of 72.144 um
   * - routing layers used
     - M1 to M7 (M1 to M5 inside the partitions)
     - M1 to M7

The abstract obstructs M1 to M7, so the chip can route over the block on M8 and above
only. The views are drawn with port 0 at the west end and the MAC pins on the south
edge, and the pin positions hold for the block placed without rotation or mirroring.

Pins
----

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - layer
     - pins
     - clock
   * - MAC port ``N`` (``pN_mac_clk``, ``pN_rx_*``, ``pN_tx_*``), ``N`` = 0 to 7
     - south, below partition ``N``
     - M5
     - 525 a port, 4,200 in all
     - ``clk_mac`` forwarded on ``pN_mac_clk``
   * - AXI4-Lite (``axi_aresetn``, ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``,
       ``axi_r*``)
     - north, write channels west and read channels east of ``clk_core``
     - M5
     - 111
     - ``clk_half``
   * - system (``clk_core``, ``rst_n``, ``half_sync``, ``irq``)
     - north, centre
     - M5
     - 4
     - ``clk_core``
   * - test (``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``)
     - north, centre
     - M5
     - 19
     - ``scan_clk``
   * - supplies (``VDD``, ``VSS``)
     - straps across the die
     - M7
     - one strap of each every 10.8 um, 54 of each in the first whole run
     -

The 134 north pins lie within 120 um around ``clk_core``, which sits at the centre of the
north edge, above the centre space of the top. Every signal pin lies on an M5 track,
at least 0.096 um from the next.

MAC row
-------

The MAC row abuts the south edge. Each MAC pin of the top lies straight below the
partition pin that it joins, on the same M5 track, and the two are joined by a wire
without a buffer, so the MAC ports are timed as the partition's own. In each port's
group the receive pins take the west half of the partition's width, ``pN_mac_clk`` the
middle and the transmit pins the east half. The position of every pin is given in the
generated pin table MAC pin order, which is written from the layout and changes with
the second floorplan.

The MAC row is held in reset until ``pN_rx_ready`` and ``pN_tx_ready`` rise, because
``pN_mac_clk`` can show one period of 3 to 6 ``clk_core`` cycles when ``rst_n`` is
released. While ``test_mode`` is 1 every MAC-facing control output is held low.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - frequency
     - notes
   * - ``clk_core``
     - ``clk_core``, centre of the north edge
     - 1,062.5 MHz (941.18 ps)
     - from the chip PLL, the only functional clock that enters
   * - ``clk_half``
     - none, divided by 2 in the top
     - 531.25 MHz
     - phase taken from ``half_sync``, times the AXI4-Lite ports
   * - ``clk_mac`` of port ``N``
     - ``pN_mac_clk``, output
     - 265.625 MHz
     - divided by 4 in partition ``N`` and forwarded with its MAC group
   * - ``scan_clk``
     - ``scan_clk``, north
     - 100 MHz
     - shift only, asynchronous to the others, carried by the forwarded clocks in shift

The three functional clocks are synchronous. The MAC budgets count from ``pN_mac_clk``
at the pin, so the MAC row needs no other copy of the clock. The budgets on ``clk_core``
and ``clk_half`` count from the mean clock arrival at the block's port registers, so the
chip must balance the fabric's registers against that arrival, which lies behind the
``clk_core`` pin by the block's insertion.

.. list-table:: Clock latencies at the pins
   :header-rows: 1

   * - from
     - to
     - SS
     - FF
     - run
   * - partition's ``clk_core`` pin
     - its ``mac_clk`` pin
     - 291.8 ps
     - 163.5 ps
     - first whole ``make signoff`` run, partition clock report
   * - partition's ``clk_core`` pin
     - its ``clk_mac`` registers, mean
     - 250.1 ps
     - 143.0 ps
     - same
   * - partition's ``clk_core`` pin
     - its ``clk_core`` registers, mean
     - 235.5 ps
     - 129.1 ps
     - same
   * - top's ``clk_core`` pin
     - mean arrival at the top's ``clk_core`` port registers
     - 520.2 ps
     - 308.7 ps
     - s8 build (second-floorplan layout after the top's ECO), sign-off's port skew item
   * - top's ``clk_core`` pin
     - latest ``clk_core`` register, flat (limit 600 ps)
     - 617.5 ps
     - 388.1 ps
     - s8 build, flat timing
   * - top's ``clk_core`` pin
     - latest ``clk_mac`` register of each partition, flat (limit 700 ps)
     - 619.2 to 636.3 ps
     - 392.9 to 408.6 ps
     - same
   * - top's ``clk_core`` pin
     - ``pN_mac_clk`` for each ``N``, ``func`` (``clk_mac_N``)
     - 619.0 (``p7``) to 635.0 ps (``p1``)
     - 384.4 (``p5``) to 399.0 ps (``p1``)
     - s6m build (second-floorplan layout), sign-off's clock origins
   * - top's ``scan_clk`` pin
     - ``pN_mac_clk`` for each ``N``, ``shift``
     - 657.5 (``p7``) to 673.5 ps (``p1``)
     - 404.5 (``p5``) to 419.1 ps (``p1``)
     - same

The forwarded clock reaches the partition's pin 41.7 ps (SS) after the mean of its
MAC-side registers. The first whole run read 937.2 ps of flat ``clk_core`` insertion on
the top (SS), against the limit of 600 ps, on a trunk balanced before routing, so its
top-level latencies are not given here.

``half_sync``
~~~~~~~~~~~~~

The control fabric gives its ``clk_half`` phase on ``half_sync``, a ``clk_core`` input
timed at 0.47 ns. It is 1 in the ``clk_core`` cycles in which the fabric's ``clk_half``
is high. A port register on the balanced core tree captures it, and the divider follows
it from the third ``clk_core`` edge after it starts toggling, whatever the resets do.
``clk_half``, and with it the AXI4-Lite block, runs only while ``half_sync`` toggles in
every cycle. ``half_sync`` may stop or start only while the AXI4-Lite port is idle (no
valid high and no response outstanding), because ``clk_half`` makes one rising edge
after the fabric's last and misses its first after a restart.

Resets
------

Both resets are synchronous and active low.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum length
     - clears
   * - ``rst_n``
     - ``clk_core``, 0.47 ns
     - 4 ``clk_core`` edges (one ``clk_mac`` period)
     - the core domain of the top and of every partition, every ``clk_mac`` domain, the
       counters and interrupt registers, and the group table by the clear that follows
   * - ``axi_aresetn``
     - ``clk_half``, 0.94 ns
     - 2 ``clk_half`` edges
     - the AXI4-Lite interface alone

After ``rst_n`` is released, cycle 0 being the first edge that samples it high:

#. The top's core domain leaves reset by cycle 2 and the partitions by cycle 4.
#. The top clears all 1,024 group-table entries in 256 cycles and then sets
   ``STATUS.table_ready``. Until then the AXI4-Lite block accepts no address.
#. ``pN_rx_ready`` and ``pN_tx_ready`` rise at the 41st ``clk_core`` edge after cycle 0,
   the eighth ``clk_mac`` edge after the partition's ``clk_mac`` domain leaves reset.
#. Once the table is clear, each port gives its MAC one RX credit per empty cell. The
   MAC grants its TX credits after ``pN_tx_ready`` rises.

``axi_aresetn`` alone leaves traffic, the counters and the group table as they are. No
reset stops a divider. Functional use after scan shift starts with the release of both
resets.

Port budgets
------------

The budgets are those of the top's constraints, one SDC for each mode. Delays on
``clk_core`` and ``clk_half`` count from the mean clock arrival at the port registers,
and delays on the MAC ports from ``pN_mac_clk`` at the pin. Setup uncertainty is 3% of
each period and hold uncertainty 8 ps. Inputs are driven by ``BUFx4_ASAP7_75t_R``, and
outputs see 4 fF on the MAC ports and 10 fF on the others.

.. list-table:: Port budgets (ps)
   :header-rows: 1

   * - mode
     - ports
     - clock
     - input max / min
     - output max / min
   * - ``func``
     - ``pN_rx_data``, ``pN_rx_valid``, ``pN_rx_sof``, ``pN_rx_eof``, ``pN_tx_credit``
     - ``clk_mac_N`` at ``pN_mac_clk``
     - 1,500 / 0
     -
   * - ``func``
     - ``pN_rx_credit``, ``pN_rx_ready``, ``pN_tx_data``, ``pN_tx_valid``,
       ``pN_tx_sof``, ``pN_tx_eof``, ``pN_tx_ready``
     - ``clk_mac_N`` at ``pN_mac_clk``
     -
     - 1,500 / 0
   * - ``func``
     - ``pN_mac_clk``
     - ``clk_core``
     -
     - 0, which bounds the forwarded clock to one core cycle
   * - ``func``
     - AXI4-Lite inputs, ``axi_aresetn`` among them
     - ``clk_half``
     - 940 / 0
     -
   * - ``func``
     - AXI4-Lite outputs
     - ``clk_half``
     -
     - 940 / 0
   * - ``func``
     - ``rst_n``, ``half_sync``, ``scan_in``
     - ``clk_core``
     - 470 / 0
     -
   * - ``func``
     - ``irq``, ``scan_out``
     - ``clk_core``
     -
     - 470 / 0
   * - ``shift``
     - every input and output except the clocks, ``pN_mac_clk`` and the MAC ports
     - ``scan_clk``
     - 2,000 / 0
     - 2,000 / 0
   * - ``shift``
     - ``pN_rx_*``, ``pN_tx_*``
     - the forwarded scan clock at ``pN_mac_clk``
     - 2,000 / 0
     - 2,000 / 0
   * - ``shift``
     - ``pN_mac_clk``
     - ``scan_clk``
     -
     - 0

``test_mode`` and ``scan_en`` are static, 0 in ``func`` and 1 in ``shift``, and
``scan_clk`` is held low in ``func``. In ``shift`` each partition forwards ``scan_clk`` on
``pN_mac_clk``, and the MAC row, which shifts on that clock as it runs on ``clk_mac`` in
``func``, keeps the tester's budgets against it at the pin, as the requirements' MAC
interface counts from that pin in both modes.

Supplies and drop
-----------------

``VDD`` and ``VSS`` are the M7 straps of the top, which run across the die every 10.8
um and are its supply pins. The static drop limit is 3% of the supply on each rail
inside the block, shared out as 2.0% in the top and 1.0% in the partition, because
their drops add. Sign-off computes it with ideal supplies on the M7 pins, so the drop of
the chip's grid up to those pins is outside the 3% and must be held by the chip. The
macro power for the drop is 2.5 mW per ``fakeram_256x64`` and 1.5 mW per
``fakeram7_256x32``, 46 mW in all, an estimate.

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - static drop
     - run
   * - partition
     - 1.0%
     - 0.14% (1.0 mV)
     - first whole ``make signoff`` run
   * - top
     - 2.0%
     - ``VDD`` 1.60%, ``VSS`` 2.57% (18.0 mV), on a route with 624 shorts
     - same
   * - partition, second floorplan
     - 1.0%
     - 0.20% (1.4 mV)
     - second-floorplan build
   * - top, second floorplan
     - 2.0%
     - 1.31%
     - same

Power
-----

Power is sign-off's figure on the workload run of the testbench (``test=workload``,
``func``, typical corner), with activity from a simulation without cell delays, so
glitch power is left out.

.. list-table::
   :header-rows: 1

   * - level
     - power
     - run
   * - ``mcr_port``, each of the 8 copies
     - 11.07 mW
     - first whole ``make signoff`` run
   * - ``mcr_top`` without the partitions' logic
     - 133.3 mW, of which 106.3 mW counted for the macros
     - same, on a route with 624 shorts
   * - ``mcr_port``, second floorplan
     - 11.12 mW
     - second-floorplan build
   * - ``mcr_top`` without the partitions' logic, second floorplan
     - 224.4 mW, not broken down
     - same

The top's figure takes the SRAMs from their Liberty views and the estimates above, and
the partitions as far as their Liberty states power, which their model does not. The sum
of the two rows, about 222 mW for the block, is therefore an estimate that no run has
checked.

Scan
----

There are eight chains. Chain ``k`` enters at ``scan_in[k]``, runs through partition
``k`` and then a share of the top's own flops, and leaves at ``scan_out[k]`` through a
lockup latch and a select on ``scan_en``. Outside shift ``scan_out[k]`` carries
``scan_in[k]`` three core cycles late, through a register of the top, partition ``k``'s
scan output register and a second register of the top, and both ports are timed against
``clk_core`` with the system ports' 0.47 ns budget. The modes are ``func`` (``test_mode`` and ``scan_en`` 0) and
``shift`` (both 1), in which a clock mux at every clock root selects ``scan_clk``.

.. list-table::
   :header-rows: 1

   * - quantity
     - figure
     - run
   * - flops in each chain
     - 4,745 (4,744 in chain 4), of which 4,134 in the partition
     - first whole ``make signoff`` run, shift simulation of every chain
   * - flops on no chain
     - the ``clk_half`` divider
     - same

While ``test_mode`` is 1 every MAC-facing control output, every macro's chip enable and
``irq`` are held low. ``rst_n`` must be held low from before ``test_mode`` rises until
shift ends. The group table keeps its contents through shift, but the release of
``rst_n`` clears it again.

Hand-off views
--------------

``make -j2 handoff`` writes the views of both levels into ``$(BUILD)/handoff`` (or the
folder given as ``HANDOFF``) and then reads them back. It starts from the final databases
and from signoff's extractions and builds neither, so both levels must first be taken to
GDS and through ``signoff run``, as ``make signoff`` does. The timing models and the
constraints take one OpenROAD session each, and ``-j2`` runs two of them at a time.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - made by
     - left out
   * - GDS
     - ``mcr_top.gds``, ``mcr_port.gds``
     - the final GDS of each level, streamed by KLayout from the final DEF with the kit's
       cells, and at the top with the partition's GDS merged in
     - the SRAMs, which have no layout in the kit and stay empty cells; seal ring and fill
   * - LEF
     - ``mcr_top.lef``, ``mcr_port.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on each final database: the signal
       pins on M5, ``VDD`` and ``VSS`` (on M7 at the top, M5 in the partition), and one
       obstruction over the whole block on every layer that it uses
     - antenna figures
   * - Liberty
     - ``mcr_top_func_SS.lib``, ``mcr_top_func_FF.lib``, ``mcr_top_shift_SS.lib``,
       ``mcr_top_shift_FF.lib``, ``mcr_port_SS.lib``, ``mcr_port_FF.lib``
     - ``write_timing_model`` on the routed top with signoff's extraction and the
       partition's routed models, one mode and one corner a session; the partition's
       models are those that the flow writes with its final database
     - power and noise; setup and hold are scalars, without slew dependence
   * - netlist
     - ``mcr_top.v``, ``mcr_port.v``
     - ``write_verilog`` of each final database, as the flow writes it
     - tap and filler cells, and the supply connections
   * - SPEF
     - ``mcr_top_SS.spef``, ``mcr_top_FF.spef``, ``mcr_port_SS.spef``,
       ``mcr_port_FF.spef``
     - signoff's extraction of each level, by OpenRCX with the kit's rule file
     - a second extraction corner: the kit has one rule set, so the SS and FF files are
       the same
   * - SDC
     - ``mcr_top_func.sdc``, ``mcr_top_shift.sdc``
     - each mode's constraints, read on the routed top with both corners loaded and
       written back by ``write_sdc``, so that every loop and query is resolved and the
       file reads without the project's scripts (times in ps, loads in fF)
     - the partition's own constraints

The models are written with one corner loaded, because with both loaded the fast model
takes the slow corner's delays. They relate every arc to a port. The clock port of the mode
(``clk_core`` in ``func``, ``scan_clk`` in ``shift``) carries its insertion delay as clock
tree arcs. The MAC group of port ``N`` is related to ``pN_mac_clk``, the forwarded clock at
the pin against which the MAC row times it, and ``pN_mac_clk`` has its own arc from the
clock port. The AXI4-Lite ports run on ``clk_half``, which the top divides from
``clk_core``, so their arcs are related to ``clk_core`` with the divider's delay in them.
An integrator times them as two-cycle paths in the phase that ``half_sync`` gives. The
shift models relate every arc to ``scan_clk`` or to the forwarded clocks, so both modes are
delivered. In ``func``, ``test_mode``, ``scan_en`` and ``scan_clk`` have no arcs, since the
constraints hold them, and neither have ``axi_wdata[31:13]``, which no register reads.
``VDD`` and ``VSS`` appear in the models as inputs without arcs. The top's functional
constraints put a driver on ``clk_core``, which ``write_timing_model`` would count into
every arc, so the models are written from a copy of the constraints without that line.

The SRAMs have a typical view only and are timed with a 10% derate, so every arc whose
path passes through a bank or a group-table macro is an estimate. The top's MAC arcs are
those of the partition's model. Its arcs on ``mac_clk`` are taken from the partition's own
paths with ``clk_mac`` propagated from its mux to the MAC-side registers and moved by the
``mac_clk`` pin's latency behind that mux, so that they count from the pin; a delay arc is
the late one, so the top's output hold at the MAC pins reads about 20 ps better than flat
timing at the fast corner, and the partition's own constraints hold those outputs to the
same budget at its pins. The partition's model is one for both modes: besides its arcs on
``clk_core`` and ``mac_clk`` it carries, for every pin but the MAC group and ``mac_clk``,
the arcs of a model written in shift mode, related to its ``scan_clk`` pin, which is then a
clock pin with its own clock tree arcs. In shift the partition's registers take
``scan_clk`` from that pin, behind the top's per-partition scan clock gate, so the arcs on
``clk_core`` alone read hold into the partition too well: on one routed top (build s9h,
fast corner, shift) the top's timing read +3.3 ps with the functional arcs alone and
-28.0 ps at 472 endpoints with both, where flat timing read -37.7 ps. In ``func`` the top
holds each partition's ``scan_clk`` pin low, so those arcs then time nothing.

``make handoff`` ends with ``make handoff-check``, which reads the views back as an
integrator would. In OpenROAD it reads the kit's LEF and the abstracts and, for each
corner, the kit's Liberty and the hand-off models. It links each level's netlist against
them, the top's against the partition's abstract and model. It fails on a cell without a
timing view, on a pin that the netlist, the abstract and a model do not all have in the
same direction, on an abstract whose size is not the die area of its DEF, on a missing
supply pin or obstruction layer, on a fast model whose clock insertion is not below the
slow model's, and on any line of the SDC that is lost when the file is read back on the
netlist and written again. In KLayout it opens each GDS and fails unless its one top cell
is the level, its outline is the die area of the DEF, and every block of the DEF is placed
as often and has layout. ``make handoff-check-broken`` runs the check on a copy of the
views with the partition's GDS under the top's name and a top model cut short, and passes
only when the check fails on both and passes the partition.

Crossing skew
-------------

``make crossing-skew`` reports the worst skew between ``clk_core`` and a divided clock at
the registers that cross between them, one row for each partition (``clk_mac``) and one
for the top (``clk_half``), at SS and FF in ``func``. It times the flat routed top in sta,
one session a corner, with both final netlists and signoff's extraction of each level, the
partition's read once for every copy. A crossing pair is a register of one clock and a
register of the other that a path timed in ``func`` joins, in either direction. The
capture registers are the endpoints of the timed paths from one clock to the other, and
the launch registers are the registers of the launching clock in each endpoint's fan-in.
Scan inputs are left out, because ``func`` never samples them. A crossing path that ends
at an SRAM fails, because the SRAMs' clock pins are fed early on purpose for their input
hold, so the design registers every crossing on ``clk_core`` before a macro. ``make
crossing-memory`` checks that rule alone on the synthesized netlists, and fails on a bad
case that clocks group-table SRAM 0 by ``clk_half``. The skew of a pair
is the difference between the late arrivals of the sampling edge at the two clock pins,
both counted from the ``clk_core`` port, and each row gives its worst pair. A row over the
limit of 50 ps, or a row with no crossing pair, fails. The report is written as
``crossing_skew.txt`` and ``crossing_skew.csv``. ``make crossing-skew-broken`` slows the
``clk_mac`` tree of ``u_port3`` and hides the ``clk_half`` crossings behind a false path,
and passes only when the report fails on those two rows alone.

Cycle agreement
---------------

``make cycle-agreement`` simulates ``mcr_top`` twice in Icarus with one bench
(``tests/cycle_agreement_tb.sv``), once as RTL and once as the two synthesized netlists,
and compares every AXI4-Lite and MAC output after each rising ``clk_core`` edge. In a
zero-delay netlist run a register on a divided clock still races the core registers of
the edge that it shares with ``clk_core``. The netlists' registers, latches, clock gates
and SRAM macros are therefore simulated by own models (``tests/cycle_agreement_cells.sv``)
that see their inputs 1 ps late and change their outputs at the edge, so that a register
takes the value from before a shared edge, as static timing does with hold met. In the
RTL run each divided clock root rises 1 ps after ``clk_core``, so that its registers take
the core registers of a shared edge as already updated, as an RTL simulator that orders a
generated clock after the registers does. A difference between the runs therefore marks
a ``clk_core`` signal that changes on an edge at which a divided clock samples it.

The bench resets the design eight times, with ``rst_n`` asserted in each of the four
``clk_mac`` phases and released on both ``clk_half`` phases. After each reset it reads
``STATUS`` at once, writes and reads group entries, ``IRQ_ENABLE`` and ``IRQ_STATUS``,
makes the four kinds of failing access and sends flits from ports 0 to 3 to all eight
ports, one of them with a bad CRC and one to an unprogrammed group. After the first, the
resets fall in turn while a register read waits and in mid-traffic, and after every third
reset a write is withdrawn by ``axi_aresetn``. A difference, an unknown netlist value where the RTL's is known, a netlist
cell without a model, a missing, short or unreadable trace, and a run that stops all fail
the check. The same check on ``mcr_regs`` with its answer changing on every core edge
(``tests/cases/cycle_agreement_answer_on_half_edge.sed``) must fail, and it reuses the
netlist run.

South pin order
---------------

Massif-MCR MAC pin order lists every south pin of ``mcr_top`` from
west to east with its port, signal, bit, layer and position, and the edges and pin pitch
of each partition. ``make mac-pins`` writes it from the routed top. ``make
mac-pins-check``, which ``make signoff`` runs, fails when the routed top differs from it,
so a moved pin fails, and ``make mac-pins-broken`` shows the compare failing on a copy of
the table with one pin moved by one track.

The corners are those of the kit: SS at 0.63 V and 100 C, FF at 0.77 V and 0 C, both
with 5% OCV.

Estimates and unchecked figures
-------------------------------

* Every timing, power and drop figure that involves an SRAM rests on its typical-only
  model and is an estimate.
* The top's figures of the first whole run come from a detailed route that stopped with
  70,030 markers. They are kept for comparison only.
* The second-floorplan top misses setup by 118.2 ps at SS, reads hold misses at the
  partitions' MAC inputs through the partition's model, and has 878 slew misses at SS.
* ``make handoff`` ran in ``make signoff-scripts`` on the second-floorplan build; its
  views were not compared with flat timing arc by arc.
* The block's total power has not been measured as one figure.
