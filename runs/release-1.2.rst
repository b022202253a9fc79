Release 1.2: a new layout of the repaired RTL
=============================================

Release 1.2 repairs two defects of releases 1.0 and 1.1 in the RTL, so it
is laid out anew from synthesis with the same floorplan, pads, power grid
and flow as release 1.0 (design review R1 and R2).

* The scrub judged age against a copy of the time base that could trail
  entries already in the map: by 1,025 ticks after a timestamp 1,024
  ticks late (the time base takes every event's timestamp), by the copy's
  handshake, and without bound after a reset, since the time base
  restarts from 0 while the sensor's count does not. Against the copy
  such an entry's age fell inside the old clear window (18,432 to 31,743)
  and a live entry was cleared, most readily while ``ev_clk`` was
  stopped, since the copy then stops too. The window's top is now 31,711,
  and the scrub clears nothing after a reset until an event has loaded the
  time base (``gregale_rx`` passes a flag with each snapshot).
* ``MBIST_STATUS`` took the core's ``aborted`` and fail bits without a
  synchroniser, while its ``done`` came through one. ``rst_n`` clears all
  three at once, so in the two ``jtag_tck`` periods before a capture it
  read pass for a test that was aborted or failed. Each of ``done``,
  ``aborted`` and the fail bits now crosses through its own synchroniser,
  and ``done`` shows only at an edge where none of them changed.

Bench runs
----------

Each new run fails on release 1.1's RTL and passes on release 1.2's
(Verilator, ``signoff run --only design,bench``).

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.1's RTL
     - Release 1.2's RTL
   * - ``scrub_late``: an event 1,024 ticks late, then on-time events 1
       to 12 ticks later in the same word and in others; six pairs with a
       14 us ``ev_clk`` stop, 48 without
     - 10 errors: the four stopped pairs 6 to 12 ticks apart lose the
       on-time entry (``expected class 2, seen 0a4b0320``; the counters
       disagree twice)
     - pass (149 us simulated)
   * - ``scrub_reset``: 40 resets of ``rst_n`` at its minimum length;
       at each release the sensor's count restarts 19,000 to 30,000
       ticks short of a multiple of 2^15, so that the first entry lies in
       the old clear window against the restarted time base; an event at
       a random pixel and one there 100 ticks later; three resets in four
       with a 14 us stop one or two edges after the first capture
     - 20 errors (the bench's limit) in ``+test=scrub_reset`` alone:
       each of the first 20 resets with a stop loses the first entry
       (``event 1ff61418 ... expected class 1, seen 1ff61418``)
     - pass (40 resets, 40 afterpulse results)
   * - ``status_reset``: the aborted answer 0x00B, then 50 scans with
       ``rst_n`` falling 1 to 99 ns before Capture-DR
     - 20 errors (the bench's limit), from 1 to 39 ns before the capture:
       ``MBIST_STATUS 000000000111 shows pass``
     - pass: 40 reads kept the aborted answer, 10 showed the request
       alone; the answer is first captured at the fifth ``jtag_tck`` edge
       after ``rst_n`` rises

The runs without an ``ev_clk`` stop never failed on release 1.1's RTL:
the scrub has to reach the word within a few core cycles of the write,
and no stream at the pins aims it there. They guard the repair only.

The first repair of ``MBIST_STATUS`` (commit 7593541) held ``aborted`` and
the fail bits at the synchronised ``done``'s rise. A probe of the
``status_reset`` bench with ``jtag_tck`` stopped across an ``rst_n``
pulse found it reading a stale pass (0x007) after the core had answered
aborted, since the TAP never saw ``done`` fall. Commit cf4b9e7 replaced it
with the synchroniser per bit. Two more trials followed (commit 27bc7c1):
``status_reset`` now also runs a passed test and pulses ``rst_n`` with
``jtag_tck`` stopped and with it at 5 MHz (the first repair reads
``000000000111 shows pass`` in every read; release 1.2 reads 0x001 or
0x00B, the last 0x00B), and ``mbist_fault`` pulses ``rst_n`` 1 to 97 ns
before the capture of each fault answer (release 1.1's RTL reads
``000000000111`` where ``000000010011`` was due, from 1 to 73 ns).

Mutants
-------

A first ``make test`` on the repaired RTL passed ``mutants`` (2 of 2) with
a new survivor, 24: the snapshot's loaded flag taken at every ``ev_clk``
edge instead of with the snapshot's time. ``scrub_reset`` missed it, since
its first events came at one phase of the handshake and its stops came
before the flag could move. Commit 25bb741 aimed the run once: the
sensor's count started where the early trials' entries would look aged to
a copy taken before them, the first event moved by 0 to 7 cycles from
trial to trial, and three trials in four stopped ``ev_clk`` one or two
edges after the capture. That caught the mutant in ``+test=scrub_reset``
alone, but a later ``make test``, with the run combined as
``+test=reset,scrub_reset`` as in ``design.json``, still counted 24 among
the survivors (``mutants`` 2 of 2, 86.7%, survivors 18 and 24), since the
aim rested on the count that the earlier ``reset`` run leaves. Commit
eb2c9cd restarts the sensor's count at every release instead, 19,000 to
30,000 ticks short of a multiple of 2^15, so that each trial's first entry
lies inside the old clear window against the restarted time base. Run
``test-3`` (``make test`` on commit eb2c9cd): ``bench`` 17 of 17,
``coverage`` 3 of 3, ``mutants`` 2 of 2 at 90.0% with mutant 18 the one
survivor (the BIST collar's port B data register has no reset, and its
reset value never reaches an output).

Flow runs
---------

Three flow runs built release 1.2 from synthesis with the floorplan, pads,
power grid and flow of release 1.0 (``runs/runs.rst``).

* ``r12-a`` (commit 7593541) was stopped in its first ECO pass, with
  routing's estimate at -0.087 ns and no router violation, when commit
  cf4b9e7 replaced the first ``MBIST_STATUS`` repair.
* ``r12-b`` (commit cf4b9e7) reached the final GDS: 40,636 cells after
  synthesis, setup +0.313 ns at slow and hold +0.057 ns at fast on the
  flow's extraction. Sign-off ``signoff-15`` on it (commit c0d82b5)
  failed ``electrical`` in every mode and corner on one pin:
  ``clkbuf_0_pad_jtag_tck/X`` drove 16 sinks, the flops of the TAP's
  synchronised MBIST result, where the kit allows 8. The tree builder had
  hung the small ``jtag_tck`` tree's sinks on its root, and the flow's
  fanout split leaves clock nets to the tree. Every other check that
  finished passed; the run ended with the session before ``drc`` and
  ``mutants`` had finished, and its folder was lost with the machine.
* ``r12-c`` (commit 0adc62c) adds a step to the clock tree stage: every
  clock net that still drives more than eight sinks has all its sinks
  split by place behind new buffers of one level, and the stage stops if
  one is left. It split ``jtag_tck``'s root net behind two
  ``sg13g2_buf_16``; ``jtag_tck``'s skew after the tree is 8 ps at slow.
  Slack after the tree +0.112 ns (slow setup) and +0.031 ns (fast hold);
  routing with no global-route overflow and no router violation; the
  ECO passes ended at +0.265 ns and +0.063 ns, and touch-up rounds 4 to
  6 found timing, fanout, clock pins and Liberty limits met; the output
  bus stage added three delay cells (``out_data[31]`` 0.480 ns,
  ``out_data[3]`` 0.479 ns, ``out_data[0]`` 0.539 ns before them). CORE
  cells 42,700 (679,297 um2), decap 53,529. From 00:56 to 02:58 on 27
  December; ``make views`` then wrote the views committed in 2a7c4c9 (the
  Liberty models changed, the LEF and pad table did not).

Sign-off ``signoff-16`` on ``r12-c``: SIGNOFF FAIL on ``drc`` alone, with 28 checks passed and routing open on
its 'tool:' row (``runs/signoff-16.txt``). The one marker was M2Fil.h:
Metal2 and its fill covered 24.717% of the 800 um window (1600, 800) to
(2400, 1600) um against 25%. The window holds the south-east logic and
one macro, where Metal2 wires and via pads leave gaps that the second
pass of 1 um squares, on one grid from the die's origin, reaches only
where the grid falls. Commit 310006a adds three passes of the same
squares on the grid shifted by half a pitch in x, in y and in both, each
0.45 um clear of the earlier squares and the wires: on r12-c's sealed GDS
the window rises to 25.519%, Metal2 over the die from 40.0% to 40.3%, and
a KLayout script of the rules' values found no fill shape under 1.0 um
wide, no gap under 0.42 um between fill shapes and none under 0.42 um to
Metal2. ``electrical`` passed 28 of 28 with ``jtag_tck``'s root split.

Sign-off ``signoff-17`` (``make signoff SIGNOFF_FLAGS=--record`` on commit
310006a, the same database with the new fill): SIGNOFF OPEN, 29 checks passed, routing's top layer (its 'tool:' row) the one open item; ``drc`` 3 of 3 with no marker (7,623 s), ``lvs`` 23 of 23; every figure but the DRC count equal to ``signoff-16``'s (``runs/signoff-17.txt``). ``make signoff`` then ran every own check on the database, all passing, and ``handoff-ir`` passed on its report (``runs/handoff-r12-c.txt``).

Release run ``release-5``
-------------------------

``make -k signoff`` and then ``make -k handoff`` in a clean clone of
commit a3299aa (release 1.2's design, flow and views, with later
documents and records), with its ``build/`` a link to a folder under
``/var/cache``, from 08:27 on 27 December, nothing else of the project in
that build.

* The flow ran from synthesis to the final GDS from 08:27 to 10:41. Its
  final database, netlist, DEF and scan chains are byte for byte those of
  flow run ``r12-c``; the merged and final GDS are the same record for
  record once the libraries' and structures' dates are set aside; the
  synthesised netlist differs only in the source paths of its ``src``
  attributes.
* ``make views`` wrote a LEF, three Liberty models and a pad table byte
  for byte those committed in ``views/``.
* Sign-off ``signoff-19`` (``runs/signoff-19.txt``), 10:43 to 13:07:
  **SIGNOFF OPEN**, 29 checks passed, routing's top layer (its 'tool:'
  row) the one open item; ``lock`` N/A in the clone, ``rebuilt`` 5 of 5,
  ``record`` 19 of 19 against ``runs/signoff.csv``, ``drc`` 3 of 3 with
  no marker (8,586 s), ``lvs`` 23 of 23. Every figure equals
  ``signoff-17``'s, the RTL simulation's run time aside.
* ``make signoff`` then ran every own check on the final database and
  GDS, all passing (four-state reset on RTL and netlist, the netlist's
  TAP and MBIST, latency, layout, GDS, IR, scan shift), and ended with
  exit 0 at 13:10.
* ``make -k handoff`` in the same clone, 13:10 to 13:49, exit 0: every
  hand-off report passed and equals flow run ``r12-c``'s line for line
  but for its run name, the views' folder and the simulations' run times
  (``runs/handoff-release-5.txt``).
