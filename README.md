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

The picture is the final layout of run `rebuild-3b` (`runs/routed.png`,
made by `scripts/layout_picture.py`): the top level's routing on Metal2
(blue), Metal3 (green), Metal4 (yellow) and Metal5 (red) and the grid's
TopMetal1 and TopMetal2 straps (grey), with the eight macros, the pads and
the keep-out in the south-west corner dark.

## Status

**The chip is not signed off.** `make signoff` ran uninterrupted from a
clean clone of commit 7f68127 (run `rebuild-3`, 177 minutes from
synthesis to the verdict): the flow to the routed, filled and merged GDS,
the whole `signoff run` in `func`, `shift` and `mbist` at every corner
(run `signoff-2`, excerpt in `runs/signoff-2.txt`), and the project's own
checks, which all pass. Sign-off gave SIGNOFF FAIL, on the three misses
listed first below and on the rows of `signoff/pending` that the run's
fixes had made stale (since removed). The RTL is frozen at
commit c0993ee (`doc/spec.rst`, RTL freeze). The die is 2,760 x 2,760 um
= 7,617,600 um2, set by the pad ring (53% utilisation would give
2,568 um).

Closed by sign-off in run `signoff-2`: setup at every corner in every mode
(+0.005 ns at slow in `func`), hold in `func` and `mbist`, IR drop (0.813%
at slow against 1.6%), DRC (no marker; every density rule passes), LVS (23
of 23), antenna, slew and capacitance, power (122.2 mW at slow), lock,
design, size, structure, equiv, rtl, crossings (14 of 14), bench (16 of
16), coverage (99.6% of lines, 99.4% of branches), mutants (27 of 30 by
the design's bench, 28 with the faulty-memory bench; 16 of 20 in control
logic), gatesim (22 of 22), placement, macros, grid, parasitics, corners,
constrained, exceptions, sdc, goals. What changed since run `signoff-1`
is in `runs/closure.rst`: the power grid lost its Metal5 stripes, repair
holds nets to 0.75 ns of slew, spare flops hang on leaf nets, the ECO runs
in passes, and Metal2 fill is denser.

Open:

* Fanout: 11 buffers that repair added drive 9 or 10 loads against the
  kit's 8 (run `signoff-2`).
* Hold in `shift` at slow (-0.387 ns, 69 of 15,220 endpoints) and typical
  (-0.071 ns, 13), from `scan_en` to scan-enable pins. The flow never timed
  `scan_en` against the clock, and once repair gave its tree strong
  buffers it beat the clock's latency at slow.
* Clock slew: 8 of 4,717 clock pins over 150 ps at typical (worst 240 ps,
  an `out_data` register at the end of a long leaf wire).
* These three are what the ECO's third pass repairs (commits f1f4c50
  and 644cb09); its run is described below.
* Routing top layer: sign-off counts the 75 signal ports' pins on their
  bond pads (TopMetal2) as signals above Metal5. This row of
  `signoff/pending` starts with 'tool:'; the project's layout check, which
  finds no routed shape of any net above Metal5, stands in.
* Record: `runs/signoff.csv` still holds run `signoff-1`'s figures, so
  sign-off's `record` check differs from them (a row of
  `signoff/pending`); a `signoff run --record` on the final layout writes
  the new ones.
* Global routing ends with about 800 overflows, nearly all on Metal5 over
  the macros' grid vias, which detailed routing resolves (no marker).
* The scrub's worst-case bound for a fixed-rate input is not proved. The
  RTL withholds pops only at idle slots, the Murphi model checks a
  different rule that failed the fetch bench, and the bench shows no
  entry past 29,961 ticks at one idle slot in 12 (see `murphi/README.rst`).
* Mutant survivors: the BIST collar's port B register reset and two extra
  March operations (only a fault that March C- need not catch would show
  them), and three address compares of the scrub's clear.

Run `rebuild-3b` (commit 644cb09) restarted from the third ECO pass on the
second pass's database of run `rebuild-3`, since passes one and two are
unchanged: the databases up to the second pass were copied from that run
and marked current, so `make signoff` ran only the third pass and what
follows it (106 minutes). Its sign-off (run `signoff-3`, excerpt in
`runs/signoff-3.txt`) gave SIGNOFF FAIL with 25 checks passed. The third
pass closed shift-mode hold (+0.048 ns at slow) and clock slew (93 ps
worst at typical), and IR stays at 0.821%. It missed three things, each a
row of `signoff/pending` with its figure: setup -0.128 ns at slow on 3
endpoints (the pass's reroute lengthened the F3 window paths that the
second pass had met), fanout on 11 buffers into the macros' mask pins (the
repair's fanout bound did not split them), and Metal5 density at 24.98%
in one 800 um window (M5Fil.h). The figures in the table below are
`signoff-2`'s.

## Targets and measured results

Figures are sign-off's, from run `signoff-2` on the layout of run
`rebuild-3` (commit 7f68127), unless the row names another run. Bench
figures are from sign-off's `bench` check on the RTL.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock | 115 MHz at slow, 5% OCV, 3% uncertainty | setup +0.005 ns at slow in `func`; met in every mode at every corner | signoff-2 | met |
| Hold | met at every corner | met in `func` and `mbist`; `shift` -0.387 ns at slow, -0.071 ns at typical (scan enable) | signoff-2 | open |
| Throughput | 1 event per core cycle (at least 0.9995) | 1.000 output words per core cycle | bench `test=saturate` | met on RTL |
| Sustained rate | 100 Mevents/s | 100.0 Mevents/s | bench `test=workload` | met on RTL; the final netlist passes the same run (gatesim) |
| Latency | at most 12 core cycles | 10 cycles for every word | `make own-latency`, rebuild-3 | met |
| Logic cells | about 31,000 | 31,402 at `KERNEL_BINS` = 17; 30,771 in sign-off's count | synth-17, signoff-2 | met |
| Die | square; 53% or the pad ring | 2,760 um square, set by the pad ring; core 2.0 mm; utilisation 47.3% | signoff-2 | met |
| Pads | 95, by side and half | 95; sides and halves as specified | floorplan check | met |
| Keep-out | 300 um, no cells or routing below TopMetal1 | 0 cells, 0 shapes below TopMetal1 | own layout check, rebuild-3 | met |
| Signal layers | Metal1 to Metal5 | routing on Metal2 to Metal5; pads' port pins on TopMetal2 | own layout check, signoff-2 | met by the own check; sign-off row 'tool:' |
| Spare cells | every cell within 200 um | 170.9 um worst | own layout check, rebuild-3 | met |
| Decap | at least 5% of cell area | 1,032,265 um2, 60.2% of the standard-cell area | own layout check, rebuild-3 | met |
| Power | - | 122.2 mW at the workload, slow corner | signoff-2 | - |
| IR drop | 1.6% at the workload's power, slow corner | 0.813% (1.02% at 1.25 times the power, against 2%) | signoff-2, `make own-ir` | met |
| Electrical | Liberty's limits, fanout 8 | slew and capacitance met; fanout 9 to 10 on 11 buffers | signoff-2 | open |
| Clock slew | 150 ps at typical | 240 ps worst, 8 of 4,717 pins over | signoff-2 | open |
| DRC, LVS | no error, no waiver | no marker; LVS clean | signoff-2 | met |
| GDS | one top cell, 1 nm unit, no name collisions | as required | own GDS check, rebuild-3 | met |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `gregale_pkg.sv` holds the sizes and register map |
| `tb/` | self-checking top-level testbench (`gregale_tb`) |
| `model/` | reference model in Python, its tests, and the vector generator |
| `tests/` | generated vectors (`tests/cases/`), benches of the project's own checks, and their faulty inputs |
| `murphi/` | Murphi models of the fetch pipeline and the MBIST handshake |
| `constraints/` | SDC for the modes `func`, `shift` and `mbist` |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages: floorplan, power grid, placement, scan, clock tree, routing, GDS |
| `scripts/` | the project's own checks (floorplan, layout, GDS, scan shift, four-state reset, netlist MBIST and TAP, latency, IR) |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification (`spec.rst`), interface (`interface.rst`), integration notes (`integration.rst`), design review (`design_review.rst`) |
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
| `make ci` | the test command: model tests, sign-off of design, bench, coverage and mutants, the flow through placement, `signoff run --early` on the placed database, and the floorplan check |
| `make flow-place` | synthesis, floorplan, power grid and placement into `build/flow/` |
| `make back-gds` | scan, clock tree, routing, the three ECO passes on extracted parasitics, fill and the merged GDS after placement |
| `make signoff` | the whole sign-off on the final database, then the project's own checks |
| `make model` | the Murphi models (outside CI) |
| `make cases` | regenerates `tests/cases/` from the reference model |

`make ci` (through `.ci/run`, about 12 minutes) passed in a fresh clone of
commit 053f2a7 with an empty `HOME`; later commits change the ECO stage
and documents only, which CI does not run.

`build/` is a scratch folder. Long runs are kept outside the checkout by
making it a link to a folder under `/var/cache`.
