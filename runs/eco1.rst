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

The script stops before any edit when no spare group within reach has the
gates. With the reach set to 60 um (``ECO_SPARE_REACH``) it ended with
"no spare group within 60 um of overflow_gray[15] ... has a free
sg13g2_nor2_1 and sg13g2_inv_1: 0 groups within reach"; at 120 um it
picked the same groups as ``eco1-a``.

Sign-off ``signoff-12``
-----------------------

``make signoff-1.1 SIGNOFF_FLAGS=--record`` in a worktree of commit
6c1fc67, on ``eco1-a``'s database and GDS and a copy of release 1.0's
final database, both taken as up to date: ``make views``, then the whole
sign-off with 8 jobs from 22:07 to 01:03, 10,408 s of it in ``drc``
(excerpt in ``signoff-12.txt``).

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 1828 s
           fail top_layer: 75 nets above Metal5: clk_core on TopMetal2 at 378.000 105.000 um, ...
   PASS  drc          3 of 3 items passed, 10408 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF FAIL gregale_eco1 (not signed off): 29 passed; failed: routing; not applicable: lock, levels, faults, record

The routing item is release 1.0's: the 75 signal ports' pins on their
bond pads, which ``frozen`` holds unchanged. Its row for
``gregale_eco1`` joined ``signoff/pending`` (commit 66acd68) after this
run had read the list, so the run counts it as failed. Run
``eco1-record``, which read the list with the row, shows it as open. Every
other check passed: ``frozen`` 11 of 11, ``equiv`` 6 of 6, ``rtl``,
``gatesim`` 24 of 24 (the twelve bench runs on both netlists),
``crossings`` 14 of 14, ``slack`` 60 of 60 with setup +0.2107 ns at slow
and hold +0.070953 ns at fast as in release 1.0, ``ir`` VDD 0.778%,
``lvs`` 23 of 23, ``drc`` clean, ``rebuilt`` 5 of 5 against
``views/eco1``, mutants 29 of 30 and 20 of 20 (survivor 18). The recorded
figures equal those of ``eco1-record`` row for row.

``make`` stopped after the failed sign-off, so the own checks ran by hand
on the same build with release 1.1's settings (``signoff-own-1.1``'s
command line), and all passed: four-state reset on the RTL and the
netlist, netlist MBIST and TAP (IDCODE read 3a7ce0f1), latency (10
cycles), layout (decap 49.28%, spare reach 168.3 um, keep-out, signal
layers, macro supply vias), GDS, IR (0.778%) and scan shift.

``make handoff`` first read release 1.0's sign-off folder and wrote into
``build/handoff/``: each report runs in a make of ``flow/views.mk`` alone,
which did not see the release's folders. The Makefile now exports them,
and the second run (01:06 to 02:02) passed every report of release 1.1:
IR, decap, spare reach, the pads at three corners, the output bus (0.590
ns in ``func``, 0.572 ns in ``shift``) and the netlist simulations without
delays and with the SDF at slow and fast, each reading IDCODE 3a7ce0f1
(``handoff-signoff-12.txt``).

Release run ``release-4``
-------------------------

``make -j2 -k signoff`` in a clean clone of commit 42edec2, with the
checkout and its build under ``/var/cache/gregale/release4`` so that both
outlive a session. It started at 23:00 on 25 December. Release 1.0's flow
wrote ``5_route.odb`` at 01:08 and ``5_eco.odb`` at 02:15, both byte for
byte ``release-3``'s, and was stopped by the end of that session in the
second ECO pass. At 03:35 on 26 December the same command resumed it on
the same build; make began that pass again from ``5_eco.odb``.

* Release 1.0's flow: ``5_eco2.odb`` (04:15) and the final ``6_final.odb``,
  ``6_final.v`` and ``6_final.def`` (05:16) byte for byte ``release-3``'s;
  ``6_final.gds`` (05:26) the same, record for record, apart from the
  creation dates in its library and structure headers (compared with a
  record reader, not committed).
* ``make eco`` (05:16 to 05:41): the resynthesised reference netlist
  differs from ``eco1-a``'s only in the source paths of its attributes;
  the ECO's ``6_final.odb``, ``6_final.v``, ``6_final.def`` and
  ``scan_chains.txt`` are byte for byte ``eco1-a``'s, with the same four
  spare gates (``spare_44_cell_3``/``5``, 108.6 um; ``spare_38_cell_3``/``5``,
  90.2 um) and the same 10 nets routed; its GDS matches ``eco1-a``'s
  apart from the dates.
* ``make views`` for each release: the LEF, the three Liberty models and
  the pad table equal the committed ones under ``views/`` and
  ``views/eco1/`` byte for byte.
* Sign-off ``signoff-13`` (release 1.0, 05:29 to 08:36, ``drc`` 11,212 s)
  and ``signoff-14`` (release 1.1, 05:44 to 08:54, ``drc`` 11,422 s) side
  by side with 7 jobs each: both SIGNOFF OPEN with routing's top layer,
  the 'tool:' row of each, as the one open item. ``signoff-13``: 29
  passed, ``record`` 19 of 19, ``rebuilt`` 5 of 5; not applicable lock,
  frozen, levels, faults. ``signoff-14``: 30 passed, ``frozen`` 11 of 11,
  ``goals`` 7 of 7 (0 cells added, removed, resized or moved; 17 nets
  rerouted), ``equiv`` 6 of 6, ``record`` 19 of 19, ``rebuilt`` 5 of 5;
  not applicable lock, levels, faults. Setup +0.210658 ns (1.0) and
  +0.210703 ns (1.1) at slow in ``func``, hold +0.070952 and +0.070953 ns
  at fast, IR VDD 0.778% in both.
* ``make own-checks`` after each sign-off, as ``make signoff`` runs it:
  every own check passed on both databases (``signoff-13.txt``,
  ``signoff-14.txt``). ``make signoff`` ended with exit 0 at 08:59.
* Hand-off reports: at commit 42edec2 ``make handoff`` does not pass a
  release's folders on to its reports, so each report target ran with
  them on make's command line, four while the sign-offs ran and the IR
  report after each (``handoff-release-4.txt``). Every report passed for
  both releases; the netlist simulations read IDCODE 2a7ce0f1 on release
  1.0 and 3a7ce0f1 on release 1.1, without delays and with the SDF at
  slow and fast.

The lock check is not applicable in the clone, which has nothing beside
it.
