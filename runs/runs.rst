Runs
====

Each row is one run of the flow that decided something. WNS and TNS are
setup at the slow corner in ``func`` (5% derates, 3% uncertainty); hold is
at the fast corner. Overflow is global-route overflow after the stated
number of iterations. A dash means the stage did not produce that figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth-32
     - 0101f46
     - synthesis, 32 bins
     - -
     - -
     - -
     - -
     - -
     - -
     - ``synthesis_kernel_bins.rst``
   * - synth-17
     - f4c803b
     - synthesis, 17 bins
     - -
     - -
     - -
     - -
     - -
     - -
     - ``synthesis_kernel_bins.rst``
   * - place-1
     - 738b442 (32 bins)
     - global route, 5 iterations
     - -5.19
     - -2583
     - -
     - about 51,000
     - -
     - -
     - ``placement.rst``
   * - place-2
     - 738b442 (32 bins)
     - global route, 5 iterations
     - -2.23
     - -300
     - -
     - 8,016
     - -
     - -
     - ``placement.rst``
   * - place-3
     - 738b442 (32 bins)
     - detailed placement
     - -1.65
     - -13.49
     - -
     - 796
     - -
     - 780,940
     - ``placement.rst``
   * - place-4
     - f4c803b
     - detailed placement
     - -1.05
     - -11.97
     - -
     - -
     - -
     - 589,408
     - ``placement.rst``
   * - place-5
     - a53edbc
     - detailed placement
     - -0.95 (-0.10 on ``clk_core``)
     - -10.93
     - -
     - -
     - -
     - 584,124
     - ``placement.rst``
   * - cts-1
     - f4c803b
     - scan chains and clock tree
     - -0.066
     - -0.104
     - +0.035 (fast)
     - -
     - -
     - -
     - ``back_end.rst``
   * - route-1
     - f4c803b
     - global route
     - -2.83
     - -179.99
     - -1.63 (fast)
     - 456
     - -
     - -
     - ``back_end.rst``
   * - trial (back-1)
     - 23862f2 (routing stage; earlier RTL)
     - routed, antenna ECO, GDS; ``signoff run --only`` layout and timing
     - -1.238 (sign-off)
     - -123.9
     - +0.039
     - about 1,135
     - fill spacing, Metal2 density
     - 879,940
     - ``route.rst``
   * - rebuild-1
     - ffd8867
     - global route (stopped)
     - -1.151 (global-route estimate)
     - -4.71
     - -0.217 (fast)
     - 2,035
     - -
     - -
     - ``route.rst``
   * - rebuild-2 / signoff-1
     - 86102d0 (flow files as run)
     - final GDS, whole sign-off
     - -1.461 (sign-off)
     - -21.8
     - met (+0.062 fast, extracted)
     - 616, resolved by detailed routing
     - M2Fil.h in one window
     - 665,820
     - ``route.rst``, ``signoff-1.txt``
   * - rebuild-3 / signoff-2
     - 7f68127 (clean clone, one ``make signoff``)
     - final GDS, whole sign-off, own checks
     - +0.005 (sign-off)
     - 0
     - met in ``func`` and ``mbist``; ``shift`` -0.387 (slow)
     - 826, resolved by detailed routing
     - none
     - 681,761
     - ``closure.rst``, ``signoff-2.txt``
   * - rebuild-3b / signoff-3
     - 644cb09 (third ECO pass on rebuild-3's second pass)
     - final GDS, whole sign-off, own checks
     - -0.128 (sign-off)
     - -0.265
     - met in every mode (+0.048 shift, slow)
     - resolved by detailed routing
     - M5Fil.h in one window
     - 682,485
     - ``closure.rst``, ``signoff-3.txt``
   * - rebuild-4
     - 38486fe (clean clone, ``make signoff``)
     - stopped by hand during routing, when the touch-up rounds were added
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - rebuild-3c / signoff-4
     - rebuild-3b's third pass, two touch-up rounds (the second as in aa8f6d4), final stage and GDS of aa8f6d4
     - final GDS, whole sign-off; own checks not run
     - +0.103 (sign-off)
     - 0
     - met in every mode (+0.048 at fast)
     - -
     - none
     - 682,755
     - ``closure.rst``, ``signoff-4.txt``
   * - rebuild-5 / signoff-5
     - clean clone; stage inputs of aa8f6d4, restarted once from the routed database (``closure.rst``)
     - final GDS, whole sign-off, own checks
     - +0.130 (sign-off)
     - 0
     - met in every mode (+0.062 at fast)
     - 710, resolved by detailed routing
     - none
     - -
     - ``closure.rst``, ``signoff-5.txt``
   * - rebuild-6
     - 647f269 (clean clone, ``make signoff``)
     - stopped by hand after routing; its routed database served the trial of the touch-up round's slew check (``closure.rst``)
     - +0.066 (global route, estimated)
     - 0
     - -
     - 809
     - -
     - -
     - ``closure.rst``
   * - rebuild-7 / signoff-6
     - clean clone of b4e9daa, taken forward to 5e1edf4 during the first ECO pass (``closure.rst``)
     - final GDS, whole sign-off, own checks
     - +0.120 (sign-off)
     - 0
     - met in every mode (+0.062 at fast)
     - 710 first, 809 last; resolved by detailed routing
     - none
     - 682,942
     - ``closure.rst``, ``signoff-6.txt``
   * - rebuild-8 / signoff-7
     - clean clone of 5e1edf4; pending list of d3f861e for the sign-off step
     - final GDS, whole sign-off (SIGNOFF OPEN), own checks
     - +0.120 (sign-off)
     - 0
     - met in every mode (+0.062 at fast)
     - 710 first, 809 last; resolved by detailed routing
     - none
     - 682,942
     - ``closure.rst``, ``signoff-7.txt``
   * - rebuild-9 / signoff-8
     - clean clone of 043d718 (frozen RTL fbd2f5b, fitted layer values), ``make signoff``
     - final GDS, whole sign-off (SIGNOFF OPEN), own checks
     - +0.230 (sign-off)
     - 0
     - met in every mode (+0.045 at fast)
     - 841 first, 872 last; resolved by detailed routing
     - none
     - 682,556
     - ``closure.rst``, ``signoff-8.txt``
   * - rebuild-10 / signoff-9
     - clean clone of c824ca3 (global routing d04010d), ``make signoff``
     - final GDS, whole sign-off (SIGNOFF FAIL on ``rebuilt`` alone: committed Liberty views from rebuild-9, since renewed), own checks
     - +0.211 (sign-off)
     - 0
     - met in every mode (+0.071 at fast)
     - none, first and last, and none in the ECO passes
     - none
     - 679,099
     - ``closure.rst``, ``signoff-9.txt``
   * - release-1 (stopped in sign-off)
     - clean clone of f0b74df, ``make signoff`` without ``--record``
     - final GDS and views; sign-off's ``rebuilt`` failed on the order of two Liberty timing groups (fixed in 473d756), stopped after six more checks passed
     - +0.211 (last touch-up round, extracted)
     - 0
     - +0.073 at fast (extracted)
     - -
     - -
     - -
     - ``closure.rst``
   * - release-2 (stopped in routing)
     - clean clone of 473d756, ``make signoff`` without ``--record``
     - started 02:28 on 25 December; ended by the session's close in detailed routing, resumed at 03:50 and stopped at 04:45 in routing, when the output bus stage joined the flow (637511f)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``closure.rst``
   * - bus-1 (trial) / signoff-10
     - 637511f's stage 5_bus, then finish, GDS and ``make views``, on a copy of release-1's 5_eco6 (6 threads)
     - final GDS and views; 6 delay cells; whole sign-off ``signoff-10`` in a clone of 637511f (SIGNOFF OPEN, routing ``top_layer`` alone; not a release run), own checks
     - +0.211 (sign-off)
     - 0
     - met in every mode (+0.071 at fast)
     - none
     - none
     - 679,219
     - ``closure.rst``, ``signoff-10.txt``, ``output_fixed_delay-bus-1.txt``
   * - release-3 / signoff-11 (release 1.0)
     - clean clone of 637511f, ``make signoff`` without ``--record``, then ``make handoff``
     - flow 04:41 to 09:50 on 25 December; sign-off step run again in full 12:01 to 14:53 after it was stopped in ``drc`` before the session's end; SIGNOFF OPEN, routing ``top_layer`` alone; ``rebuilt`` 5 of 5, ``record`` 19 of 19; every own check and hand-off report passed
     - +0.211 (sign-off)
     - 0
     - met in every mode (+0.071 at fast)
     - none
     - none
     - 679,219
     - ``closure.rst``, ``signoff-11.txt``, ``handoff-release-3.txt``
   * - eco1-a / eco1-logic (release 1.1, ECO 1)
     - ``eco/eco1/eco.tcl`` of da85403 on a copy of release-3's ``6_final.odb`` (6 threads)
     - ECO database, netlist and GDS; two spare groups rewired (four gates), 10 nets routed anew, 17 rerouted in all; no antenna net, no router marker; ``frozen``, ``equiv``, ``structure`` and ``crossings`` passed
     - -
     - -
     - -
     - -
     - none
     - unchanged
     - ``eco1.rst``
   * - eco1-record
     - ``signoff run signoff/gregale_eco1.toml --only`` every check with a recorded figure, ``--record``, on eco1-a
     - 17 figures of ``gregale_eco1`` written to ``signoff.csv`` (commit 42edec2); routing ``top_layer`` open as in release 1.0
     - +0.211 (sign-off)
     - 0
     - +0.071 at fast
     - -
     - -
     - 679,219
     - ``eco1.rst``
   * - signoff-12 (release 1.1, ECO 1)
     - ``make signoff-1.1 SIGNOFF_FLAGS=--record`` in a worktree of 6c1fc67 on eco1-a's database, then own checks and ``make handoff`` by hand
     - whole sign-off, 22:07 to 01:03; SIGNOFF FAIL on routing ``top_layer`` alone, 29 passed (the item's 'tool:' row was added after the run read the list); ``frozen`` 11 of 11, ``equiv`` 6 of 6, ``drc`` and ``lvs`` clean; every own check passed
     - +0.211 (sign-off)
     - 0
     - met in every mode (+0.071 at fast)
     - -
     - none
     - 679,219
     - ``eco1.rst``, ``signoff-12.txt``, ``handoff-signoff-12.txt``
   * - release-4 (releases 1.0 and 1.1)
     - clean clone of 42edec2 under ``/var/cache``, ``make -j2 -k signoff`` without ``--record``; stopped by a session's end in release 1.0's second ECO pass and resumed on the same build by the same command
     - 23:00 on 25 December to 08:59 on 26 December, exit 0; release 1.0's final database byte for byte release-3's, the ECO's byte for byte eco1-a's; sign-offs ``signoff-13`` (1.0) and ``signoff-14`` (1.1) both SIGNOFF OPEN on routing ``top_layer`` alone ('tool:' rows), ``record`` 19 of 19 in each, ``frozen`` 11 of 11 and ``equiv`` 6 of 6 for 1.1, ``drc`` and ``lvs`` clean; every own check and hand-off report passed for both
     - +0.211 (sign-off, both)
     - 0
     - met in every mode (+0.071 at fast, both)
     - -
     - none
     - 679,219
     - ``eco1.rst``, ``signoff-13.txt``, ``signoff-14.txt``, ``handoff-release-4.txt``
   * - r12-a (release 1.2)
     - 7593541
     - ``make back-gds`` from synthesis; stopped in the first ECO pass when commit cf4b9e7 replaced the first ``MBIST_STATUS`` repair
     - -0.087 (routing's estimate)
     - -
     - -
     - 0
     - 0 (router)
     - -
     - ``release-1.2.rst``
   * - r12-b (release 1.2)
     - cf4b9e7
     - ``make back-gds`` to the final GDS (10 back-end threads), 21:52 to 00:00; 40,636 cells after synthesis
     - +0.313 (flow, extracted)
     - 0
     - +0.057 at fast (flow)
     - 0
     - 0 (router)
     - not kept
     - ``release-1.2.rst``
   * - signoff-15 (release 1.2)
     - c0d82b5
     - ``make signoff SIGNOFF_FLAGS=--record`` on r12-b's database: ``electrical`` failed 19 of 28 items, every mode and corner on one pin (``clkbuf_0_pad_jtag_tck/X`` drove 16 sinks, limit 8; fixed in the flow by commit 0adc62c), routing open on its 'tool:' row, every other finished check passed (``slack`` 60 of 60, ``lvs`` 23 of 23, ``gatesim`` 24 of 24, ``crossings`` 13 of 13); ended with the session before ``drc`` and ``mutants`` had finished, and its folder was lost with the machine
     - -
     - -
     - -
     - -
     - not finished
     - -
     - ``release-1.2.rst``
   * - r12-c (release 1.2)
     - 0adc62c
     - ``make back-scan`` then ``make back-gds`` from synthesis to the final GDS (8 threads to placement, 10 after), 00:56 to 02:58 on 27 December; 40,636 cells after synthesis; the clock tree stage split ``jtag_tck``'s root net (16 sinks) behind two buffers; 0 router violations; touch-up rounds 4 to 6 found everything met; three output bus delay cells
     - +0.265 (flow, extracted)
     - 0
     - +0.063 at fast (flow)
     - 0
     - 0 (router)
     - 679,297
     - ``release-1.2.rst``
   * - signoff-16 (release 1.2)
     - 2a7c4c9
     - ``make signoff SIGNOFF_FLAGS=--record`` on r12-c's database, 03:01 to 04:54: SIGNOFF FAIL on ``drc`` alone (M2Fil.h, Metal2 and its fill 24.717% of the window (1600, 800) to (2400, 1600) um against 25%), 28 checks passed, routing open on its 'tool:' row; ``electrical`` 28 of 28, ``slack`` 60 of 60, ``lvs`` 23 of 23, ``mutants`` 29 of 30; the own checks did not run, since make stops on the verdict
     - +0.265 (sign-off)
     - 0
     - +0.063 at fast (sign-off)
     - -
     - 1 (M2Fil.h)
     - 680,380 (sign-off)
     - ``release-1.2.rst``, ``signoff-16.txt``
   * - signoff-17 (release 1.2)
     - 310006a
     - ``make signoff SIGNOFF_FLAGS=--record`` on r12-c's database with the GDS's Metal2 fill remade, 05:08 to 07:16: SIGNOFF OPEN, 29 checks passed, routing ``top_layer`` open on its 'tool:' row alone; ``drc`` 3 of 3 with no marker, ``lvs`` 23 of 23; figures equal to signoff-16's but the DRC count; then every own check passed
     - +0.265 (sign-off)
     - 0
     - +0.063 at fast (sign-off)
     - -
     - 0
     - 680,380 (sign-off)
     - ``release-1.2.rst``, ``signoff-17.txt``
   * - signoff-18 (release 1.2)
     - 2e32736
     - ``signoff run signoff/gregale.toml --only routing -j 4`` on r12-c's database, 08:20 to 08:26 on 27 December, to try the 'tool:' row again: SIGNOFF PARTIAL, routing 5 of 6 items, ``top_layer`` open on its 'tool:' row with the same 75 bond-pad pins on TopMetal2; no router violation, no open, no short
     - -
     - -
     - -
     - -
     - 0 (router)
     - -
     - ``signoff-18.txt``
   * - release-5 (release 1.2)
     - a3299aa
     - ``make -k signoff`` in a clean clone, flow from synthesis to the final GDS, 08:27 to 10:41 on 27 December: final database, netlist, DEF and scan chains byte for byte r12-c's, GDS the same but for its dates; views byte for byte the committed ones; then ``make -k handoff``, every report passed
     - +0.265 (sign-off)
     - 0
     - +0.063 at fast (sign-off)
     - 0
     - 0 (router)
     - 680,380 (sign-off)
     - ``release-1.2.rst``, ``handoff-release-5.txt``
   * - signoff-19 (release 1.2)
     - a3299aa
     - sign-off of release-5 inside its ``make signoff``, 10:43 to 13:07: SIGNOFF OPEN, 29 checks passed, routing ``top_layer`` open on its 'tool:' row alone; ``lock`` N/A in the clone, ``rebuilt`` 5 of 5, ``record`` 19 of 19, ``drc`` 3 of 3 with no marker (8,586 s), ``lvs`` 23 of 23; every figure equal to signoff-17's; then every own check passed
     - +0.265 (sign-off)
     - 0
     - +0.063 at fast (sign-off)
     - -
     - 0
     - 680,380 (sign-off)
     - ``release-1.2.rst``, ``signoff-19.txt``
   * - r13-a (release 1.3)
     - f59c9e5
     - ``make back-gds`` from synthesis to the final GDS (8 threads to placement, 10 after), 00:12 to 02:47 on 28 December, with antenna diodes at the macros: 3,008 at the routing stage, 17, 10 and 8 more in ECO passes 1 to 3; no global-route overflow; 0 router violations after the output bus stage (ECO pass 3 left one Metal5 short, which that stage's routing cleared); touch-up rounds 4 to 6 found everything met; three output bus delay cells. The first try of ECO pass 3 stopped with ``invalid command name`` when ``flow/eco.tcl`` was rewritten (comments only) while the stage read it; the pass ran again from ECO pass 2's database
     - +0.255 (flow, extracted)
     - 0
     - +0.064 at fast (flow)
     - 0
     - 0 (router)
     - 681,064
     - ``release-1.3.rst``
   * - antenna-r13-a-route (release 1.3)
     - f59c9e5
     - own strict antenna check (``scripts/antenna_strict.py``, 4 threads) on a GDS merged from r13-a's routing-stage DEF (no seal ring or fill), 01:07 to 01:23 on 28 December: FAIL, 92 markers on the gates of 7 standard-cell nets and none at a macro; 6 of the nets are those that ``check_antennas`` still flagged at that stage (ratios 206 to 509), which the ECO passes repaired, and one (``net5152``) read 200.2 where ``check_antennas`` passed it
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release-1.3.rst``
   * - signoff-20 (release 1.3)
     - d7b54e7
     - ``signoff run signoff/gregale.toml -D build=build/flow -j 12 --record`` on r13-a's database and views, 02:49 to 04:56 on 28 December: SIGNOFF OPEN, 29 checks passed, routing ``top_layer`` open on its 'tool:' row alone; ``antenna`` passed, ``drc`` 3 of 3 with no marker (6,845 s), ``lvs`` 23 of 23, ``rebuilt`` 5 of 5, ``record`` N/A (the run wrote ``runs/signoff.csv``); beside it the own checks, all passing but ``own-antenna`` (``net5152``, 200.24 against 200), and the hand-off reports, all passing
     - +0.255 (sign-off)
     - 0
     - +0.064 at fast (sign-off)
     - -
     - 0
     - 698,504 (sign-off)
     - ``release-1.3.rst``, ``signoff-20.txt``, ``antenna-r13-a.txt``, ``handoff-r13-a.txt``
