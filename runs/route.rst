Routing, ECO and the first whole sign-off
=========================================

Runs of the back end from the clock tree to the merged GDS. Slack is setup
at the slow corner in ``func`` unless stated; "extracted" means the kit's
extraction rules with sign-off's 1.12 and 0.88 capacitance factors
(``flow/extract.tcl``), whose figures equalled sign-off's to the
picosecond on the trial database.

trial (routing stage of commit 23862f2, placement of an earlier RTL)
-------------------------------------------------------------------

The back end's first pass, on a placement made before ``KERNEL_BINS``
and the FIFO read side were settled, so its netlist is not the frozen
RTL's. It served to find the failure classes of the layout checks.

* Global routing left about 1,135 overflows, nearly all on Metal5 over the
  macros, and detailed routing resolved them: 1 router marker (a Metal5
  short) and 40 antenna nets after one repair round. The ECO stage's
  antenna rounds then cleared both (40 nets, 3 rounds of about 6 minutes).
* ``signoff run --only`` on its final database (run ``back-1``): placement,
  macros, grid, corners, parasitics, sdc and exceptions passed. Setup
  failed by -1.238 ns (388 endpoints, TNS -123.9 ns) on long nets around
  the macros, where the route's global-route estimate had shown +0.01 ns:
  the flow's own post-route report annotated no parasitics at the slow
  corner and read +1.93 ns. Electrical failed on 96 core pins (slew up to
  4.5 ns on detoured nets, fanout up to 14) and on the output pads' pad
  pins into the 10 pF board load. DRC failed on fill spacing (tiles of
  neighbouring polygons 0.12 um apart: M2Fil.b, M3Fil.b, M4Fil.b) and on
  Metal2 density (32.7% against 35%, and four 800 um windows under 25%).
  The ECO had also taken out all decap with the fill (``remove_fillers``
  removes every CORE SPACER cell).

rebuild-1 (commit ffd8867, clean clone)
---------------------------------------

The whole flow from synthesis in a fresh clone.

* The clock tree stage stopped at DPL-0036: four branch buffers sat in the
  20 um gap of a facing macro pair, 240 um from a row. They, and 41 more
  on macros or the keep-out, now move to the nearest row first.
* Global route: 2,049 overflows, then 2,035 after repair; slack at global
  route -1.151 ns after repair, on nets that the full reroute after repair
  had detoured. 828 of the 2,104 overflowing net-gcells over the macros
  were tie nets: the macros' tied mask and BIST inputs were fed from tie
  cells that global placement had spread up to 470 um away. Stopped.

rebuild-2 (commit 7c526b9 flow, clean clone)
--------------------------------------------

Tie cells placed beside their loads after global placement.

* Placement utilisation 44.8%; 1,059 tie cells moved to their loads.
* Clock trees: 45 buffers moved off the macros. Skew at slow: clk_core
  registers 1.126 ns (a tail of about 125 flops in the macro channels
  behind the moved buffers, up to 4.26 ns against a mean of 3.13 ns),
  clk_core macros 0.405 ns, ev_clk 0.718 ns, jtag_tck 0.042 ns. After
  repair +0.096 ns setup at slow and +0.033 ns hold at fast.
* Global route: 694 overflows, 616 after repair (usage 14.3% against
  17.7% in rebuild-1); slack at global route -0.569 ns, -0.262 ns after
  repair.
* Detailed routing: 1,605 s, no marker; antenna repair: 268 nets, 28 left
  after 1,522 s.
* Extracted before the ECO: -1.927 ns setup (TNS -40.4 ns), +0.049 ns hold
  at fast.
* ECO (``flow/eco.tcl``, after four starts that stopped on tool errors:
  GRT-0703 in incremental global routing during repair (twice, the
  second time after a fresh global route), DRT-0206 where a
  removed buffer's loads had kept their old wires, ODB-0373 where a diode
  met a held pad net): repair_design inserted 81 buffers (39 slew, 25
  fanout and 67 capacitance violations); setup repair, by its own estimate
  of the nets it changed, reached about 0 ns with 1,200 instances added,
  resized or moved and 1,750 nets routed again (1,015 s). Detailed
  routing left no marker; two antenna rounds took the antenna nets from
  89 to 11 to 2 (837 s and 782 s).
* Extracted after the ECO: -1.461 ns setup (TNS -21.8 ns) at slow, +0.062
  ns hold at fast. The worst endpoints are the fetch unit's scrub
  registers (``scrub_pending``, ``scrub_clear_address``), the input FIFO's
  read side (``empty``, ``read_binary``) and ``s3_window``: the rerouted
  nets came out slower than repair's placement estimate of them.
* Decap after the ECO: 1,258,662 um2, 190% of the 661,835 um2 of standard
  cells. Fill densities of the final GDS: Activ 37.9%, GatPoly 17.5%,
  Metal1 42.0%, Metal2 39.4%, Metal3 54.9%, Metal4 55.5%, Metal5 46.9%,
  TopMetal1 49.9%, TopMetal2 52.1%.

signoff-1 (the whole sign-off on rebuild-2's final layout)
----------------------------------------------------------

``signoff run signoff/gregale.toml -j 12 --record`` in the clean clone of
rebuild-2, on its ``6_final.odb``, ``6_final.gds`` and ``1_synth.v``;
the verdict and each check's line are in ``runs/signoff-1.txt``, and
its figures in ``runs/signoff.csv`` (written by ``--record``). The verdict
was SIGNOFF FAIL, since the pending list of that time held only the setup
rows; ``signoff/pending`` now lists every failure with its figure.

* Passed in every mode at every corner: lock, design, size, structure,
  equiv, rtl, crossings (14 of 14), bench (16 of 16), coverage, mutants,
  gatesim (22 of 22: the bench on the synthesised and the final netlist
  from three random starts and all ones), placement, macros, grid,
  parasitics, corners, constrained, exceptions, sdc, power and lvs (23 of
  23), goals. Hold is met everywhere. Power at the workload: 121.5 mW
  at slow (``power_mw``).
* Failed, each now a row in ``signoff/pending``: setup at slow in ``func``
  and ``mbist`` (-1.461 ns, 60 endpoints, TNS -21.8 ns), electrical (slew
  up to 4.66 ns on 54 pins, capacitance up to 417 fF on 40, at slow),
  clock slew (12 pins over 150 ps at typical, worst 287 ps), antenna (2
  nets), IR drop (VDD 9.80%, VSS 5.18%), routing's top layer (the pads'
  port pins on TopMetal2, a 'tool:' row) and DRC (M2Fil.h in one 800 um
  window).

Causes and the next pass
------------------------

* Setup, slew and capacitance: the nets around the macros are long and
  detoured, and estimates before extraction miss them by over a
  nanosecond. The ECO closes part of it per pass; a second pass (on the
  first one's database, with 20% slew and capacitance margins in
  repair_design; not committed) was started and stopped, after it met EST-0104
  in insert_buffer. The worst endpoints sit in the fetch unit's scrub
  logic and the input FIFO's read side.
* Clock slew: spare flops on branch nets of the tree, and sinks at the
  ends of long leaf wires. The next pass moves the spares to leaf nets
  and gives the other pins a buffer of their own.
* IR drop: at the workload's 121.5 mW at slow, VDD sags to 0.974 V in the
  central band between the macro rows, worst at its east end beside the
  one east VDD pad, while the north and south edges stay within 6 mV of
  1.08 V. The central band is fed only across the macro rows and from the
  east and west rings, over 4 um TopMetal1 and TopMetal2 straps at a
  75.6 um pitch and a 10 um ring; the east pad does not appear to feed the
  ring where it should. Next: check the pads' joins to the ring, and give
  the central band wide TopMetal2 straps from the east and west rings (a
  new power-grid run, then the back end again).
* Metal2 coverage: one window over the south-east macros; a denser Metal2
  fill around the macros.

pending-check (the failing checks against the new pending list)
---------------------------------------------------------------

``signoff run signoff/gregale.toml --only
antenna,electrical,clocks,slack,routing,power,ir`` on the same layout,
with ``signoff/pending`` as committed: SIGNOFF PARTIAL, with routing,
antenna, ir, slack, clocks and electrical open (each failure under its
row) and power passed. DRC was left out of this run (an hour); its row
rests on run signoff-1's result.
