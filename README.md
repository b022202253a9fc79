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

The picture is the final layout of run `rebuild-7` (`runs/routed.png`,
made by `scripts/layout_picture.py`): the top level's routing on Metal2
(blue), Metal3 (green), Metal4 (yellow) and Metal5 (red) and the grid's
TopMetal1 and TopMetal2 straps (grey), with the eight macros, the pads and
the keep-out in the south-west corner dark.

## Status

**The chip is not signed off.** The one item left open is routing's top
layer, a 'tool:' row of `signoff/pending` (first item below); only
SIGNOFF PASS is signed off.

`make signoff SIGNOFF_FLAGS=--record` ran in a clean clone of commit
5e1edf4 without a stop from synthesis to the routed, filled and merged
GDS, the whole `signoff run` in `func`, `shift` and `mbist` at every
corner, and the project's own checks, in 278 minutes (run `rebuild-8`,
sign-off `signoff-7`, excerpt in `runs/signoff-7.txt`). Its pending list
was taken forward to commit d3f861e before the sign-off step began (the
slew row out); no flow stage reads that file. Sign-off gave SIGNOFF OPEN:
28 checks passed, and the only open item is routing's top layer on its
'tool:' row. Every own check passed, the make exited 0, and the run's
`--record` wrote `runs/signoff.csv`.

Run `rebuild-7` (sign-off `signoff-6`, excerpt in `runs/signoff-6.txt`)
ran the same make, from a clean clone of b4e9daa taken forward to 5e1edf4
during its first ECO pass, to the same layout figures to the picosecond
and the same record. Its verdict was SIGNOFF FAIL only because its
sign-off step had read the pending list of 5e1edf4, whose slew row no
longer failed (`runs/closure.rst`).

Closed by sign-off in runs `signoff-7` and `signoff-6`: setup and hold in every mode at
every corner, slew, capacitance and fanout (the miss of `signoff-5`),
clock slew, IR, LVS (23 of 23), antenna, power, lock, design, size,
structure, equiv, rtl, crossings, bench (16 of 16), coverage, mutants,
gatesim (22 of 22), placement, macros, grid, parasitics, corners,
constrained, exceptions, sdc, DRC (no marker) and goals.

The RTL is frozen at commit c0993ee (`doc/spec.rst`, RTL freeze). The die
is 2,760 x 2,760 um = 7,617,600 um2, set by the pad ring (53% utilisation
would give 2,568 um).

What changed since run `signoff-5` is in `runs/closure.rst`: the touch-up
rounds after the third ECO pass now judge slew and capacitance as
sign-off does (Liberty's limits, the output pads' board-side pins set
aside) and swap up the drivers of pins over a limit, and the last passes
split fanout after hold repair as well as before. The first round sized
the one buf_4 behind `signoff-5`'s four slow macro BIST pins.

Open:

* Routing top layer: sign-off counts the 75 signal ports' pins on their
  bond pads (TopMetal2) as signals above Metal5. This row of
  `signoff/pending` starts with 'tool:'; the project's layout check, which
  finds no routed shape of any net above Metal5, stands in. Tried again in
  every sign-off run, `signoff-6` and `signoff-7` among them, unchanged.
* Global routing ends with 809 overflows (713 on Metal5, over the
  macros' grid vias; 710 at the first global route), which detailed
  routing resolves (no marker). Detailed routing starts with them.
* The scrub's worst-case bound for a fixed-rate input is not proved. The
  RTL withholds pops only at idle slots, the Murphi model checks a
  different rule that failed the fetch bench, and the bench shows no
  entry past 29,961 ticks at one idle slot in 12 (see `murphi/README.rst`).
* Mutant survivors, in a sign-off run of bench, coverage and mutants on
  commit 59b37f5 (29 of 30, and 19 of 20 in control logic): the BIST
  collar's port B register reset (mutant 18) is equivalent, since the
  register is loaded on every edge and only read two edges after reset
  at the earliest; the scrub's withholding of a pop (mutant 94) moves
  outputs by one `ev_clk` cycle without changing a word, which the
  specification's latency bound does not see. The four that the
  collision bench kills (27, 93, 103, 109) need its model of a read-write
  collision (the read returns the inverted old word); the design's own
  bench with the kit's model does not catch them.
* The flow's fanout count in the touch-up rounds takes antenna diodes for
  loads, which sign-off sets aside, so a round can split a net that
  sign-off would pass (one in `rebuild-7`).

## Targets and measured results

Figures are sign-off's, from run `signoff-7` on the layout of run
`rebuild-8` (commit 5e1edf4), unless the row names another run; run
`signoff-6` gave the same figures on run `rebuild-7`'s layout. Bench figures are from sign-off's
`bench` check on the RTL.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock | 115 MHz at slow, 5% OCV, 3% uncertainty | setup +0.120 ns at slow in `func`; met in every mode at every corner | signoff-7 | met |
| Hold | met at every corner | +0.062 (fast) ns worst; met in every mode at every corner | signoff-7 | met |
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
| Power | - | 122.2 mW at the workload, slow corner | signoff-7 | - |
| IR drop | 1.6% at the workload's power, slow corner | 0.821% (8.87 mV at 1.08 V) | signoff-7 | met |
| Electrical | Liberty's limits, fanout 8 | slew, capacitance and fanout met in every mode at every corner | signoff-7 | met |
| Clock slew | 150 ps at typical | 99 ps worst | signoff-7 | met |
| DRC, LVS | no error, no waiver | no marker; LVS clean | signoff-7 | met |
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
| `make back-gds` | scan, clock tree, routing, the three ECO passes and up to three touch-up rounds on extracted parasitics, fill and the merged GDS after placement |
| `make signoff` | the whole sign-off on the final database, then the project's own checks |
| `make model` | the Murphi models (outside CI) |
| `make cases` | regenerates `tests/cases/` from the reference model |

`make ci` (through `.ci/run`, about 16 minutes) passed in a fresh clone of
commit 5e1edf4 with an empty `HOME` (948 s); later commits change
documents, run records and the pending list only.

`build/` is a scratch folder. Long runs are kept outside the checkout by
making it a link to a folder under `/var/cache`.
