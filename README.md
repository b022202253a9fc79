# Gregale-PEC

Gregale-PEC is a SPAD photon-event classifier for flash-lidar and
time-resolved imaging modules. It sits beside a 128 x 64 SPAD array, takes
its events on a 100 MHz forwarded-clock bus, looks up when each event's
pixel and its eight neighbours last fired, scores the event as afterpulse,
crosstalk or signal with calibrated log-likelihood kernels, and tags or
drops it. Configuration and readback travel in-band. The chip is one flat
level, `gregale`, on IHP SG13G2 at 115 MHz: eight two-port 512 x 32 SRAMs,
95 pads, and about 31,000 logic cells.

![Routed layout](runs/routed.png)

The picture is the final layout of the release run `release-3` (commit
637511f; `runs/routed.png`, made by `scripts/layout_picture.py`): the top
level's routing on Metal2 (blue), Metal3 (green), Metal4 (yellow) and
Metal5 (red) and the grid's TopMetal1 and TopMetal2 straps (grey), with
the eight macros, the pads and the keep-out in the south-west corner dark.

## Targets and measured results

Figures are sign-off's, from run `signoff-11`, the sign-off step of the
release run `release-3` (`make signoff` without `--record` in a clean
clone of commit 637511f, the frozen RTL and the final flow), unless the
row names another run. Own checks and hand-off reports are from the same
run (`make signoff`'s own checks, then `make handoff`). Bench figures are
from sign-off's `bench` check on the RTL.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock | 115 MHz at slow, 5% OCV, 3% uncertainty | setup +0.211 ns at slow in `func`; met in every mode at every corner | signoff-11 | met |
| Hold | met at every corner | +0.071 ns worst (fast); met in every mode at every corner | signoff-11 | met |
| Throughput | 1 event per core cycle (at least 0.9995) | 1.000 output words per core cycle | bench `test=saturate`, signoff-11 | met on RTL |
| Sustained rate | 100 Mevents/s | 100.0 Mevents/s | bench `test=workload`, signoff-11 | met on RTL; the final netlist passes the same run (gatesim) |
| Latency | at most 12 core cycles | 10 cycles for every word | own latency check, release-3 | met |
| Logic cells | about 31,000 | 31,402 at `KERNEL_BINS` = 17; 30,892 in sign-off's count | synth-17, signoff-11 | met |
| Die | square; 53% or the pad ring; locked goal 7,617,600 um2 | 2,760 um square = 7,617,600 um2, set by the pad ring; core 2.0 mm | signoff-11 (goals) | met |
| Pads | 95, by side and half | 95; sides and halves as specified | floorplan check | met |
| Keep-out | 300 um, no cells or routing below TopMetal1 | 0 cells, 0 shapes below TopMetal1 | own layout check, release-3 | met |
| Signal layers | Metal1 to Metal5 | routing on Metal2 to Metal5; pads' port pins on TopMetal2 | own layout check, release-3 | met by the own check; sign-off row 'tool:' |
| Spare cells | every cell within 200 um | 168.3 um worst | own layout check, release-3 | met |
| Decap | at least 5% of cell area | 53,424 cells, 660,032 um2, 49.3% of the standard-cell area | own layout check, release-3 | met |
| Power | - | 121.9 mW at the workload, slow corner | signoff-11 | - |
| IR drop | 1.6% at the workload's power, slow corner | VDD 0.778% (8.40 mV at 1.08 V), VSS 0.655% | signoff-11 | met |
| Output bus fixed delay | at least 0.5 ns at fast, register to pad, every output data bit | 0.590 ns worst in `func`, 0.572 ns in `shift` (0.471 ns in `rebuild-10`'s layout, before stage 5_bus) | release-3, `make handoff` | met |
| Electrical | Liberty's limits, fanout 8 | slew, capacitance and fanout met in every mode at every corner | signoff-11 | met |
| Clock slew | 150 ps at typical | 136.8 ps worst | signoff-11 | met |
| DRC, LVS | no error, no waiver | no marker; LVS 23 of 23 | signoff-11 | met |
| Global routing | no overflow | none at the first and last global route of the routing stage | release-3 | met |
| GDS | one top cell, 1 nm unit, no name collisions | as required | own GDS check, release-3 | met |

## Status

**The chip is not signed off.** Only SIGNOFF PASS is signed off. The
release run `release-3` (`make signoff` without `--record` in a clean
clone of commit 637511f) gave **SIGNOFF OPEN**: 30 checks
passed, and the one open item is routing's top layer, a 'tool:' row of
`signoff/pending` (below). Its own checks and `make handoff` passed in
full. See "Release 1.0" below.

Run `rebuild-10` ran `make signoff SIGNOFF_FLAGS=--record` in a clean
clone of commit c824ca3 (the frozen RTL, the fitted layer values, the
fanout count and the global-routing fix d04010d) without a stop, from
synthesis to the verdict and the own checks, in 246 minutes (sign-off
`signoff-9`, excerpt in `runs/signoff-9.txt`, record in
`runs/signoff.csv`). Its verdict was SIGNOFF FAIL on `rebuilt` alone:
the committed Liberty models came from `rebuild-9`. Commit 3725293
renewed them from `rebuild-10`, commit 473d756 wrote them in a fixed
order, and commit 637511f added the output bus stage (review finding 9)
and renewed them from that stage's trial database (`bus-1`, judged by
`signoff-10`). The release run repeats that flow on one commit.

## Release 1.0

Commit 637511f. Run `release-3`: `make signoff` without
`--record` in a clean clone of that commit, with the build under
`/var/cache`. The flow ran from synthesis to the final GDS without a stop
(04:41 to 09:50 on 25 December); the sign-off step was then stopped in
its `drc` check, which could not end before the session did, and
`make signoff` ran that step again
in full on the same build (12:01 to about 14:53, sign-off run
`signoff-11`), followed by `make handoff` in the same clone.

* Verdict: SIGNOFF OPEN, 30 checks passed; open: `routing`
  (`top_layer`, the 75 signal ports' pins on their TopMetal2 bond pads,
  the 'tool:' row); not applicable: frozen, levels, faults.
  `rebuilt` 5 of 5 (the committed LEF, Liberty models and pad table equal
  the rebuilt ones), `record` 19 of 19 against `runs/signoff.csv`,
  `goals` 3 of 3 with `die_area_um2` 7,617,600 um2.
* Setup +0.211 ns at slow (`func`), hold +0.071 ns at fast, met in every
  mode at every corner; IR drop VDD 0.778%, VSS 0.655% at the workload's
  121.9 mW (slow); DRC no marker; LVS 23 of 23.
* Every own check passed (four-state reset, netlist MBIST and TAP,
  latency, layout, GDS, IR, scan shift), and `make handoff` passed every
  report: IR, decap (49.28%), spare-cell reach (168.3 um), each interface
  at the pads at three corners, the output bus's fixed delay (0.590 ns or
  more in `func`, 0.572 ns or more in `shift`) and the netlist
  simulations without delays and with the SDF at slow and fast.
* Its final database is byte for byte that of trial `bus-1`, and its
  figures equal `signoff-10`'s.
* Excerpts: `runs/signoff-11.txt`, `runs/handoff-release-3.txt`; record
  in `runs/closure.rst`.

Open items of the release: routing's top layer (the 'tool:' row), and
the survivor mutant 18 (argued equivalent), both below.

Closed since run `rebuild-8` (`runs/closure.rst`, `doc/design_review.rst`):

* Scrub worst case (S1). The specification derives the bound from the
  empty slots that a fixed-rate input leaves and the RTL's rule: at most
  three empty slots per address, 1,539 for a sweep and a clear, 11,922
  core cycles, so no entry lives past 28,810 ticks, 2,933 ticks inside the
  window. The Murphi model `scrub_rate.m` checks the slot count and the
  clear time with the RTL's rule behind a fixed-rate input and a FIFO,
  both exact. The bench's `scrub_worst` drives the worst stream at full
  rate for 66,096 ticks (oldest cleared age 28,701 ticks) and
  `scrub_config` a full-rate stream of events and configuration words (no
  word lost; 465 lost before the withhold change).
* Global routing over the macros. With Metal5 as its top layer,
  OpenROAD's global router copied each macro's Metal4 obstructions up to
  Metal5 and saw next to no Metal5 over the SRAMs (872 overflows at the
  last route of `rebuild-9`). Commit d04010d ends the copy (TopMetal1 as
  a top layer with no capacity) and keeps 65% of Metal5 over the macros,
  where only the tracks clear of the grid's via stacks can cross. In
  `rebuild-10` global routing ended with no overflow, detailed routing
  with no marker, and the ECO passes' routing with no congestion.
* Estimated against extracted slack. The platform's layer and via values
  left global routing's estimate 1.0 to 2.0 ns optimistic on the worst 20
  paths of `rebuild-8`; the flow now uses values fitted to the extractor
  (-0.902 ns estimated against -1.007 ns extracted on `rebuild-8`'s
  placement; -0.086 ns against -0.032 ns in `rebuild-10`).
* The flow's fanout count leaves antenna diodes out, as sign-off does.
* Mutants: 29 of 30 and 20 of 20 caught (the withheld-pop mutant 94 is now
  caught by `scrub_worst`), coverage 99.86% of lines and 99.69% of
  branches (sign-off `signoff-9`; the same in `signoff-11`).
* Output bus fixed delay (review finding 9). The specification gives
  every output data bit, scan outputs included, at least 0.5 ns of fixed
  delay at the fast corner. `scripts/output_fixed_delay.tcl` times it at
  the fast corner alone on extracted parasitics, without derating, from
  each bit's register output to its pad's input; `make handoff` runs it
  (`handoff-bus`) and fails while a bit is short. In the layout of
  `rebuild-10` two bits fell short (`out_data[3]` 0.471 ns,
  `out_data[30]` 0.498 ns), because the clock-tree stage sizes the delay
  on placement estimates that overstate these nets by 0.1 to 0.13 ns at
  fast. Commit 637511f adds stage 5_bus (`flow/output_delay.tcl`) after
  the last touch-up round: it measures each bit on the extraction and puts
  a delay cell after the register of each bit under 0.55 ns. In the
  release run `release-3` it added six cells with no router marker and no
  antenna net, left setup and hold as they were, and every bit has
  0.590 ns or more in `func` and 0.572 ns or more in `shift`
  (`runs/handoff-release-3.txt`; first shown on trial `bus-1`,
  `runs/output_fixed_delay-bus-1.txt`).

Open:

* Routing top layer: sign-off counts the 75 signal ports' pins on their
  bond pads (TopMetal2) as signals above Metal5. This row of
  `signoff/pending` starts with 'tool:'; the project's layout check, which
  finds no routed shape of any net above Metal5, stands in. Tried again in
  every sign-off run, unchanged, and twice more on `release-1`'s final
  database (`signoff run --only routing`, the second time at 03:52 on
  25 December with `signoff` 1.6d: 5 of 6, the same 75 pins; routed
  wirelength 3,328,900 um, as in `rebuild-10`), and again in the
  release run's `signoff-11`.
* Mutant 18 survives: the BIST collar's port B data register has no reset,
  and its reset value never reaches an output (argued equivalent).
* Routing's top layer stays open in the release (above), so the chip is
  not signed off. The release runs before `release-3` were stopped:
  `release-1` (clean clone of f0b74df) on the order of two Liberty timing
  groups (fixed in 473d756), `release-2` (clean clone of 473d756) when the
  output bus stage joined the flow (`runs/closure.rst`).

## Hand-off views

`make views` writes into `build/views/`: the merged, filled GDS
(`gregale.gds`), the final netlist without and with supplies
(`gregale.v`, `gregale_pg.v`), a LEF abstract with a pin on each bond pad
(`gregale.lef`), Liberty timing models of the chip in `func` at slow,
typical and fast (`gregale_<corner>.lib`, each written with only its
corner loaded), SPEF at the three corners, the SDC of `func`, `shift` and
`mbist` as sign-off reads them, SDF at slow and fast, the pad table and
the scan chains. The LEF, the Liberty models and the pad table are
committed under `views/` (generated by `make views` from the final
database of trial `bus-1`, which the release run `release-3` repeats
byte for byte), and sign-off's `rebuilt` check holds them equal to the
ones that a run builds (5 of 5 in `signoff-11`). `make handoff` writes
the IR, decap and spare-cell reports, the interface timing at the pads,
the output bus's fixed delay and the netlist simulations into
`build/handoff/`; on the release run's database, with `signoff-11` for
the IR report, every report passed (`runs/handoff-release-3.txt`).
`doc/integration.rst` is for bonding
and board layout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `gregale_pkg.sv` holds the sizes and register map |
| `tb/` | self-checking top-level testbench (`gregale_tb`) |
| `model/` | reference model in Python, its tests, and the vector generator |
| `tests/` | generated vectors (`tests/cases/`), benches of the project's own checks, and their faulty inputs |
| `murphi/` | Murphi models of the fetch pipeline, the scrub at a fixed rate and the MBIST handshake |
| `constraints/` | SDC for the modes `func`, `shift` and `mbist` |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages: floorplan, power grid, placement, scan, clock tree, routing, GDS |
| `scripts/` | the project's own checks (floorplan, layout, GDS, scan shift, four-state reset, netlist MBIST and TAP, latency, IR) |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification (`spec.rst`), interface (`interface.rst`), integration notes (`integration.rst`), design review (`design_review.rst`) |
| `views/` | the committed hand-off views (LEF, Liberty models, pad table), written by `make views` |
| `runs/` | the table of runs, run records, the layout picture and report excerpts |

## Tools

The project needs the machine's installed tools: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout with its Python module, and the IHP SG13G2 kit in
`$PDK_ROOT`. `make model` also needs `rumur` (Debian package), and the
model's tests need `pytest`. `.ci/run` installs the packages.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, each own check on its faulty input (`own-check-faults`), sign-off of design, bench, coverage and mutants, the flow through placement, `signoff run --early` on the placed database, and the floorplan check |
| `make flow-place` | synthesis, floorplan, power grid and placement into `build/flow/` |
| `make back-gds` | scan, clock tree, routing, the three ECO passes and up to three touch-up rounds on extracted parasitics, the output bus's delay cells, fill and the merged GDS after placement |
| `make signoff` | the whole sign-off on the final database, then the project's own checks |
| `make views` | the hand-off views into `build/views/` from the final database, each read back by the tool that uses it (also run by `make signoff` before sign-off) |
| `make handoff` | the hand-off reports into `build/handoff/`: IR, decap, spare cells, each interface's slack and window at the pads at every corner, and the MBIST and TAP simulations of the final netlist without delays and with SDF at slow and fast |
| `make model` | the Murphi models (outside CI) |
| `make cases` | regenerates `tests/cases/` from the reference model |

`make ci` (through `.ci/run`) passed in a fresh clone of commit 2723cf9
with an empty `HOME` (28 minutes); later commits change docs only.

`make -n signoff` does not only list: its recipe calls `$(MAKE)`, so
make runs that line, and with it the whole sign-off step. `make -n
back-gds` lists the flow's stages that are out of date.

`build/` is a scratch folder. Long runs are kept outside the checkout by
making it a link to a folder under `/var/cache`.
