Closure after the first sign-off
================================

The fixes that the misses of run ``signoff-1`` called for, and the runs
that judged them before the whole flow ran again.

IR drop
-------

Sign-off's drop analysis of ``signoff-1`` read 9.80% on VDD and 5.18% on
VSS against 1.6%. Its voltage map, binned by 200 um, sat within 6 mV of
the pads everywhere but in the central band between the macro rows. Read
row by row, the band was not low as a whole. Every sixteenth row, 60.48 um
apart, sat 50 to 100 mV down, and the rows between them were as good as
the macro channels.

.. code-block:: text

   y (um)    1404.3   1414.2   1420.9   1466.6   1473.9   1481.8
   V         1.0744   0.9757   1.0746   1.0745   0.9828   1.0746

Those are the rows under the core grid's Metal5 stripes. Metal5 runs along
the rails, so a stripe lies over one rail for the whole width of the core,
and the via array that joined the two was held to two columns (to keep
Metal2 to Metal4 open), which pdngen placed once along the overlap. At
each TopMetal1 crossing of such a rail the database held only the via from
Metal5 to TopMetal1 and no stack down to the rail (read at x = 1013 um,
y = 1412.7 um), so each of those rails was fed from one point, 2 mm of
0.44 um Metal1.

The grid now has no Metal5 stripes. Every rail joins TopMetal1 at each
crossing, every 75.6 um, and Metal5 is free for signals. Both grids were
compared on the same placement with OpenROAD's drop analysis, the sources
on the six VDD bond pads as sign-off places them and 50 mW spread over the
standard cells by area (2 mW a macro). This is a comparison of grids, not
the sign-off figure.

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst VDD (V)
     - Drop
   * - with Metal5 stripes (rebuild-2's placement)
     - 0.574
     - 46.9%
   * - without (placement of commit 1cd9148)
     - 1.057
     - 2.13%

Power in both analyses was 162 mW as the tool summed it, against sign-off's
69.7 mW on VDD, so the new grid's drop scales to about 0.9% at the
workload's power.

Slew bound for repair
---------------------

The worst setup path of ``signoff-1`` (-1.461 ns, from
``u_rx.core_time[5]`` to ``u_fetch.scrub_pending[11]``) lost 3.1 ns in two
``buf_1`` fan-out buffers at 1.4 and 2.0 ns of slew, and 1.3 ns more in a
``nand4_1`` at 1.5 ns. Liberty allows 2.5 ns at the slow corner, so repair
left them. The flow now holds every net to 0.75 ns in every stage's repair
(``read_constraints`` in ``flow/setup.tcl``); sign-off keeps Liberty's
limit.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS (ns)
     - Utilisation
     - Buffers from repair_design
   * - placement, Liberty's slew limit
     - -0.948
     - 44.8%
     - 5,901
   * - placement, 0.75 ns bound
     - -0.336
     - 45.2%
     - 6,860

A second ECO pass with the bound on the routed and ECO'd layout of
``rebuild-2`` found 941 slew violations, and its repair took the estimate
from -1.461 ns to -0.576 ns before any sizing for setup. The output bus's
delay cells are ``dont_touch``, and that run first stopped in
repair_design (RSZ-3006) on the net into one of them. The delay chains'
nets are now held through repair too.

Spare flops and clock slew
--------------------------

Twelve clock pins of ``signoff-1`` had edges over 150 ps at the typical
corner, the worst of them (287 ps) on spare flops. The tree builder had
hung 31 of the 74 spare flops on branch nets between trunk buffers. The
clock tree stage now moves each of them to the nearest leaf net of the
register tree that has fewer than eight loads.

Metal2 density
--------------

``signoff-1`` failed M2Fil.h in one window, (1600, 800) to (2400, 1600) um,
at 24.16% against 25%. Metal2 fill now keeps 0.45 um from the layer's
shapes (the filler rule is 0.42) on a 3.45 and 1.45 um pitch. Refilled,
the same layout read 25.51% in that window, its lowest, by a window scan
of 800 um at a 400 um step that gave 24.16% on the old fill.

Run rebuild-3: one uninterrupted make signoff
---------------------------------------------

``make signoff`` in a clean clone of commit 7f68127, with ``build/`` empty,
ran from synthesis to the verdict in 177 minutes (run ``signoff-2`` is its
sign-off step, excerpt in ``signoff-2.txt``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at slow (ns)
     - Notes
   * - placement
     - -0.336
     - utilisation 45.2%
   * - clock trees, after repair
     - +0.101
     - 31 spare flops moved to leaf nets; register skew at slow 0.920 ns
   * - global route, after repair
     - +0.019
     - 826 overflows, 720 of them on Metal5 over the macros
   * - detailed route
     - -
     - no marker; 156 antenna nets, 10 after one repair round
   * - ECO pass 1, extracted
     - -0.780, then -0.762
     - 176 slew violations repaired; 0 antenna nets after two rounds
   * - ECO pass 2, extracted
     - -0.762, then +0.005
     - 49 slew violations repaired; hold +0.063 ns at fast
   * - sign-off
     - +0.005
     - see below

Sign-off passed setup in every mode at every corner, IR (0.813%), DRC with
no marker, LVS, antenna, slew and capacitance, and every check of the
function. It failed on the pending rows that the fixes had made stale, and
on three misses:

* 11 buffers over the fanout of 8 (the worst 10), placed by slew repair,
  since the flow set no fanout bound.
* Hold in ``shift`` from ``scan_en`` to scan-enable pins, -0.387 ns at slow
  and -0.071 ns at typical. The shift constraints put ``scan_en`` 1.0 ns
  after ``clk_core``, and the flow had never timed it against the clock:
  the functional constraints hold it at 0. With slew repair its tree got
  strong buffers and beat the clock's 2.8 ns latency at slow.
* 8 clock pins over 150 ps at typical, the worst 240 ps on an ``out_data``
  register, all at the far end of long leaf wires. The spare flops no
  longer appear.

Third ECO pass
--------------

The last pass (``5_eco3``, ``ECO_LAST=1``, commit f1f4c50) sets a fanout
bound of 8 for repair, buffers each clock pin whose slew at slow is over
0.17 ns (the pins over 150 ps at typical; every other pin was under
0.15 ns), and repairs hold once more with ``test_mode`` high and
``scan_en`` and the event bus 1.0 ns after ``clk_core``. Passes one and
two are unchanged, so run ``rebuild-3b`` restarted from the third pass on
the second pass's database of run ``rebuild-3``.

Its sign-off (run ``signoff-3``) passed shift-mode hold (+0.048 ns at
slow), clock slew (93 ps worst at typical), IR (0.821%), antenna, LVS and
every function check. It failed setup at slow by 0.128 ns on three F3
window endpoints, which the second pass had met and the third pass's
reroute lengthened; fanout on the same 11 buffers, which drive 9 or 10 of
a macro's mask pins (``B_BM``) and which repair did not split under its
fanout bound; and Metal5 density, 24.98% against 25% in the window
(800, 800) to (1600, 1600) um. Each is a row of ``signoff/pending``.

Touch-up rounds and the fanout split
------------------------------------

The third pass's misses had two causes in the ECO itself. Repair's fanout
bound does not split the nets into the macros' mask pins, so
``split_fanout`` (``flow/setup.tcl``) now does it by hand after repair at
placement and routing and in the last passes: a net over 8 keeps its
nearest sinks and hands the farthest to a buffer of the driver's size,
placed at their centre. At placement it splits the same 11 nets. And the
pass marked every net of an instance for rerouting when only one of its
pins changed net, so a split on a macro's mask pins sent all 2,012 nets
of the macros back to the router. Only the changed pins' nets go now (118
on the same database).

Repair also judges the nets that it changes on placement estimates, which
fall short of the routed nets here. A first touch-up round on
``rebuild-3b``'s third pass, with repair's resizing and pin swaps, saw
setup at slow go from -0.128 to +0.103 ns and measured -0.067 ns after
routing. A second round crashed inside repair (signal 11 in the global
router's dirty-net callback, once on a pin swap and once on a resize), so
a round now sizes cells itself (``size_up_paths`` in ``flow/eco.tcl``):
on each endpoint's worst path within 0.1 ns it swaps up the driver with
the slowest output edge, on the extracted parasitics. On the same
database four cells took setup to +0.119 ns, and after routing 37 nets
it measured +0.103 ns. The flow runs up to three rounds after the third
pass (``5_eco4`` to ``5_eco6``), and a round whose figures are all met
writes its input unchanged. The passes no longer swap pins either.

Metal5 fill takes a second pass of small squares (1.2 um at 1.7 um),
which on ``rebuild-3b``'s layout raises the worst 800 um window from
24.98% to 28.46% and the die's Metal5 density from 46.0% to 47.6%.

The two rounds on ``rebuild-3b``'s layout went on to the final stage, the
GDS and fill of commit aa8f6d4 and a whole sign-off (run ``rebuild-3c``,
sign-off ``signoff-4``, excerpt in ``signoff-4.txt``). Setup at slow was
+0.103 ns, hold +0.048 ns at fast, fanout within 8, DRC clean with the
Metal5 window passing, IR 0.828%, and every other check passed. Its
verdict was SIGNOFF FAIL only because the pending list of that commit
still held the rows for setup, fanout and Metal5, under which nothing
failed; they are gone since commit 44409dd. Routing's top layer stayed
open as a 'tool:' row and the record open against ``signoff-1``.

Run rebuild-5
-------------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone. The clone was
made at commit 0828c80, taken forward to f4bff72 during the routing stage,
and the make stopped at the first ECO pass (EST-0104: the pass now took
fill and decap out after reading the extracted parasitics). After the fix
(aa8f6d4) the make went on from the routed database, whose inputs that fix
did not touch, and ran without a stop to the verdict. The pending list and
the bench were taken forward (44409dd) before the sign-off step began.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at slow (ns)
     - Notes
   * - placement
     - -0.336
     - utilisation 45.2%; 11 fanout splits
   * - clock trees, after repair
     - +0.091
     - test-mode hold +0.039 ns at slow
   * - global route, after repair
     - +0.066
     - 710 overflows; decap 237% of the standard-cell area before ECO
   * - ECO pass 1, extracted
     - -1.007, then -0.367
     - 1,238 nets routed again; two antenna rounds
   * - ECO pass 2, extracted
     - -0.367, then -0.005
     - 361 nets routed again
   * - ECO pass 3, extracted
     - -0.005, then +0.127
     - 4 fanout splits, 13 clock pins buffered, 253 nets routed again
   * - touch-up round 1
     - +0.127, then +0.088
     - shift-mode hold -0.043 ns repaired; 99 nets routed again
   * - touch-up round 2
     - +0.088, then +0.130
     - 1 fanout split, 1 cell sized, 8 nets routed again
   * - touch-up round 3
     - +0.130
     - all met, written unchanged

Hold at fast was +0.062 ns after the last round, in shift mode as well.

The sign-off step (``signoff-5``, excerpt in ``signoff-5.txt``) passed
setup (+0.130 ns at slow), hold (+0.062 ns at fast) and every other
timing item, fanout, LVS, IR (0.821%) and every function check. It failed
slew on four macro pins, the BIST address bit 2 of banks 2 and 3, at
0.972 ns against the pins' 0.595 ns at slow. The net is one buf_4 into
0.41 pF of wire, as extracted after every ECO pass from the first on:

.. code-block:: text

   Driver pins
    fanout7354/X output (sg13g2_buf_4) (1712, 754)
   Load pins
    u_core.g_bank[2].u_bank.u_sram/A_BIST_ADDR[2] ... (1600, 750)
    u_core.g_bank[3].u_bank.u_sram/A_BIST_ADDR[2] ... (1741, 699)
    wire7970/A input (sg13g2_buf_8) (1125, 754)

The passes' repair did not take it, and the touch-up rounds judge no
slew. The slew row is now in ``signoff/pending`` (a run of ``--only
electrical`` against it reads OPEN). The next step is to make the
touch-up check count slew and capacitance misses and to split or buffer
such nets in the round. DRC found no marker, goals passed, the record
was written, and the own checks all passed. The verdict was SIGNOFF FAIL
(27 passed; electrical failed; routing open on its 'tool:' row).

Slew in the touch-up rounds
---------------------------

The touch-up rounds now count pins over a slew or capacitance limit among
the figures that must be met, and each round swaps up the driver of such
a pin, a size at a time for up to three steps, on the extracted
parasitics (``electrical_violators`` and ``size_up_drivers`` in
``flow/eco.tcl``). The check is made as sign-off makes it: against
Liberty's limits, with the flow's 0.75 ns repair bound lifted and the
output pads' board-side pins left out (they are sign-off's
``[[timing.macro_pin]]`` entries). The last passes also split nets over
the fanout of 8 after hold repair, as well as before.

A trial on the routed database of run ``rebuild-6`` (``make signoff`` in a
clean clone of commit 647f269, stopped after routing once the trial had
its input) ran one touch-up round with the first form of the check, which
judged every pin by the flow's bound. It counted 911 pins over before
repair and 174 after, nearly all the output pads' board-side pins (3.75 ns
against the pad's 1.2 ns at slow under the 10 pF board load), so no round
could have found all met; the check was changed before any run used it.
Judged as sign-off judges, the same database had 6 pins over, the 4 macro
BIST pins of ``signoff-5`` among them (already at routing, before any ECO
pass). After the trial round, which sized six drivers, none were over,
and the BIST address pin of bank 3 read 0.244 ns at slow.

The flow's fanout count in the rounds (``fanout_over``) takes antenna
diodes for loads, which sign-off sets aside. In run ``rebuild-7`` the
first round's antenna repair put a diode on a net of eight gate inputs,
and the second round split that net once more (a buf_8 for the diode and
one gate), where sign-off would have passed it. The extra split is
harmless but not needed; the count is not changed in the committed flow,
whose runs are those below.

Run rebuild-7
-------------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit
b4e9daa. During the first ECO pass the clone was taken forward to 5e1edf4,
which changes only the touch-up rounds' slew check (no stage had yet read
it; the running pass had read its script at its start). The make then ran
without a stop from synthesis to the verdict. Each stage's figures
repeat run ``rebuild-5``'s to the picosecond up to the third pass, since
the flow's thread counts are pinned.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at slow (ns)
     - Notes
   * - placement
     - -0.336
     - utilisation 45.2%; 11 fanout splits
   * - clock trees, after repair
     - +0.091
     - test-mode hold +0.039 ns at slow, +0.030 at fast
   * - global route, after repair
     - +0.066
     - 710 overflows at the first global route and 809 (713 on Metal5) at the last; decap 237% of the standard-cell area before ECO
   * - ECO pass 1, extracted
     - -1.007, then -0.367
     - 1,238 nets routed again; two antenna rounds
   * - ECO pass 2, extracted
     - -0.367, then -0.005
     - 361 nets routed again
   * - ECO pass 3, extracted
     - -0.005, then +0.127
     - 4 fanout splits before repair and none after, 13 clock pins buffered, 253 nets routed again
   * - touch-up round 1
     - +0.127, then +0.086
     - 4 pins over their slew limit (the BIST address bit 2 of banks 2 and 3): their buf_4 swapped for a buf_8, and none over after; 4 fanout splits; shift-mode hold -0.043 ns repaired; 106 nets routed again
   * - touch-up round 2
     - +0.086, then +0.120
     - 1 fanout split (the diode above), 1 cell sized, 8 nets routed again
   * - touch-up round 3
     - +0.120
     - all met (hold +0.062 ns at fast, no pin over a slew or capacitance limit), written unchanged

Hold at fast was +0.062 ns after the last round, in shift mode as well.
The make took 281 minutes from synthesis to the verdict.

The sign-off step (``signoff-6``, excerpt in ``signoff-6.txt``) read the
pending list of commit 5e1edf4, which still held the slew row of
``signoff-5``. Every item of the layout passed but routing's top layer
('tool:'): setup +0.120 ns at slow and hold +0.062 ns at fast in every
mode, slew, capacitance and fanout, clock slew (99 ps worst at typical),
IR 0.821%, power 122.2 mW, LVS, and DRC with no marker (90 minutes). The
one failed item was the pending list's own, a row under which nothing
failed any more, so the verdict was SIGNOFF FAIL (27 passed; electrical
failed on that item alone; routing open). The row came out in commit
465795d, after the sign-off step had begun. Every own check passed and the
record was written.

Run rebuild-8
-------------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit
5e1edf4, so that every flow stage comes from one commit. Its pending list
was taken forward to d3f861e before the sign-off step began (the step
reads the list at its start); no flow stage reads that file. Each ECO
stage's extracted figures equal run ``rebuild-7``'s to the picosecond
(+0.120 ns at slow after the last round, which found all met). The make
took 278 minutes and exited 0.

Its sign-off step (``signoff-7``, excerpt in ``signoff-7.txt``) gave
SIGNOFF OPEN: 28 checks passed, with the same figures as ``signoff-6``
(setup +0.120 ns at slow, hold +0.062 ns at fast, clock slew 99 ps, IR
0.821%, power 122.2 mW, DRC with no marker in 93 minutes, LVS), and the
one open item is routing's top layer on its 'tool:' row. Every own check
passed, and the record it wrote equals ``rebuild-7``'s.

Estimated against extracted slack
---------------------------------

Run ``rebuild-8`` estimated +0.066 ns of setup slack at global route,
and its first extraction measured -1.007 ns (TNS -20.187 ns), so three
ECO passes and three touch-up rounds closed what repair before routing
could not see. The worst 20 extracted paths are the scrub logic in the
fetch unit (``s1_word`` to ``scrub_pending`` and ``scrub_clear_address``),
one path to the input FIFO's empty flag and one into a bank's macro, all
through long Metal4 and Metal5 nets of up to 2.5 mm. On those paths' 125
nets the estimate gave 3,258 fF against 4,638 fF extracted, and the
slower slews made each path's cell delay 1.08 ns short on average. Wire
delay was 0.14 ns short and clock skew differed by 0.04 ns. Detours were
no cause: global routing's lengths exceed the routed ones overall, and
only 99 of 42,141 nets detour by more than 1.3 times and 50 um.

The platform's layer values were the cause:

.. list-table::
   :header-rows: 1

   * - Figure
     - Platform
     - Extracted (OpenRCX, the kit's rules, as the flow extracts)
   * - Metal5 capacitance
     - 0.086 fF/um
     - 0.214 fF/um at slow off the macros, 0.114 fF/um over them
   * - Via1 to Via4 resistance
     - 2 ohm
     - 20 ohm
   * - Metal2 to Metal5 resistance
     - 0.63 to 2.5 ohm/um
     - 0.434 to 0.441 ohm/um
   * - Capacitance at slow
     - no corner factor
     - nominal times 1.12

The flow now sets each layer's R and C from a least-squares fit of the
extracted values against routed length per layer over the 41,101 signal
nets of ``rebuild-8``'s routed design, scaled per corner as extraction
scales them, and the vias at 20 ohm (commit 043d718). Slack at slow on
the same placement, global routing run again, in ns:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Estimate, platform values
     - Estimate, fitted values
     - Extracted
   * - ``scrub_pending[10]``
     - +0.358
     - -0.868
     - -1.007
   * - ``scrub_pending[6]``
     - +0.226
     - -0.752
     - -0.963
   * - ``scrub_pending[11]``
     - +0.276
     - -0.874
     - -0.958
   * - ``scrub_pending[8]``
     - +0.292
     - -0.841
     - -0.919
   * - ``scrub_pending[0]``
     - +0.374
     - -0.737
     - -0.918
   * - ``scrub_clear_address[8]``
     - +0.199
     - -0.902
     - -0.890
   * - ``scrub_clear_address[7]``
     - +0.260
     - -0.827
     - -0.787
   * - ``scrub_pending[14]``
     - +0.640
     - -0.373
     - -0.776
   * - ``u_rx.u_fifo.empty``
     - +0.358
     - -0.677
     - -0.640
   * - ``g_bank[6]`` macro input
     - +1.425
     - -0.359
     - -0.629
   * - all 20, estimate minus extracted
     - +1.00 to +2.05 (mean +1.25)
     - -0.04 to +0.40 (mean +0.10)
     -

What is left: long Metal5 nets in the central band extract 10 to 25%
above the fit, and the one large detour (``_13535_``, 71 um at global
route, 137 um routed, 0.26 ns) is not in any estimate. A routing trial
from ``rebuild-8``'s clock-tree database with the fitted values repaired
to +0.039 ns at global route, routed with no marker, and its first
extraction (before antenna repair and fill) measured -0.031 ns on one
endpoint, against -1.007 ns on many in ``rebuild-8``.

Global routing over the macros
------------------------------

The last global route of ``rebuild-8`` ended with 809 overflows, 713 of
them on Metal5 in columns over the macros. At 4 threads the run repeats
exactly. Of the 585 overflowing edges over the macros, the router gave
532 no capacity and the rest 1 to 3 tracks (0.13 on average), where on
average 10.7 of 17 Metal5 tracks per gcell (5 at least) are clear of
every power-grid shape, and 795 of 1,633 Metal5 tracks cross a whole
macro clear of the grid's via stacks.

The cause is in the global router's model, not in the layout. With
Metal5 as the top signal layer, OpenROAD's global router copies each
Metal4 obstruction of a macro up to Metal5, widened by Metal5's spacing.
The SRAM's Metal4 obstructions are 3.9 um strips between its supply pins
every 8.84 um across the whole macro, so the router saw next to no Metal5
over the macros. Taken apart at the first global route:

.. list-table::
   :header-rows: 1

   * - First global route
     - Metal5 capacity
     - Overflow
   * - as the flow runs it
     - 1,417,265
     - 718
   * - via stacks over the macros deleted (trial only)
     - 1,426,449
     - 191
   * - the router's copy lifted (top layer TopMetal1, given no capacity)
     - 1,637,334
     - 1

With the copy lifted, global routing ends with no overflow on any layer
(wirelength 4,406,450 to 4,173,429 um, global route 23 to 16 s, repair
175 to 115 s, +0.039 ns after repair), no net gets a TopMetal1 guide and
detailed routing puts no wire there. But the router then takes Metal5
over the macros as wholly free, while the via-stack columns block about
half of it, and detailed routing did not converge: 510 markers at
iteration 4 against 10 before, and 17 Metal5 shorts left when the trial
was stopped at iteration 47 (``rebuild-8`` reached none at iteration 20).
So the lift alone is not enough. A net that crosses a macro on Metal5
cannot change track there, since Metal4 is blocked and TopMetal1 has no
capacity, so only the tracks that pass clear of every via stack across
the whole macro are of use: 6,464 of 13,168, or 8.26 per gcell row on
average (4 at least). With the lift, the router counts the stacks gcell by
gcell and offers 12.7 tracks outside their columns, and it put more
whole-macro crossings on 12 rows than they have clear tracks (22 nets too
many), after the first and the last global route alike. So Metal5 over
each macro now keeps 8.26 / 12.7 = 65% of the router's figure (a region
adjustment of 0.35), and global routing gets 20 congestion rounds rather
than 5. Trials from ``rebuild-8``'s clock-tree database, 3 threads:

.. list-table::
   :header-rows: 1

   * - Global routing
     - Overflow (M2/M3/M4/M5), first route
     - Wirelength (um)
     - Detailed routing
   * - as the flow ran it in ``rebuild-8``
     - 2/7/81/605
     - 4,405,802
     - no marker at iteration 21 (8 threads)
   * - lift, 20 rounds
     - none at the last route
     - 4,176,849
     - 373 markers at iteration 16, about 360 Metal5 shorts from
       iteration 2 on; stopped
   * - lift, Metal5 at 65% over the macros, 20 rounds
     - none at the last route
     - 4,202,928
     - 15,851, 3,255, 2,771, 47, 5, 2, 2 and no marker at iteration 7
       (3,643 s)

Cutting Metal5 by a flat amount per gcell row, or drawing the via-stack
shadows across each macro as Metal5 obstructions, overshot (22 and 109
overflows). With the chosen settings repair at global route reached
+0.041 ns at slow and the routed wirelength fell from 3,491,720 to
3,294,480 um. The ECO's global routing takes the same settings; it was
tried only up to its global route (no error, Metal2 to Metal5 again after
it). Run ``rebuild-10`` below is its first whole run: global routing ended
with no overflow there and in every ECO pass. The
0.35 follows from this floorplan and grid and must be worked out again if
either changes.

Run rebuild-9
-------------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 043d718:
the RTL frozen at fbd2f5b (the two scrub changes of review case S1), the
layer and via values fitted to the extractor, and the fanout count without
antenna diodes. It ran without a stop from synthesis to the own checks in
276 minutes (05:34 to 10:10 on 8 flow threads, while helpers' trials ran
beside it). Global routing is still the old one here (commit d04010d came
later).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at slow (ns)
     - Note
   * - clock tree
     - -0.039
     - hold +0.030 at fast, test mode +0.030
   * - global route, estimated
     - -1.334, then +0.010 after repair
     - 841 overflows first, 872 last (``rebuild-8``: +0.066 estimated)
   * - first extraction
     - -0.388 (one endpoint)
     - ``rebuild-8``: -1.007, TNS -20.187
   * - ECO pass 1
     - -0.185
     - detailed routing took 46 iterations; one antenna net left after two rounds
   * - ECO pass 2
     - +0.238
     - no antenna net left
   * - ECO pass 3
     - +0.230
     -
   * - touch-up round 1
     - +0.230
     - 8 pins over a slew or capacitance limit (macro BIST address pins), 2 drivers sized; 1 clock pin over 150 ps buffered
   * - touch-up rounds 2 and 3
     - +0.230
     - all met, written unchanged

The route stage's own look at the output bus found two bits a little under
the 0.5 ns of fixed delay at fast on its single-corner extraction
(``out_data[30]`` 0.484 ns, ``out_data[3]`` 0.489 ns; none in
``rebuild-8``). Sign-off times the bus one corner at a time and passed
hold on every output in ``func`` and ``shift``, so the margin held, but the
review's 0.5 ns (finding 9) is not met on those two bits by that measure.

Its sign-off step (``signoff-8``, excerpt in ``signoff-8.txt``) gave
SIGNOFF OPEN: 28 checks passed, setup +0.230 ns at slow and hold +0.045 ns
at fast in every mode, clock slew 109.3 ps at typical, IR 0.786% on VDD
and 0.660% on VSS, power 122.6 mW, DRC with no marker (96 minutes), LVS 23
of 23, and goals with the locked ``die_area_um2``. The one open item is
routing's top layer on its 'tool:' row. Every own check passed (decap
49.10%, spare reach 168.3 um, IR 0.786%), and the record was written.
``make views`` on its final database then built and read back every view;
the committed LEF, Liberty models and pad table come from it.

Run rebuild-10
--------------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit c824ca3:
the RTL frozen at fbd2f5b, the fitted layer values, the fanout count
without antenna diodes and global routing with the macros' Metal5 as
above (d04010d). It ran without a stop from synthesis to the own checks in
246 minutes (14:33 to 18:39 on 8 flow threads; the flow reached the merged GDS in 149
minutes, against 3 h 13 min in ``rebuild-9``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at slow (ns)
     - Note
   * - clock tree
     - -0.039
     - hold +0.030 at fast, test mode +0.030 (as ``rebuild-9``)
   * - global route, estimated
     - -1.598, then -0.086 after repair
     - no overflow on any layer at the first route or after repair
       (``rebuild-9``: 841 first, 872 last); usage 13.3%
   * - detailed routing
     - -0.086 (the stage's own look)
     - 15,682 markers at iteration 0, none at iteration 15; antenna repair
       (153 nets) then none at iteration 4
   * - first extraction
     - -0.032 (one endpoint)
     - ``rebuild-9``: -0.388; the estimate at global route is now 0.054 ns
       pessimistic
   * - ECO pass 1
     - +0.110
     - 337 instances, 412 nets routed again; no global-routing congestion
       warning in any ECO pass (``rebuild-9``: in passes 1, 3 and round 1);
       detailed routing with no marker at iteration 4 (``rebuild-9``: 46
       iterations); 7 antenna nets, none after one round
   * - ECO pass 2
     - +0.214
     - 2 antenna nets, none after one round
   * - ECO pass 3
     - +0.211
     - no antenna net, no marker
   * - touch-up round 1
     - +0.211
     - 1 clock pin over 150 ps buffered; slew, capacitance and fanout met
   * - touch-up rounds 2 and 3
     - +0.211
     - all met, written unchanged

The route stage's look at the output bus found the same two bits under
the 0.5 ns of fixed delay at fast as in ``rebuild-9`` (``out_data[30]``
0.484 ns, ``out_data[3]`` 0.488 ns), so the cause is not global routing:
the delay cells go in at the clock-tree stage on placement estimates
(0.55 ns there) and nothing adds to them after routing. Sign-off's hold
at the output pads is met at fast with 0.547 ns to spare, and the
hand-off's interface report has the bus change no earlier than 0.56 ns
after ``out_clk`` at its pad at fast, so the pads' 0.4 ns rise and fall
difference is covered; the specification's 0.5 ns of fixed delay is not
met on those two bits by the route stage's measure, and stays listed.

Its sign-off step (``signoff-9``, excerpt in ``signoff-9.txt``) passed 28
checks: setup +0.211 ns at slow and hold +0.071 ns at fast in every mode
(output hold +0.547 ns at fast in ``shift``), electrical, clock slew
136.8 ps at typical (one collar flop's clock pin in bank 1; limit 150 ps),
IR 0.778% on VDD and 0.655% on VSS, power 121.9 mW, DRC with no marker
(92 minutes), LVS 23 of 23, goals with ``die_area_um2``, and every function
check. Routing's top layer stayed open on its 'tool:' row. The verdict was
SIGNOFF FAIL, on ``rebuilt`` alone: the committed Liberty models were
``rebuild-9``'s, and this layout's differ from them by more than 1% on
133 to 152 entries (the clock-to-output arcs among them); the LEF and the
pad table were equal. The record was written, every own check passed
(decap 49.29%, spare reach 168.3 um, IR 0.778%), and the routed wirelength
is 3,328,903 um (``rebuild-9``: 3,523,000). The Liberty models were then
renewed from this run's ``build/views`` with its record, and sign-off's
``rebuilt`` check, run alone on this run's build against the renewed
files, passed 5 of 5. A whole run on that commit is the release run; it
has not run yet.

Release run release-1
---------------------

``make signoff`` without ``--record`` in a clean clone of commit f0b74df
(the flow and views of ``rebuild-10``), from 20:29 on 24 December on 8
flow threads. The machine of that session ran the flow at about half the
speed of ``rebuild-10``'s: the routing stage ended at 23:13 (the routed
database after 165 minutes; ``rebuild-10`` reached the merged GDS in 149),
the first ECO pass took 67 minutes and the second 53. Where the two runs
can be compared, the setup figures agree to the picosecond: -0.032 ns at
slow at the first extraction and +0.110, +0.214 and +0.211 ns after ECO
passes 1, 2 and 3, as in ``rebuild-10`` (hold at fast +0.072 ns at the
first extraction, +0.073 ns after the passes; ``rebuild-10``'s record
gives no hold figure for these stages).
The touch-up rounds were quick (one clock pin buffered in the first, the
next two unchanged), and the merged GDS was written at 02:15, 346 minutes
after the start. ``make views`` built every view and read each back
(GDS, LEF, both netlists, three SPEF, three SDC, two SDF and three Liberty
models). The typical and fast Liberty models were byte for byte the
committed ones.

Sign-off's ``rebuilt`` check failed 4 of 5 on the slow model: its
``out_clk`` pin has two timing groups, ``rising_edge`` and
``falling_edge``, with the same values as the committed file's, but
written in the opposite order, and the check compares the files entry by
entry. OpenSTA's ``write_timing_model`` does not fix that order between
runs. ``flow/views_timing.tcl`` now sorts each pin's timing groups
(related pin, timing type, timing sense, condition, then the whole text);
sorted, the committed slow model and ``release-1``'s are the same file.
Commit 473d756 rewrites the three committed models with it from
``release-1``'s netlist and parasitics, and sign-off's ``rebuilt``,
run alone against them (``--only lock,rebuilt``), passes 5 of 5. Before
it was stopped, ``release-1``'s sign-off had passed design, size,
structure, equiv, antenna and crossings; with ``rebuilt`` failed, its
commit could not give the release verdict, so the run was stopped at
02:28 to free the machine for the next. Sign-off's ``routing`` check was
then run alone on its final database (``--only routing``, 2 jobs, 21
minutes): 5 of 6 items passed, and ``top_layer`` named the same 75 signal
ports' pins on their bond pads as in every run before; routed wirelength
3,328,900 um.

Release run release-2
---------------------

``make signoff`` without ``--record`` in a clean clone of commit 473d756,
which differs from f0b74df in the view writer's order, the committed
Liberty models, the output bus measure and records; no flow stage's input
changed. Started at 02:28 on 25 December on 8 flow threads. At
``release-1``'s pace the flow takes about six hours and sign-off about
three, more than one session. At 03:22 it was in detailed routing; its
databases through global routing were byte for byte
``release-1``'s (the synthesised netlist differs only in the clone's path in its source attributes).

Output bus fixed delay
----------------------

Review finding 9 asks for at least 0.5 ns of fixed delay at fast from each
output data bit's register to its pad. ``scripts/output_fixed_delay.tcl``
now measures it on the hand-off views, at the fast corner alone and
without the SDC's 5% early derate, and ``make handoff`` runs it in ``func``
and ``shift``. Before this, the figures in these records came from the
route stage's look (derated, on its own extraction), and an earlier
measure on ``rebuild-10``'s final views had kept the derate too. The
script gives the same figures on the final views of ``release-1`` (the
layout of ``rebuild-10``; ``out_data[2]`` 0.541 ns there) as on views made
from that run's database after its first ECO pass (netlist written from
it, parasitics extracted by ``flow/extract.tcl``):

.. list-table::
   :header-rows: 1

   * - Bit
     - Without derate (ns)
     - With the 0.95 early derate (ns)
     - Delay cells after the register
   * - ``out_data[3]``
     - 0.471
     - 0.447
     - 1 (and a buffer and the scan multiplexer)
   * - ``out_data[30]``
     - 0.498
     - 0.474
     - 1 (and two buffers)
   * - ``out_data[31]``
     - 0.500
     - 0.475
     - 1 (and two buffers)
   * - ``out_data[2]``, ``[1]``, ``[0]``
     - 0.540, 0.544, 0.568
     - 0.513, 0.517, 0.540
     -
   * - the other 27 ports
     - 0.588 or more
     -
     -

In ``shift`` the eight scan outputs, which the chains' last flops drive
through the test-mode multiplexers, have 0.570 ns or more.

Cause. The clock tree stage adds delay cells until each bit reaches
0.55 ns (derated) on placement estimates, and nothing adds to them after
routing. The placement estimate uses the platform's wire values, which
on these long nets to the east and south pads overstate the delay at fast
against extraction. Timed without derate on the same cells, the clock
tree stage's database and the first ECO pass's extraction give:

.. list-table::
   :header-rows: 1

   * - Bit
     - Register to pad at the clock tree stage (ns)
     - After routing, extracted (ns)
     - Wire share, clock tree stage then extracted (ns)
   * - ``out_data[30]``, falling
     - 0.624
     - 0.508
     - 0.102, 0.038
   * - ``out_data[31]``, falling
     - 0.639
     - 0.507
     - 0.105, 0.033
   * - ``out_data[3]``, falling
     - 0.620
     - 0.498
     - 0.083, 0.018

The cells' own delays fall too (0.521 to 0.469 ns on ``out_data[30]``),
since the estimated wires load them more. So the clock tree stage's
0.05 ns of margin over 0.5 ns is smaller than the 0.1 to 0.13 ns by which
its estimate overstates these paths. Sign-off's hold at the pads is met
(+0.547 ns at fast in ``shift``, +0.572 ns in ``func``), so the pads' rise
and fall difference is covered, but the specification's 0.5 ns is not
met on ``out_data[3]`` and ``out_data[30]``, and ``out_data[31]`` has no
margin. Two fixes follow from the cause: size the delay at the clock tree
stage on a bound that routing cannot lower (the cells' delays with the
estimated wires left out), or add a delay cell after routing where the
extracted figure is short. The second is on trial below; neither is in
the flow yet, since either changes the layout that the record and the
committed views come from.

Trial of a stage after routing (``flow/output_delay.tcl``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage reads a routed database, extracts it with ``flow/extract.tcl``,
measures each bit at fast with the SDC's early derate, and puts one
``sg13g2_dlygate4sd3_1`` after the register of each bit under 0.55 ns (on
the register's side of the chain, so that the nets at the pads stay as
they are). With the other cells locked, it legalises the new cells,
routes their nets again as the ECO passes do, repairs antennas, fills, and
measures once more on a new extraction. It was run by hand on a copy of
the release run's database after its first ECO pass (``BUS_IN=5_eco``,
4 threads, 90 minutes on that machine); no make target runs it yet.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - measure before
     - 6 bits under 0.55 ns derated: ``out_data[3]`` 0.447,
       ``[30]`` 0.474, ``[31]`` 0.475, ``[2]`` 0.513, ``[1]`` 0.517,
       ``[0]`` 0.540
   * - delay cells
     - 6 added; legalised with 20.3 um at most of displacement, HPWL
       unchanged to 0.1%
   * - routing
     - global routing of the 12 touched nets without a stop; detailed
       routing with no marker; 1 antenna net, none after one round
   * - measure after (derated)
     - every bit 0.558 ns or more
   * - ``scripts/output_fixed_delay.tcl`` on views made from the result
     - ``func`` 0.588 ns or more on all 33 ports (PASS), ``shift``
       0.569 ns or more on the 8 scan outputs (PASS); on the views made
       from the input database it gave FAIL with two bits under 0.5 ns
   * - ``scripts/pad_timing.tcl`` on the same views
     - output bus setup +1.343 ns at slow (1.496 before), hold +0.606 ns
       at fast; every interface PASS at slow and fast

Repair of antennas warned once that fillers should be removed before
detailed placement (DPL-0037), after the stage had taken out the
``FILL_`` cells; the result had no marker and no antenna net. The trial
timed the output bus by hand; read afterwards with both extracted
corners and the bus left out as in the ECO passes, the rest of the design
keeps setup +0.110 ns at slow and hold +0.073 ns at fast, the figures of
its input. Sign-off has not been run on it. Branch ``output-bus-stage``
wired the stage into the flow (5_bus after the last touch-up round, read
by ``flow/finish.tcl``) and added that slack check to it; commit 637511f
brings that into the flow (below).

Output bus stage in the flow (trial bus-1)
------------------------------------------

Commit 637511f makes 5_bus a flow stage: ``flow/backend.mk`` builds it
from 5_eco6 with ``flow/output_delay.tcl``, and ``flow/finish.tcl``
reads it. The flow's stages up to 5_eco6 are unchanged, and their
results repeat exactly on the pinned thread count (release-2's databases
through global routing were byte for byte release-1's), so the stage was
first run, with the flow's 6 threads, on a copy of release-1's 5_eco6
(trial ``bus-1``, 35 minutes), followed by the finish, the GDS steps and
``make views``:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - measure before (derated, as the stage measures)
     - 6 bits under 0.55 ns: ``out_data[3]`` 0.447, ``[30]`` 0.474,
       ``[31]`` 0.475, ``[2]`` 0.514, ``[1]`` 0.517, ``[0]`` 0.540
   * - delay cells
     - 6 ``sg13g2_dlygate4sd3_1`` added; 12 nets routed again
   * - routing
     - no router marker; 2 antenna nets after routing, none after one
       round of repair
   * - measure after (derated)
     - every bit 0.561 ns or more; the six bits 0.724 to 0.772 ns
   * - slack after the edit (both extracted corners, the bus left out as
       in the ECO passes)
     - setup +0.211 ns at slow, hold +0.073 ns at fast: its input's
   * - ``make views``
     - every view built and read back; LEF and pad table byte for byte
       the committed ones, the Liberty models changed in the bus's arcs
       (commit 637511f commits them)
   * - ``handoff-bus`` (``scripts/output_fixed_delay.tcl``) on the views
     - ``func`` 0.590 ns or more on all 33 ports, ``shift`` 0.572 ns or
       more on the 8 scan outputs: PASS in both
       (``output_fixed_delay-bus-1.txt``)
   * - ``handoff-pads`` on the views
     - every interface PASS at the three corners; the output bus changes
       from 0.62 ns and is valid by 4.50 ns after each ``out_clk`` edge
       (setup +1.199 ns at slow, 1.496 before; hold +0.622 ns at fast)
   * - sign-off ``lock,rebuilt`` against commit 637511f's views
     - 2 of 2 and 5 of 5 passed

Sign-off's record check holds the run's main figures within 2% of
``runs/signoff.csv`` (a slack within 2% of the period); six cells move no
main figure by that much, so the release run, without ``--record``,
decides whether the record of ``rebuild-10`` still stands.

Sign-off on trial bus-1 (signoff-10)
------------------------------------

The whole sign-off (``signoff run`` with 8 jobs, then the own checks)
was run in a clone of commit 637511f on ``bus-1``'s final database,
while ``release-3`` ran its flow beside it. It took 3 hours 6 minutes,
2 hours 53 of them in ``drc``.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - verdict
     - SIGNOFF OPEN: 30 checks passed, ``routing`` open on its 'tool:'
       row (``top_layer``, the 75 bond-pad pins) alone; frozen, levels
       and faults not applicable
   * - ``rebuilt``, ``record``
     - 5 of 5 against the Liberty models of 637511f; 19 of 19 against
       ``runs/signoff.csv`` (``rebuild-10``'s record)
   * - setup, hold
     - +0.211 ns at slow, +0.071 ns at fast, in every mode at every
       corner
   * - IR, power
     - 0.778% of VDD at slow; 121.9 mW at the workload
   * - DRC, LVS
     - no marker; 23 of 23
   * - cell area, wirelength
     - 679,219 um2 (679,099 in ``rebuild-10``), 3.329 million um
   * - own checks
     - every one passed (four-state, netlist MBIST and TAP, latency,
       layout, GDS, IR, scan shift)

It is not the release verdict, since the flow before 5_bus ran in
``release-1``'s clone of f0b74df; it shows what ``release-3`` should
reach. Excerpt: ``signoff-10.txt``.

``make handoff`` then ran on the same database and views with
``signoff-10``'s folder for the IR report: every report passed (IR
0.778%, decap 49.28%, spare-cell reach 168.3 um, every interface at the
pads at the three corners, the output bus's fixed delay in ``func`` and
``shift``, and the TAP, MBIST, planted-fault and reset simulations
without delays and with the SDF at slow and fast). Excerpt:
``handoff-bus-1.txt``.

Release run release-2, stopped
------------------------------

The session's close ended release-2 in detailed routing. ``make signoff``
was started again in the same clone at 03:50 on 25 December and went on
from the clock tree's database; at 04:45 it was stopped in routing, since
commit 637511f changes the flow after the ECO passes and the committed
Liberty models, so 473d756 can no longer give the release verdict.

Release run release-3 (release 1.0)
-----------------------------------

``make signoff`` without ``--record`` in a clean clone of commit 637511f,
started at 04:41 on 25 December with the flow's pinned threads (8 in the ORFS stages, 6 in the back end). On this
session's machine (the same kind as release-1's) the flow takes about
six hours and sign-off about three, longer than a session; the build
stays under ``/var/cache`` and ``make signoff`` goes on from the last
stage's database in the same clone.

Progress when this record was written (10:00 on 25 December): global
routing at 05:02, detailed routing at 06:17, the route stage at 06:58,
ECO passes 1, 2 and 3 at 08:05, 08:37 and 08:59, the last touch-up
round at 09:22. Its figures equal ``release-1``'s: setup -0.032 ns at
slow at the first extraction, +0.110, +0.214 and +0.211 ns after the
passes; hold +0.073 ns at fast. Its 5_eco3 and 5_eco6 databases are byte
for byte ``release-1``'s, so stage 5_bus starts from the input of trial
``bus-1``; its 5_bus and 6_final databases (09:49 and 09:50) and final
netlist are byte for byte ``bus-1``'s, the database that ``signoff-10``
judged. A copy of its build folder is kept outside ``/var/cache``. It
has given no verdict: its own sign-off step, about three hours on this
machine, comes after the GDS and the views.

``make views`` in the run rebuilt every view and read each back. The
sign-off step started at about 10:04; by 11:08 every check but ``drc``
and those that close a run (``goals``, ``record``) had given its line:
``rebuilt`` 5 of 5, ``routing`` open on its 'tool:' row alone, and every
other check passed (lock, design, size, structure, crossings, bench,
equiv, antenna, placement, parasitics, electrical, slack, corners,
coverage, grid, power, clocks, constrained, exceptions, sdc, macros, ir,
gatesim, rtl, mutants, lvs). ``drc`` takes about three hours on this
machine and could not end before the session did, so the step was
stopped at about 11:10 before its verdict, to run again in full when
``make signoff`` goes on.

The next session started ``make signoff`` again in the same clone at
12:01 on 25 December. (A ``make -n signoff`` at 11:31, meant to list
what was left, ran the sign-off step itself, since the recipe's lines
call ``$(MAKE)``; it was stopped after 30 minutes, before any verdict,
and its folder was emptied by the run that followed.) The flow's
stages were all up to date, so ``make views`` rebuilt the views from the
final database and read each back, ``signoff run`` (8 jobs, sign-off run
``signoff-11``) took 2 hours 42 minutes, 9,788 s of it in ``drc``, and
the own checks followed; the step ended at about 14:53.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - verdict
     - SIGNOFF OPEN: 30 checks passed, ``routing`` open on its 'tool:'
       row (``top_layer``, the 75 bond-pad pins) alone; frozen, levels
       and faults not applicable
   * - ``rebuilt``, ``record``, ``goals``
     - 5 of 5 against the committed views of 637511f; 19 of 19 against
       ``runs/signoff.csv`` (``rebuild-10``'s record); 3 of 3, die
       7,617,600 um2
   * - setup, hold
     - +0.211 ns at slow, +0.071 ns at fast, in every mode at every
       corner; the output bus's hold at fast +0.548 ns (``shift``),
       +0.636 ns (``func``)
   * - IR, power
     - VDD 0.778% (8.40 mV), VSS 0.655% at slow; 121.9 mW at the workload
   * - DRC, LVS
     - no marker; 23 of 23
   * - cell area, wirelength
     - 679,219 um2, 3.329 million um; global routing with no overflow
       at either route of the routing stage
   * - own checks
     - every one passed (four-state, netlist MBIST and TAP, latency,
       layout, GDS, IR, scan shift)

Every figure equals ``signoff-10``'s, as the final database is byte for
byte ``bus-1``'s. Excerpt: ``signoff-11.txt``.

``make handoff`` ran in the same clone twice. At 12:34, beside the
sign-off step, every report passed but the IR report, which reads
sign-off's ``report.json`` and found none yet, so the target failed.
At 14:48, after the verdict, it ran again in full, with ``signoff-11``'s
folder for the IR report, and every report passed: IR 0.778%, decap
49.28%, spare-cell reach 168.3 um, every interface at the pads at the
three corners, the output bus's fixed delay (0.590 ns or more on the 33
ports in ``func``, 0.572 ns or more on the 8 scan outputs in ``shift``)
and the TAP, MBIST, planted-fault and reset simulations without delays
and with the SDF at slow and fast. Excerpt: ``handoff-release-3.txt``.

Commit 637511f is release 1.0. The release is not signed off: its one
open item is routing's top layer, the 'tool:' row.

Routing's top layer, tried again
--------------------------------

Sign-off's ``routing`` check was run alone on release-1's final database
(``--only routing``, 4 jobs, 817 s) on 25 December: 5 of 6 items passed;
``top_layer`` names the same 75 signal ports' pins on their TopMetal2
bond pads; routed wirelength 3,328,900 um, no router violation. The
'tool:' row stays.
