Design review
=============

The design review of the plan was made before design work, against the
requirements alone, and reported findings 1 to 13; five more cases (S1 to
S5) were raised against the plan later, E1 to E3 against release 1.1's
change, and R1 and R2 against the RTL of releases 1.0 and 1.1, which
release 1.2 repairs. The table gives each failing
case, its severity, the fix now in the design, and the test or run that
covers it. Bench runs are named by their plusargs (``test=...``); the
bench and its vectors are described in ``tb/`` and ``tests/cases/``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The scrub reads a word at the edge where the previous event writes
       it, sees the stale entry and clears the fresh write. An afterpulse
       5 ticks later is then classed signal.
     - serious
     - A clear never touches a pixel written at or after the scrub's read
       edge, and a scrub read sampled at its word's write edge drops the
       whole visit.
     - Murphi fetch model (``make model``); bench ``test=neighbours``
       (scrub read at the write edge of the preceding event)
   * - 2
     - A configuration write applied at decode changes the class of events
       already in flight, depending on idle slots.
     - serious
     - Writes travel in their slot and apply in the stage that reads the
       register; reads sample there.
     - Bench ``test=config`` against the reference model; outcomes in
       the interface specification, "Where requests meet"
   * - 3
     - An out-of-order timestamp makes the time base run backwards, so the
       scrub clears a fresh entry; a Gray-coded time base can tear.
     - serious
     - The time base crosses whole under a request and acknowledge
       handshake; the scrub clears only ages 18,432 to 31,711 (see R1).
     - Bench ``test=time`` (disorder within 1,024 ticks, idle gap across
       2^14) and ``test=scrub_late``; sign-off ``crossings`` (14 of 14 in
       runs ``signoff-1``, ``signoff-8`` and ``signoff-9``, before R1
       added the time base's flag to the crossing)
   * - 4
     - MBIST entry raises the BIST enable while events still access the
       macros; at exit the map holds March data as live entries.
     - serious
     - Pops become discards, slots in flight drain, both ports idle one
       cycle on each side of every BIST enable change, map cleared before
       normal pops resume.
     - Bench ``test=mbist`` (start and end at several offsets of a
       full-rate stream); MBIST simulation on the final netlist
   * - 5
     - A 32-bit counter read in two halves across a carry returns
       0x0001_FFFF.
     - serious
     - A low-half read copies the high half into a holding register that
       the high-half read returns.
     - Bench ``test=config`` (counter read across a carry)
   * - 6
     - The sensor stops ``ev_clk`` right after its last word, and the last
       results stay in the output FIFO.
     - minor
     - The specification requires 32 ``ev_clk`` cycles after the last
       word.
     - Bench ``test=flush``
   * - 7
     - The south-east pad half holds only 12 pads, and the plan put 14
       outputs there; the area sum was also wrong.
     - serious
     - Pads assigned half by half (22 outputs on the east side, 12 in
       the south-east half); the die is pad-limited.
     - Floorplan check ``scripts/check_floorplan.tcl`` (pads per side and
       half) on the placed design
   * - 8
     - TDO launched on the falling edge of ``jtag_tck`` misses the 16 ns
       output budget by up to 2.1 ns.
     - serious
     - TDO is launched on the rising edge; the interface specification
       records the departure.
     - Sign-off timing of ``jtag_tdo`` in every mode; bench ``test=tap``;
       TAP simulation on the final netlist. Runs ``signoff-1``,
       ``signoff-2`` and ``signoff-9``: met in every mode (``signoff-9``:
       +16.727 ns at slow); the own netlist simulation passes on the
       final netlist
   * - 9
     - Into 10 pF at the fast corner a falling output bit beats a rising
       ``out_clk`` by about 0.4 ns.
     - serious
     - At least 0.5 ns of fixed delay at the fast corner on every output
       data bit, scan outputs included.
     - Sign-off hold on ``out_data`` and ``out_valid`` at the fast corner
       in ``func`` and ``shift``. Runs ``signoff-1``, ``signoff-2``,
       ``signoff-8`` and ``signoff-9``: no output bit misses hold in any
       mode at any corner (``signoff-9``: +0.547 ns at fast). The fixed
       delay itself, timed by ``scripts/output_fixed_delay.tcl`` at the
       fast corner alone on extracted parasitics without derating, from
       each bit's register to its pad, was under 0.5 ns on two bits of
       the final views of run ``release-1``, the layout of ``rebuild-10``
       (``out_data[3]`` 0.471 ns, ``out_data[30]`` 0.498 ns;
       ``out_data[31]`` 0.500 ns), since the clock tree stage sizes the
       delay on placement estimates that routing lowers. Since commit
       637511f the flow adds a delay cell after routing to each bit under
       0.55 ns (stage 5_bus, ``flow/output_delay.tcl``); in the release
       run ``release-3`` (clean clone of 637511f) every bit has 0.590 ns
       or more in ``func`` and the eight scan outputs 0.572 ns or more in
       ``shift`` (``make handoff``, ``runs/handoff-release-3.txt``; first
       on trial ``bus-1``, ``runs/output_fixed_delay-bus-1.txt``), and
       sign-off run ``signoff-11`` met the output hold at fast by
       0.548 ns (``shift``) and 0.636 ns (``func``).
       ``make handoff`` runs the script (``handoff-bus``), which fails on
       a bit under 0.5 ns; release 1.2 (``r12-c``, ``make handoff``): 0.582 ns or more in ``func``, 0.548 ns or more in ``shift``; release 1.3 (``r13-a``, the hand-off report targets): 0.583 ns or more in ``func``, 0.537 ns or more in ``shift``
   * - 10
     - Macro input hold of 0.85 to 1.0 ns at the slow corner is not
       budgeted.
     - minor
     - Macro inputs are driven from the central band through logic and
       wire, with up to 2,000 delay cells budgeted.
     - Hold at both corners after the clock tree; delay-cell count in
       ``runs/``. Run ``signoff-1``: hold met everywhere, with 704 delay
       cells in the final netlist of run ``rebuild-2``. Run ``signoff-9``:
       hold met everywhere (+0.071 ns at fast, +0.242 ns at slow)
   * - 11
     - A cell between the keep-out and the south macro row is 545 um from
       the nearest spare-cell group.
     - minor
     - At least two groups in every macro channel and in the keep-out
       strip.
     - Spare-cell reach script on the placed and final layout. Run
       ``rebuild-2``: 170.9 um worst; run ``rebuild-10``: 168.3 um worst,
       no cell beyond 200 um
   * - 12
     - IR drop judged at the typical corner passes a grid that fails at
       the slow corner.
     - minor
     - Power and IR are judged at ``slow_1p08V_125C`` with the 1.6% limit.
     - Sign-off ``ir`` on the final layout. Run ``signoff-1``: failed,
       VDD 9.80% at slow, from rows under Metal5 stripes fed at one point
       (``runs/closure.rst``). Run ``signoff-2``, grid without them: 0.813%;
       run ``signoff-9``: 0.778%
   * - 13
     - VDD reaches a turned macro only through its middle straps when a
       TopMetal1 stripe misses the 47 um band at the pin edge.
     - minor
     - A macro grid for each orientation with a VDD stripe inside that
       band.
     - Grid check that every macro VDD shape has a via from the grid
       (``make own-layout``). Runs ``rebuild-2`` and ``rebuild-10``: all 576
       macro supply shapes have a via; sign-off ``grid`` passes in runs
       ``signoff-1`` and ``signoff-9``
   * - S1
     - A pixel that fires in every event slot makes every scrub visit of
       its word collide with a write-back, so its quiet neighbour in the
       same word is never cleared and aliases after 2^15 ticks.
     - serious
     - A dropped or unfinished scrub visit withholds the next pop, so the
       scrub gets the next slot for the same address and advances only
       after a complete visit. Only an empty slot withholds, and the clear
       window starts at 18,432 ticks (both RTL changes for this case;
       the specification, Scrub, derives the bound: no entry lives past
       29,837 ticks at full rate, 28,813 with every timestamp on time).
     - Murphi model ``scrub_rate.m`` (the RTL's rule behind a fixed-rate
       input and a FIFO: at most three empty slots per address, a stale
       entry cleared within 3 x (addresses + 1) of them, both exact; no
       FIFO overflow). Bench ``test=scrub_worst`` under the collision
       model: the worst stream at full rate for 66,096 ticks, oldest
       cleared age 28,701 ticks against the bound of 28,813; it kills the
       withheld-pop mutant (94). Bench ``test=scrub`` (busy pixel beside a
       quiet one across 2^15 ticks)
   * - S2
     - Scan capture between the ``ev_clk`` and ``clk_core`` trees is timed
       in no mode.
     - serious
     - ``shift`` leaves ``scan_en`` free and has one clock, so shift and
       capture paths are timed at 25 MHz.
     - Sign-off ``setup`` and ``hold`` in ``shift`` at every corner. Run
       ``signoff-1``: met. Run ``signoff-2``: setup met; hold missed from
       ``scan_en`` to the scan-enable pins (-0.387 ns at slow), which the
       ECO's third pass and the touch-up rounds repair in shift-mode
       timing. Runs ``signoff-3`` to ``signoff-9``: met
   * - S3
     - Changes of the macros' BIST enables are never timed at 115 MHz.
     - serious
     - ``func`` and ``mbist`` leave the BIST enables free, and the
       enable comes straight from a flop with an idle cycle on each side
       of every change.
     - The macro's Liberty has no timing check on ``A_BIST_EN`` and
       ``B_BIST_EN``, so no clock check can time the change. The
       constraints bound the enable's path from its register to every
       macro at 5.0 ns (``constraints/functional_clocks.sdc``, func and
       mbist), which leaves 3.7 ns of the period for the controls' 0.86 ns
       setup, the tree's spread and the uncertainty; sign-off ``slack``
       times the bound (met in runs ``signoff-1`` and ``signoff-9``). The assertions in ``gregale_map_bank`` check the
       idle cycles around each change in every bench run.
   * - S4
     - Words arriving during MBIST are both held in the FIFO and said to
       be dropped and counted.
     - serious
     - The core keeps popping during MBIST and the map clear and discards
       and counts each word on ``clk_core``.
     - Bench ``test=mbist`` (``DISCARD_COUNT`` against words sent)
   * - S5
     - ``rst_n`` alone during MBIST leaves the TAP waiting for ever, or
       starts an unrequested test.
     - serious
     - ``rst_n`` aborts MBIST; the core answers with the aborted flag and
       starts only a request raised after that answer.
     - Murphi handshake model; bench ``test=mbist`` (``rst_n`` during a
       run)
   * - E1
     - Release 1.1's ``OVERFLOW_COUNT`` saturation made after the crossing,
       on the core's binary copy, would still let the ``ev_clk`` count
       wrap, so the core's copy would fall from 0xFFFF to 0 and a read
       during the wrap could take a torn Gray value.
     - serious
     - The count stops in the ``ev_clk`` domain: Gray 0x8000 (0xFFFF)
       takes no further step, so no synchroniser input changes once it
       is reached, and the last step into it changes one bit, as every
       step does. The ECO holds the top Gray bit at one, which equals the
       RTL for every state (proved by sign-off ``equiv``).
     - Bench ``test=overflow_stop`` on the patched RTL and, through
       ``gatesim``, on the ECO's netlist (count held at 0xFFFF past
       65,536 losses, cleared by ``rst_n``); sign-off ``equiv`` and
       ``crossings`` on the ECO's netlist (each passed in ``signoff-12``
       and ``signoff-14``)
   * - E2
     - Release 1.1's IDCODE bit 28 (version 0x3) loaded in Capture-DR
       under another instruction, or in Shift-DR, corrupts
       ``MBIST_STATUS``, ``BYPASS`` or the shifted data.
     - serious
     - The bit ORs in Capture-DR's IDCODE term alone, the same net that
       loads bit 29. The ECO finds that net in bit 29's input cone as the
       one that the TAP's state and instruction registers alone drive.
     - Bench ``test=tap`` (IDCODE, ``BYPASS`` and ``MBIST_STATUS`` after
       each reset); own netlist simulation on the ECO's netlist and
       ``make handoff``'s with the SDF at slow and fast; sign-off
       ``equiv``
   * - E3
     - A metal-only change that moves, adds or resizes a cell, or touches
       a base layer, needs new base masks; a spare rewired too far away
       misses timing.
     - serious
     - Only spare gates placed with release 1.0 are rewired (a NOR2 and
       an inverter from one group per change, within 110 um of the
       pins), and only the touched nets are routed again.
     - Sign-off ``frozen`` (base layers, placement, clock tree, ports,
       pins, outline and the two top metals against release 1.0's
       database) and its goals on cells added, removed, resized and
       moved; ``drc``, ``lvs`` and ``slack`` on the ECO (each passed in
       sign-off runs ``signoff-12`` and ``signoff-14``, the latter in the
       release run ``release-4``)
   * - R1
     - A timestamp exactly 1,024 ticks late sets the time base back, and
       the core's copy can hold it while the next on-time event's entry,
       1,025 ticks ahead, is already written. Against the copy that entry
       is 31,743 ticks old, inside the old clear window, so the scrub
       clears a live entry, at once if ``ev_clk`` stops there. After
       ``rst_n`` the time base restarts from 0 while the sensor's count
       does not, and the first entries can look old in the same way.
     - serious
     - The window's top is 31,711, which leaves 1,056 ticks for entries
       ahead of the copy against the 1,037 that late events and the
       copy's lag can give, and the scrub clears nothing after a reset
       until an event has loaded the time base (a flag that crosses with
       the snapshot). The specification, Scrub, derives both and the
       lowest clock ratio, 1.128.
     - Bench ``test=scrub_late`` (late events, with and without an
       ``ev_clk`` stop of 14 us) and ``test=scrub_reset`` (the first
       events after 40 resets, most with such a stop), each failing on
       release 1.1's RTL and passing on release 1.2's. The runs without a
       stop never failed on release 1.1's RTL, since the scrub must reach
       the word in a window of a few cycles, and guard only the repair.
       On release 1.2's layout (flow run ``r12-c``), sign-off run
       ``signoff-16`` passed ``crossings`` (13 of 13) and ``gatesim``
       (24 of 24: every bench run, these among them, on the synthesised
       and the final netlist)
   * - R2
     - ``rst_n`` that falls in the two ``jtag_tck`` periods before the
       capture of ``MBIST_STATUS`` clears the core's ``aborted`` and fail
       bits while the TAP's synchronised ``done`` is still high, so the
       status reads pass for a test that never ran, or that failed, and
       bits that change asynchronously reach the capture flops.
     - serious
     - ``done``, ``aborted`` and the fail bits each cross through a
       synchroniser of their own, and the TAP shows ``done`` only at an
       edge where none of them changed, so a capture holds either the old
       answer or none.
     - Bench ``test=status_reset``: ``rst_n`` at 50 offsets up to 99 ns
       before the capture of the aborted answer (failing on release 1.1's
       RTL), and ``rst_n`` that a stopped or a 5 MHz ``jtag_tck`` never
       sees after a passed test (failing on a first repair that held the
       result at ``done``'s rise); ``test=mbist_fault``: ``rst_n`` 1 to
       97 ns before the capture of each fault answer (failing on release
       1.1's RTL). All pass on release 1.2's RTL; on its layout (``r12-c``),
       sign-off run ``signoff-16`` passed ``crossings`` (13 of 13) and
       ``gatesim`` (24 of 24), and the hand-off simulations of the final
       netlist with the SDF at slow and fast passed

The review also found no fault in the bank and address mapping, the
six-bank window, forwarding for events one, two and three slots apart,
output order and rate, the 10-cycle latency, the map clear, the
macro read path, the resolve loop, the kernel lookups, input-bus hold,
scan shift at 25 MHz and the scrub interval.
