ECO 1: release 1.1 on release 1.0's database
============================================

Release 1.1 changes two things on the released chip: ``OVERFLOW_COUNT``
stops at 0xFFFF instead of wrapping, and the IDCODE's version field goes
from 0x2 to 0x3. Both are metal-only, built from the spare groups that
placement left for this (two NAND2, two NOR2, two inverters, a MUX2 and a
flop beside a tie cell, every 250 um and in the macro channels).

Logic
-----

Each change is an OR into one register's D input.

.. list-table::
   :header-rows: 1

   * - Register
     - New D
     - Why it is enough
   * - ``u_core.u_rx.overflow_gray[15]``
     - D or Q
     - The top Gray bit is the binary count's top bit, which falls only
       when 0xFFFF wraps to 0. 0xFFFF is Gray 0x8000, so a bit held at one
       stops the count there, and the lower bits are already 0.
   * - ``u_core.u_tap.dr_shift[28]``
     - D or capture
     - IDCODE bit 28 becomes one. ``capture`` is Capture-DR with IDCODE
       selected, the net that already loads bit 29.

The patched RTL (``eco/eco1/rtl.patch``) says the same thing plainly: the
count steps only while it is not Gray 0x8000, and the package holds the
new IDCODE. Sign-off's ``equiv`` proves the ECO's netlist equal to that
RTL's synthesis register by register, so the OR on bit 15 matches the RTL
for every state, not only the reachable ones.

Run ``eco1-a``
--------------

``eco/eco1/eco.tcl`` on release 1.0's final database (a copy of release
run ``release-3``'s ``6_final.odb``), commit da85403, 6 threads. The
script found the registers and the capture net by query and picked the
nearest group with a free NOR2 and inverter for each change:

.. code-block:: text

   overflow count: u_core.u_rx.overflow_gray[15] D _01936_ Q u_core.u_rx.g_overflow_sync\[15\].u_sync.d
   IDCODE: 0x2A7CE0F1 in release 1.0, 0x3A7CE0F1 in release 1.1
   IDCODE: u_core.u_tap.dr_shift[28] D _01692_, capture term _28870_ (driven by _64624_, from
     u_core.u_tap.instruction[0..3] and u_core.u_tap.state[0..3])
   spare used: spare_44_cell_3 (sg13g2_nor2_1, group 44) at (1779.36, 1508.22) um, for u_core.u_rx.overflow_gray[15]
   spare used: spare_44_cell_5 (sg13g2_inv_1, group 44) at (1791.36, 1508.22) um, for u_core.u_rx.overflow_gray[15]
     group 44 lies 108.6 um at most from the edit's pins
   spare used: spare_38_cell_3 (sg13g2_nor2_1, group 38) at (1634.40, 2007.18) um, for u_core.u_tap.dr_shift[28]
   spare used: spare_38_cell_5 (sg13g2_inv_1, group 38) at (1649.28, 2007.18) um, for u_core.u_tap.dr_shift[28]
     group 38 lies 90.2 um at most from the edit's pins
   nets rerouted: 10 (the two old D nets, the count's Q net, the capture net, the two groups' tie nets and four new nets)
   detailed route 1009 s
   after routing: 0 antenna nets, 0 router markers

Incremental global routing took the ten nets. Detailed routing then ran
over the whole design, as it does on a routed database, and took six
iterations to clear the 39 markers that its first pass left around the
new wires (39, 25, 20, 2, 2, 0). No antenna violation was left, so no
jumper or diode was needed. The GDS was merged, sealed and filled as for
release 1.0.

Sign-off's logic and frozen checks on this database (run
``eco1-logic``, ``--only frozen,equiv,structure,crossings``):

.. code-block:: text

   PASS  structure    6 of 6 items passed, 26 s
   PASS  equiv        6 of 6 items passed, 57 s
   PASS  crossings    14 of 14 items passed, 66 s
   PASS  frozen       11 of 11 items passed, 136 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - Nets rerouted
     - 17 (the ten above and seven neighbours that the router moved)
   * - Base layers, placement, clock tree, ports, pins, pin order, outline
     - no change
   * - TopVia1, TopMetal1, TopVia2, TopMetal2
     - no change

The hand-off views of the ECO (``make views``) keep release 1.0's LEF and
pad table. The Liberty models differ in the fifth digit on some arcs,
from the neighbours' new wires.
