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

The picture is the final layout of run `rebuild-2` (`runs/routed.png`,
made by `scripts/layout_picture.py`): the top level's routing on Metal2
(blue), Metal3 (green), Metal4 (yellow) and Metal5 (red) and the grid's
TopMetal1 and TopMetal2 straps (grey), with the eight macros, the pads and
the keep-out in the south-west corner dark.

## Status

**The chip is not signed off.** The whole `signoff run` on the routed,
filled and merged GDS of run `rebuild-2` (a clean clone whose flow files
equal commit 86102d0's, see `runs/route.rst`) gave SIGNOFF FAIL (run
`signoff-1`, excerpt in `runs/signoff-1.txt`, figures in
`runs/signoff.csv`): the pending list of that time held only the setup
rows. `signoff/pending` now lists every check that failed, with its
figure. The RTL is frozen at commit c0993ee
(`doc/spec.rst`, RTL freeze). The die is 2,760 x 2,760 um = 7,617,600 um2,
set by the pad ring (53% utilisation would give 2,568 um).

Closed by sign-off in run `signoff-1`, in `func`, `shift` and `mbist` at
every corner where the check has modes and corners: lock, design, bench
(16 of 16), coverage (99.6% of lines, 99.4% of branches), mutants (27 of
30, and 16 of 20 in control logic), gatesim (the bench on the synthesised
and the final netlist from three random starts and all ones, 22 of 22),
size, equiv, rtl,
structure, crossings (14 of 14), placement, macros, grid, parasitics,
corners, constrained, exceptions, sdc, power, lvs (23 of 23), goals.
Hold is met at every corner in every mode.

Open (the first seven are rows of `signoff/pending`):

* Setup at the slow corner: -1.461 ns in `func` and `mbist` (60 of 10,646
  endpoints, TNS -21.8 ns), in the fetch unit's scrub registers and the
  input FIFO's read side, on nets that the ECO rerouted around the macros.
  The routing stage's global-route estimate read -0.26 ns; the ECO on
  extracted parasitics took -1.93 ns to -1.46 ns.
* Electrical: slew up to 4.66 ns on 54 core pins and capacitance up to
  417 fF on 40 at slow, on long detoured nets into the macro channels.
* Clock slew: 12 of 4,717 clock pins over 150 ps at typical (worst 287 ps).
* Antenna: 2 nets over the ratio after two ECO rounds.
* IR drop: VDD 9.80% and VSS 5.18% against 1.6% at slow, at the
  workload's 121.5 mW. The central band between the macro rows sags to
  0.974 V at its east end, beside the one east VDD pad; the grid (six pads
  a rail, 4 um TopMetal1 and TopMetal2 straps at a 75.6 um pitch, a 10 um
  ring) needs wide straps into the central band from the east and west
  rings, and its pad joins checked, which means a new power-grid run.
* DRC: Metal2 and its fill cover under 25% of one 800 um window
  (M2Fil.h, at (2000, 1200) um, over the south-east macros). Every other
  rule passes, global densities included; LVS passes.
* Routing top layer: sign-off counts the 75 signal ports' pins on their
  bond pads (TopMetal2) as signals above Metal5. This row starts with
  'tool:'; the project's layout check, which finds no routed shape of any
  net above Metal5, stands in.
* Global routing still ends with about 600 overflows over the macros,
  which detailed routing resolves (no marker at the end of the ECO).
* The scrub's worst-case bound for a fixed-rate input is not proved. The
  RTL withholds pops only at idle slots, the Murphi model checks a
  different rule that failed the fetch bench, and the bench shows no
  entry past 29,961 ticks at one idle slot in 12 (see `murphi/README.rst`).
* Mutant survivors that need a faulty memory (the BIST collar and the
  March sequence) have no test at the pins.
* The results come from the flow's stages run in a clean clone, with the
  ECO stage restarted four times after tool errors and fixed between
  starts (`runs/route.rst`); one uninterrupted `make signoff` from a clean
  checkout has not been run on the committed flow.

The project's own checks, run one by one on the final netlist and layout
of run `rebuild-2` (the targets of `make own-checks`), pass but the IR
derivation: four-state reset (RTL and final netlist),
MBIST and TAP on the final netlist with a planted SRAM fault that MBIST
reports, latency (10 core cycles), decap share (65.4% of the
standard-cell area), spare-cell reach (170.9 um worst), keep-out (no cell
or shape below TopMetal1), signal layers (nothing routed above Metal5),
macro supply vias, GDS (one top cell, 1 nm unit, no name in two
libraries), scan shift through all eight chains, and the IR derivation
(sign-off's 9.80% at slow is 12.25% at 1.25 times the power, against
2%: fails, as sign-off does). Each was seen to fail on a bad input (`make
own-check-faults`).

## Targets and measured results

Figures are sign-off's, from run `signoff-1` on the layout of run
`rebuild-2`, unless the row names another run. Bench figures are from
sign-off's `bench` check on the RTL.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock | 115 MHz at slow, 5% OCV, 3% uncertainty | setup -1.461 ns at slow in `func` and `mbist`; met in `shift` | signoff-1 | open |
| Hold | met at every corner | met in every mode at every corner | signoff-1 | met |
| Throughput | 1 event per core cycle (at least 0.9995) | 1.000 output words per core cycle | bench `test=saturate` | met on RTL |
| Sustained rate | 100 Mevents/s | 100.0 Mevents/s | bench `test=workload` | met on RTL; the final netlist passes the same run (gatesim) |
| Latency | at most 12 core cycles | 10 cycles for every word | `make own-latency` | met |
| Logic cells | about 31,000 | 31,402 at `KERNEL_BINS` = 17; 30,771 in sign-off's count | synth-17, signoff-1 | met |
| Die | square; 53% or the pad ring | 2,760 um square, set by the pad ring; core 2.0 mm | rebuild-2 | met |
| Pads | 95, by side and half | 95; sides and halves as specified | floorplan check | met |
| Keep-out | 300 um, no cells or routing below TopMetal1 | 0 cells, 0 shapes below TopMetal1 | own layout check | met |
| Signal layers | Metal1 to Metal5 | routing on Metal2 to Metal5; pads' port pins on TopMetal2 | own layout check, signoff-1 | met by the own check; sign-off row 'tool:' |
| Spare cells | every cell within 200 um | 170.9 um worst | own layout check | met |
| Decap | at least 5% of cell area | 1,258,662 um2, 65.4% of the standard-cell area | own layout check | met |
| Power | - | 121.5 mW at the workload, slow corner | signoff-1 | - |
| IR drop | 1.6% at the workload's power, slow corner | VDD 9.80%, VSS 5.18% | signoff-1 | open |
| DRC, LVS | no error, no waiver | DRC: M2Fil.h in one 800 um window; LVS clean | signoff-1 | DRC open, LVS met |
| GDS | one top cell, 1 nm unit, no name collisions | as required | own GDS check | met |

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
| `make back-gds` | scan, clock tree, routing, the ECO on extracted parasitics, fill and the merged GDS after placement |
| `make signoff` | the whole sign-off on the final database, then the project's own checks |
| `make model` | the Murphi models (outside CI) |
| `make cases` | regenerates `tests/cases/` from the reference model |

`build/` is a scratch folder. Long runs are kept outside the checkout by
making it a link to a folder under `/var/cache`.
