Integration notes
=================

Gregale-PEC is sold as a packaged part that sits on the module board
beside the SPAD array. The die is a square pad-limited chip on IHP SG13G2
with 95 pads in one ring: 75 signal pads, six core VDD and six core VSS
pads, and four IOVDD and four IOVSS pads for the pad ring. Every pad
carries a 70 x 70 um bond pad on TopMetal2. These notes give what the
assembly house needs to bond the die and what the board designer needs to
lay out the board around it. The register map and the behaviour at the
pins are in ``doc/interface.rst``.

Figures that come from a run (slacks, power, IR drop, chain lengths and
the like) are collected in `Run figures`_ at the end, each with the run
that measured it, so that a later run changes that table alone.

Die and bond pads
-----------------

The die is 2,760 x 2,760 um with its origin at the south-west corner. The
bond pads sit in a band from 70 to 140 um inside each die edge, so every
bond-pad centre lies 105 um from its edge. The seal ring and the filled
layers lie inside the die outline.

The pad table below is written by ``flow/views.tcl`` from the final
database (``6_final.odb``) as part of ``make views``, and the committed
copy in ``views/gregale_pads.rst`` is the one shown here. The order counts
along each side from its west end on the north and south sides and from
its south end on the west and east sides. Centres are in um from the die
origin. The input pads are ``sg13g2_IOPadIn`` and the output pads
``sg13g2_IOPadOut16mA``.

.. include:: ../views/gregale_pads.rst

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Rail
     - Pads
     - Pad cell
     - Voltage (slow, typical, fast)
     - Feeds
   * - ``VDD``, ``VSS``
     - 6 each, at least one of each per side
     - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``
     - 1.08, 1.20, 1.32 V
     - the core grid, the SRAMs and the pads' core-side logic
   * - ``IOVDD``, ``IOVSS``
     - 4 each: two on the north side, one on the east and one on the south
     - ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``
     - 3.0, 3.3, 3.6 V
     - the pad ring's drivers and receivers

Every supply pad must be bonded. The core grid has Metal1 rails, 4 um
stripes on TopMetal1 and TopMetal2 at a 75.6 um pitch, and a TopMetal1 and
TopMetal2 core ring that the six VDD and six VSS pads feed. Static IR drop
was analysed by sign-off with each rail fed at its six bond pads as ideal
sources, so the drop on the board, the bond wires and the package comes on
top of it. The requirement allows 2% per core rail at 1.25 times the
workload's power, which is 1.6% at the workload's own power. IOVDD and
IOVSS feed no logic cell or macro and were not analysed. The report that
``make handoff`` writes (``ir_report.txt``) gives each rail's drop and its
ten worst points.

Interface timing at the pads
----------------------------

Every rule here is at the pads, against the named clock at its own pad,
and holds at every corner. Each output drives 10 pF. The inputs are timed
as driven by a ``sg13g2_buf_4``, so a board driver with a slower edge
takes its extra transition time out of the window.

.. list-table::
   :header-rows: 1

   * - Pins
     - Clock
     - Rule at the pads
   * - ``ev_valid``, ``ev_data``
     - rising ``ev_clk``, 100 MHz
     - stable from 4.5 ns after a rising edge to 1.0 ns after the next
       one (4.5 ns maximum and 1.0 ns minimum input delay); the chip
       samples on the rising edge
   * - ``out_valid``, ``out_data``
     - rising ``out_clk``
     - change after the rising edge of ``out_clk`` at its pad and are
       valid 5.7 ns after it at the latest (4.0 ns output budget and
       0.3 ns uncertainty in the 10 ns period); sample on the next rising
       edge
   * - ``out_clk``
     - ``ev_clk`` forwarded
     - the event clock through the chip, launched beside the output bus;
       in scan mode it forwards ``clk_core``
   * - ``jtag_tms``, ``jtag_tdi``
     - rising ``jtag_tck``, 25 MHz at most
     - may change up to 16 ns after a rising edge, sampled on the next one
   * - ``jtag_tdo``
     - rising ``jtag_tck``
     - launched on the rising edge and valid within 40 - 16 - 1.2 =
       22.8 ns of it; the host samples it on the following rising edge
       (see `JTAG access`_)
   * - ``rst_n``, ``jtag_trst_n``
     - asynchronous
     - see `Reset`_
   * - ``test_mode``, ``scan_en``
     - static in normal use
     - tie low on the module

The output bus is timed against ``out_clk`` at its own pad, not against
``ev_clk``, so the board should route ``out_clk`` with the bus and match
their lengths. The setup and hold margins that sign-off found at these
pads are in `Run figures`_, and ``make handoff`` writes each interface's
window at the pads at every corner (``pad_timing_report.txt``).

Clocks
------

``clk_core`` comes from a clock source on the module and must be
free-running whenever ``ev_clk`` runs. ``clk_core`` runs at 115 MHz at
most and at least 1.128 times ``ev_clk``, and ``ev_clk`` at 100 MHz at
most. Below that ratio the scrub can fall behind a full-rate stream, and
an entry can then alias (the specification derives the ratio, under
Scrub). ``ev_clk`` comes from the sensor with its bus. The three pad
clocks are asynchronous to each other, so no phase relation between them
is needed.

``ev_clk`` may stop between bursts, with the number of edges after the
last word that the interface gives (Stopping the event clock).
``jtag_tck`` runs at 25 MHz at most and may stop at any time between TAP
accesses.

Reset
-----

Both resets are active low and assert asynchronously. ``rst_n`` resets
everything except the TAP and releases through a two-flop synchroniser in
each of the ``clk_core`` and ``ev_clk`` domains. ``jtag_trst_n`` resets
the TAP alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clocks during reset
   * - ``rst_n``
     - 4 cycles of ``clk_core`` and 4 of ``ev_clk`` (40 ns at the nominal
       rates)
     - both running
   * - ``jtag_trst_n``
     - 2 cycles of ``jtag_tck``, or 80 ns with ``jtag_tck`` stopped
     - either

At power-up, hold both resets low until the supplies and both functional
clocks are stable, then release them. After ``rst_n`` rises the core
clears the last-timestamp map, which takes 513 core cycles (4.5 us).
Words that arrive meanwhile are discarded and counted in
``DISCARD_COUNT``, so the host should wait at least 5 us, or read
``DISCARD_COUNT`` to see whether anything was lost. It then programs the
bin edges, the three kernels, the thresholds and ``TAG_ENABLE`` through
configuration words on the input bus. Every write takes effect in stream
order, so a block of writes followed by events needs no pause.

``rst_n`` in the middle of an MBIST run aborts it (see `MBIST`_).

JTAG access
-----------

The TAP follows the IEEE 1149.1 state machine with a 4-bit instruction
register and no boundary scan. The instruction register captures 0101.
``jtag_tdo`` is launched on the rising edge of ``jtag_tck``, half a period
later than IEEE 1149.1 has it, so the host samples the bit of shift n at
the rising edge of shift n + 1. The last bit is still on ``jtag_tdo`` in
Exit1-IR or Exit1-DR.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0001
     - ``IDCODE``, selected in Test-Logic-Reset
     - 32 bits, the IDCODE
   * - 1000
     - ``MBIST_CTRL``
     - 1 bit: Update-DR with 1 raises the MBIST request, with 0 lowers it
   * - 1001
     - ``MBIST_STATUS``
     - 12 bits, captured in Capture-DR (layout below)
   * - 1111 and every other code
     - ``BYPASS``
     - 1 bit, captures 0

The IDCODE's version field (bits 31:28) gives the release of the RTL:

.. list-table::
   :header-rows: 1

   * - Release
     - IDCODE
     - Version
   * - 1.0
     - 0x2A7CE0F1
     - 0x2
   * - 1.1
     - 0x3A7CE0F1
     - 0x3
   * - 1.2 and 1.3
     - 0x4A7CE0F1
     - 0x4

The part number and manufacturer fields are the same in every release. A
board test that goes from Test-Logic-Reset through Run-Test/Idle to
Shift-DR and shifts 32 bits reads the IDCODE least significant bit first,
starting with a 1. Release 1.1 changes ``OVERFLOW_COUNT``, which stops at
0xFFFF rather than wrapping, and the IDCODE. Release 1.2 also changes the
scrub, which in earlier releases could clear a live entry after a late
event or a reset, and ``MBIST_STATUS``, which in earlier releases could
read pass when ``rst_n`` fell just before its capture. Release 1.3 is a
new layout of release 1.2's RTL and behaves as it does at the pins.

MBIST
-----

MBIST runs a March C- test on all eight SRAMs through their BIST ports.
The host starts it and reads the result over JTAG:

1. Load ``MBIST_CTRL`` and shift in 1.
2. Load ``MBIST_STATUS`` and scan it, every few microseconds, until
   ``done`` is set. The test and the map clear after it take about
   93.6 us at 115 MHz (the interface gives the cycle counts, under MBIST).
3. Read ``pass``, ``aborted`` and the eight fail bits from that scan.
4. Load ``MBIST_CTRL``, shift in 0, and wait for ``done`` to fall.

.. list-table::
   :header-rows: 1

   * - ``MBIST_STATUS`` bit
     - Name
     - Meaning
   * - 0 (shifted out first)
     - ``request``
     - the TAP's request as it stands
   * - 1
     - ``done``
     - the core has answered the request
   * - 2
     - ``pass``
     - ``done``, not aborted and no fail bit set
   * - 3
     - ``aborted``
     - ``rst_n`` cut the run
   * - 4 + n
     - ``fail[n]``
     - SRAM n (instance ``u_core.g_bank[n].u_bank.u_sram``) failed

``aborted`` and the fail bits read 0 while ``done`` is low.

.. list-table::
   :header-rows: 1

   * - Situation
     - ``MBIST_STATUS`` (hex)
   * - before any request, or after the handshake
     - 0x000
   * - test running
     - 0x001
   * - finished, every SRAM good
     - 0x007
   * - finished, SRAM n failed
     - 0x003 with bit 4 + n set (SRAM 5: 0x203)
   * - ``rst_n`` asserted during the run, request still high
     - 0x00B, with no test run
   * - after ``jtag_trst_n``
     - 0x000; a test that the core had already seen runs to its end
       without answering

Input words that arrive during the test and the map clear are discarded
and counted in ``DISCARD_COUNT``. The events after it find an empty map.

Test mode and scan
------------------

Scan uses the functional pads. With ``test_mode`` high, every scanned flop
is clocked by ``clk_core`` through a clock multiplexer at the root of each
domain, the reset synchronisers pass ``rst_n`` straight through, and
``out_clk`` forwards ``clk_core``. ``scan_en`` high selects shift. The TAP
is not scanned.

.. list-table::
   :header-rows: 1

   * - Pin
     - Scan use
   * - ``test_mode``
     - 1 throughout the test
   * - ``scan_en``
     - 1 to shift, 0 for a capture cycle
   * - ``clk_core``
     - scan clock, 25 MHz at most
   * - ``ev_data[7:0]``
     - scan inputs of chains 0 to 7
   * - ``out_data[7:0]``
     - scan outputs of chains 0 to 7, timed against ``out_clk``
   * - ``rst_n``
     - held high (inactive) through shift and capture, since it drives
       every reset pin directly in test mode

In shift the scan inputs must be stable from 10 ns after a rising edge of
``clk_core`` to 1.0 ns after the next one, and the scan outputs change
after the rising edge of ``out_clk`` at its pad and are valid within
40 - 10 - 1.2 = 28.8 ns of it (10 ns output budget and 1.2 ns uncertainty
in the 40 ns period). There are eight chains, balanced to within one
flop, and ``gregale_scan_chains.txt`` among the hand-off views lists each
chain's flops from its input to its output. A load takes as many shift
cycles as the longest chain (see `Run figures`_).

Process monitor keep-out
------------------------

A 300 x 300 um square at the south-west corner of the core is kept free
for a process monitor that product engineering places at tapeout. In the
final database of run ``rebuild-10`` it runs from (380.2, 381.8) to
(680.2, 681.8) um from the die origin. It holds no cell, no fill below
TopMetal1 and no routing on Metal1 to Metal5, and the core grid crosses it
only on TopMetal1 and TopMetal2.

Hand-off views
--------------

``make views`` writes the views below into ``build/views/`` from the final
database that ``make signoff`` leaves, without running the flow, and reads
each one back once with the tool that would use it (KLayout for the GDS,
through the project's GDS check, OpenROAD for the LEF and OpenSTA for the
rest). ``make handoff`` then writes the hand-off reports
into ``build/handoff/``: the IR report (``ir_report.txt``), the decap and
spare-cell reports (``decap_report.txt``, ``spare_cell_report.txt``), the
interface timing at the pads at each corner (``pad_timing_report.txt``:
each interface's worst setup and hold slack and the window at the pads
that follows, from OpenSTA on the views) and
the MBIST and TAP simulations of the final netlist without delays and with
the SDF at slow and fast (``netlist_sim_report.txt``). ``HANDOFF_RUN``
names the run in each report. The LEF, the three Liberty models and the
pad table are committed under ``views/``, and sign-off checks that they
equal the ones just built.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``gregale.gds``
     - the merged GDS with seal ring and fill
   * - ``gregale.v``, ``gregale_pg.v``
     - the final netlist without and with supply connections; both leave
       out the cells without logic (fill, decap, bond pads, pad-ring
       corners and fillers)
   * - ``gregale.lef``
     - abstract: the die outline, one pin per port with a port on each of
       its bond pads (TopMetal2), and obstructions over the whole die on
       every routing layer except TopMetal2 over the bond pads
   * - ``gregale_<corner>.lib``
     - timing model of the chip in ``func`` at ``slow_1p08V_125C``,
       ``typ_1p20V_25C`` and ``fast_1p32V_m40C`` (OpenSTA's
       ``write_timing_model`` on the netlist and that corner's SPEF); its
       area is the die's
   * - ``gregale_<corner>.spef``
     - parasitics at the three corners
   * - ``gregale_<mode>.sdc``
     - the ``func``, ``shift`` and ``mbist`` constraints as sign-off reads
       them, with the files that they source written in place and the
       clocks propagated
   * - ``gregale_<corner>.sdf``
     - delays at slow and fast for the netlist simulations
   * - ``gregale_pads.rst``
     - the pad table above
   * - ``gregale_scan_chains.txt``
     - the scan chains, each with its scan pins, length and flops in order

The flow extracts parasitics only at slow and fast: one extraction with
the kit's rules, its capacitance scaled by 1.12 and 0.88. There is no
typical extraction in the flow, so ``make views`` extracts the final
database once more with the same rules unscaled, and that SPEF serves the
typical model. The SRAM's typical Liberty is the kit's own, so no model
rests on a typical-only SRAM view.

What is not signed off
----------------------

The chip is not signed off. Sign-off's last verdict on the final layout
was SIGNOFF OPEN with one item open, routing's ``top_layer``: it counts 75
nets with shapes above Metal5. Those shapes are the signal ports' own
pins on their bond pads, on TopMetal2 where the kit's ``bondpad_70x70``
meets the pad cell's pad pin, and no routed wire. Sign-off cannot tell a
port's bond-pad pin from routing, so the item stands in
``signoff/pending`` as a fault of the tool, and the project's layout
check (``scripts/layout_checks.tcl``, ``signal_layers``) stands in for it.
That check finds no routed shape of any net above Metal5.

The output bus's fixed delay. Each output data bit should have at least
0.5 ns from its register to its pad at the fast corner, to cover the
pads' rise and fall difference into 10 pF. In the layout of run
``rebuild-10`` two bits fell short (timed without derating on extracted
parasitics by ``scripts/output_fixed_delay.tcl``: ``out_data[3]``
0.471 ns, ``out_data[30]`` 0.498 ns, ``out_data[31]`` 0.500 ns), although
sign-off's hold at the pads was met by 0.547 ns. Since commit 637511f the
flow has a stage after routing, ``flow/output_delay.tcl``, that adds a
delay cell after the register of each bit under 0.55 ns. In the release
run ``release-3`` it added six cells, and every bit has 0.590 ns or more
in ``func`` and 0.572 ns or more on the eight scan outputs in ``shift``;
at the pads the bus changes from 0.62 ns and is valid by 4.50 ns after
each edge of ``out_clk`` over the three corners (setup +1.199 ns at
slow). The fixed delay is the project's own report in ``make handoff``;
sign-off times the bus's hold at the pads, not the fixed delay itself.

The hand-off simulations with SDF in Icarus apply delays but check no
setup or hold. Icarus takes neither the kit's timing checks nor its
conditional delay paths, so both are left out of the models and the SDF
that it reads, and the timing itself rests on sign-off. The simulation
report says what else Icarus could not annotate.

Run figures
-----------

Every figure below comes from release 1.3 (commit d7b54e7), whose views
are in the tree: flow run ``r13-a`` (``make back-gds`` on commit
f59c9e5), its sign-off run ``signoff-20`` (``signoff run
signoff/gregale.toml -D build=build/flow -j 12 --record`` on commit
d7b54e7), the hand-off reports on its database (``make`` of the targets
``handoff-layout``, ``handoff-pads``, ``handoff-bus``, ``handoff-sim``
and, on ``signoff-20``'s report, ``handoff-ir``) and the project's strict
antenna check on its GDS (``runs/signoff-20.txt``,
``runs/handoff-r13-a.txt``, ``runs/antenna-r13-a.txt``). Release 1.3
keeps the RTL of release 1.2, whose figures are in ``runs/signoff-17.txt``
and ``runs/handoff-r12-c.txt``, and the floorplan, pads, pad table, LEF
and power grid of releases 1.0 to 1.2 (``runs/signoff-13.txt`` and
``runs/signoff-14.txt`` for releases 1.0 and 1.1).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - sign-off verdict
     - SIGNOFF OPEN, 29 checks passed; routing ``top_layer`` open on its 'tool:' row alone; the release verdict, not signed off
     - ``signoff-20``
   * - antenna ratios on the GDS
     - sign-off's ``antenna`` check passes; the project's strict check
       (``own-antenna``) fails on one gate input, ``fanout5151/A`` on
       ``net5152``, at 200.24 against 200 from Metal2 up, and finds no
       marker at any SRAM pin or any gate that an SRAM drives
     - ``signoff-20``, antenna; ``own-antenna``
   * - power at the workload (``test=workload``, 100 Mevents/s, ``func``,
       slow corner)
     - 121.4 mW
     - ``signoff-20``, power
   * - static IR drop at the workload, slow corner
     - VDD 0.826% (8.92 mV), VSS 0.679% (7.33 mV), against 1.6% (2% at 1.25 times the power)
     - ``signoff-20``, ir
   * - clock slew
     - 126.2 ps worst at typical (at most 150 ps)
     - ``signoff-20``, clocks
   * - output bus into 10 pF against ``out_clk`` at its pad
     - setup +1.130 ns at slow; hold +0.580 ns at fast. From the views
       the bus changes from 0.58 ns and is valid by 4.57 ns after each
       edge over the three corners
     - ``pad_timing_report.txt``
   * - output bus fixed delay, register to pad at fast without derating
     - 0.583 ns or more on the 33 ports in ``func``, 0.537 ns or more on
       the 8 scan outputs in ``shift`` (at least 0.5 ns)
     - ``output_fixed_delay_report.txt``
   * - event bus inputs against ``ev_clk`` at its pad
     - setup +3.309 ns at slow, hold +0.482 ns at slow (the worst
       corners): the chip needs them stable from 7.81 ns after an edge to
       0.52 ns after the next (the constraints ask 4.5 ns and 1.0 ns)
     - ``pad_timing_report.txt``
   * - ``jtag_tdo`` against ``jtag_tck`` at its pad
     - setup +16.623 ns at slow: valid by 6.18 ns after the rising edge;
       changes no earlier than 1.90 ns after it (fast)
     - ``pad_timing_report.txt``
   * - decap cells
     - 66,233 cells, 817,970 um2, 53.94% of the standard-cell area
     - ``r13-a``, ``scripts/layout_checks.tcl``
   * - spare-cell reach
     - 74 groups, every cell within 168.3 um of one (limit 200 um)
     - ``r13-a``, ``scripts/layout_checks.tcl``
   * - TAP and MBIST on the final netlist (IDCODE 0x4A7CE0F1, BYPASS,
       MBIST, a fault planted in SRAM 5, ``rst_n`` during a run), MBIST
       run time
     - all pass without delays and with the SDF at slow and fast; MBIST
       done 94.5 us after the request; the planted fault reported against
       SRAM 5
     - ``make handoff-sim``, ``netlist_sim_report.txt``
   * - scan chains
     - 8 chains of 574 to 575 flops, 4,598 in all; 575 shift cycles a load
     - ``r13-a``, ``scan_chains.txt`` and the own scan check
   * - committed views (``views/``): LEF, Liberty models, pad table
     - written by ``make views`` from ``r13-a``'s final database; sign-off's
       ``rebuilt`` passes 5 of 5 on them
     - ``signoff-20``, ``make views``
