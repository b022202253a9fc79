Release 1.3: antenna diodes at the macros
=========================================

Release 1.3 is a new layout of release 1.2's RTL, constraints,
floorplan, pads and power grid, with antenna diodes at the SRAMs.

Antenna ratios on the GDS
-------------------------

Measured on the GDS of a build of commit 60182e6 (release 1.2's
layout), with the metal and gates inside the SRAMs, two routes into SRAM
inputs break the technology LEF's
antenna limit of 200 (metal area summed up the layers over gate area,
a driver or diode counting only from the metal that joins it):

* ``u_core.g_bank[7].u_bank.u_sram/A_ADDR[4]``: 266 on Metal4;
* ``u_core.g_bank[4].u_bank.u_sram/B_BIST_ADDR[7]``: 253 on Metal4.

Sign-off's ``antenna`` check and the flow's repair run
``check_antennas``, which judges a macro pin by the gate and metal areas
of the macro's LEF alone, and passed both. The kit's antenna deck, as its source reads, takes a
gate as protected when diffusion of over 0.16 um2 is anywhere on its net
once every layer is joined, so it passes such a net whenever a driver or
diode is on it, even where only a higher metal joins them. The
SRAM's LEF gives its own wire into an input a cumulative ratio of up to
82.4 (``ANTENNAMAXAREACAR`` of ``A_ADDR[7]`` and ``B_ADDR[7]``), 41% of
the limit.

The flow now puts an ``sg13g2_antennanp`` on the row nearest each SRAM
input and beside each gate that an SRAM output drives
(``macro_diodes`` in ``flow/setup.tcl``): in the routing stage after
repair at global routing and before the last global route, which the
detailed router follows, and again after each ECO pass's repair, for a
net that repair split or a gate that it added where no diode on the net
lies within 60 um. The diode is joined by the lowest metal that the
router uses there, ahead of the layers that cross to the driver.

The project's own check ``own-antenna`` (``scripts/antenna_strict.py``)
measures the final GDS with the kit's antenna deck, copied at run time
into the work folder with each layer's ratio counted as zero only where
that layer joins diffusion of over 0.16 um2, and the diode flag held at
zero, so that every gate is held to the limits without a diode (Ant.b,
200, for the metals; Ant.d for the vias). Every marker fails it. It fails
on a gate under a 100 um square of Metal1 and passes once a 1 um2 diode
sits under the same plate (``tests/test_check_faults.py``).

The flow's other stages, settings and inputs are release 1.2's; the
clock tree stage's database of flow run ``r13-a`` gave the same slack as
``r12-c``'s (+0.112 ns slow setup, +0.031 ns fast hold).

Flow run ``r13-a``
------------------

``make back-gds`` on commit f59c9e5 from synthesis to the final GDS,
00:12 to 02:47 on 28 December (8 threads to placement, 10 after).

* Routing stage: 35 diodes at the output pads, as before, and 3,008 at
  the macros (``antenna diodes at macro pins and the gates they drive:
  3008``). Setup at slow -0.057 ns after repair at global routing; the
  last global route had no overflow; detailed routing took 1,077 s and
  left no marker; ``check_antennas`` then found 94 nets, 6 after the
  stage's repair round.
* ECO passes 1 to 3 added 17, 10 and 8 diodes at the macros for nets that
  their repair split or gates that it added, and their antenna rounds left
  no net that ``check_antennas`` flags. Pass 3 ended with one router
  marker after its two rounds, a Metal5 short between ``net8118`` and
  ``net1910`` at (1187.14, 2024.72) um, which the output bus stage's
  routing cleared (0 markers). Touch-up rounds 4 to 6 found setup, hold,
  shift-mode hold, fanout, clock pins and Liberty limits met and wrote
  their input unchanged. Flow figures after the ECO, extracted: setup
  +0.255 ns at slow, hold +0.064 ns at fast.
* Output bus stage: three delay cells (``out_data[31]`` 0.482 ns,
  ``out_data[3]`` 0.487 ns, ``out_data[0]`` 0.540 ns before them).
* Final database: 42,932 CORE cells (681,064 um2), 3,204 antenna cells
  (17,440 um2), 66,233 decap cells.
* The first try of ECO pass 3 stopped with ``invalid command name
  "holdongestion.rpt"`` (``flow/eco.tcl``, line 507): the script was
  rewritten, with comments added, while the stage was reading it. The
  stages before it were kept, since their scripts' commands did not
  change, and pass 3 ran again from pass 2's database (02:13 to 02:28).

Strict antenna check
--------------------

* On a GDS merged from the routing stage's DEF (no seal ring or fill),
  01:07 to 01:23: 92 markers on the gates of 7 standard-cell nets and
  none at a macro. Six are the nets that ``check_antennas`` still flagged
  at that stage (ratios 206 to 509), which the ECO passes then repaired;
  the seventh, ``net5152``, read 200.2 where ``check_antennas`` passed it.
* On the final GDS (``make -f scripts/checks.mk own-antenna``, 02:47 to
  03:18, ``runs/antenna-r13-a.txt``): **FAIL**, 12 markers, all on the
  two gates of one input, ``fanout5151/A`` (``sg13g2_buf_1``) on
  ``net5152``: 200.24 from Metal2 up (0.72 on Metal1, 199.52 on
  Metal2) against 200; the deck's Metal3 ratio there is 0, so the gate
  reaches the driver at Metal3. No gate inside a macro and no gate that
  a macro drives has a marker. Sign-off's ``antenna`` check passes the
  net: ``check_antennas -net net5152 -verbose`` on the final database
  reads a cumulative 199.52 for ``fanout5151/A`` on Metal2, against 200,
  and leaves out the cell's own Metal1, which the deck counts (0.72).
  The flow's antenna rounds repair only what ``check_antennas`` flags,
  so a pin within that share of the limit is left. The miss is listed
  under "Open items" in the README; no ECO for it has been run.

Sign-off and hand-off
---------------------

* Sign-off ``signoff-20`` (``signoff run signoff/gregale.toml -D
  build=build/flow -j 12 --record`` on commit d7b54e7, whose views
  ``make views`` wrote from ``r13-a``; 02:49 to 04:56 on 28 December,
  ``runs/signoff-20.txt``): **SIGNOFF OPEN**, 29 checks passed, routing's
  top layer (its 'tool:' row, the same 75 bond-pad pins on TopMetal2) the
  one open item. ``antenna`` passed; ``drc`` 3 of 3 with no marker
  (6,845 s); ``lvs`` 23 of 23; ``rebuilt`` 5 of 5; ``record`` N/A, since
  the run wrote ``runs/signoff.csv``. Setup +0.255 ns at slow in ``func``
  and ``mbist`` (+3.877 ns in ``shift``), hold +0.064 ns at fast,
  ``slack`` 60 of 60; ``electrical`` 28 of 28; ``clocks`` 24 of 24 (clock
  slew 126.2 ps); ``mutants`` 2 of 2 (96.7%, survivor 18); power
  121.4 mW; IR drop VDD 0.826%, VSS 0.679%; cell area 698,504 um2 in
  sign-off's count (680,380 on release 1.2).
* Own checks, run beside the sign-off with ``make -k -f
  scripts/checks.mk`` (``own-ir`` after it, on its report): four-state
  reset on RTL and netlist, netlist TAP and MBIST, latency, layout (decap
  53.94%, spare reach 168.3 um), GDS, IR (0.826%) and scan shift passed;
  ``own-antenna`` failed as above. ``make signoff`` was not run as one
  command on this layout.
* Hand-off reports (``make -k`` of the four report targets beside the
  sign-off, ``handoff-ir`` after it; ``runs/handoff-r13-a.txt``): every
  report passed; the output bus's fixed delay is 0.583 ns or more in
  ``func`` and 0.537 ns or more in ``shift``.
