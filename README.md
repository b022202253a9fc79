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

The picture is the final layout of release 1.2, flow run `r12-c` (commit
0adc62c; `runs/routed.png`, made by `scripts/layout_picture.py`): the top
level's routing on Metal2 (blue), Metal3 (green), Metal4 (yellow) and
Metal5 (red) and the grid's TopMetal1 and TopMetal2 straps (grey), with
the eight macros, the pads and the keep-out in the south-west corner dark.

## Releases

Each release is named by its commit; the repository holds no tags.

| Release | Commit | Contents | Sign-off |
|---|---|---|---|
| 1.0 | 637511f | the first release | SIGNOFF OPEN (routing's 'tool:' row alone), runs `signoff-11` and `signoff-13` |
| 1.1 | 42edec2 | ECO 1 on release 1.0, in metal alone: `OVERFLOW_COUNT` stops at 0xFFFF, IDCODE 0x3A7CE0F1 | SIGNOFF OPEN (routing's 'tool:' row alone), run `signoff-14` |
| 1.2 | 310006a | a new layout of the repaired RTL: the scrub keeps every live entry after a late event, a reset or an `ev_clk` stop; `MBIST_STATUS` never reads pass for a test that was cut or failed; release 1.1's `OVERFLOW_COUNT`; IDCODE 0x4A7CE0F1 | SIGNOFF OPEN (routing's 'tool:' row alone), runs `signoff-17` and `signoff-19` (clean-clone release run `release-5`) |

Releases 1.0 and 1.1 share one set of base masks and a scrub and
`MBIST_STATUS` defect (design review R1 and R2): the scrub could clear a
live entry after a timestamp 1,024 ticks late or after a reset, most
readily while `ev_clk` was stopped, and `MBIST_STATUS` could read pass when
`rst_n` fell just before its capture. Release 1.2 repairs both in the RTL
and so needs a new layout, which the flow builds from synthesis like
release 1.0's; the ECO scripts and patches of release 1.1 (`eco/eco1/`,
`eco/eco1.mk`, `signoff/gregale_eco1.toml`) stay in the tree, outside
the build and CI. At commit ec28e9d, `make signoff` rebuilds releases 1.0
and 1.1 with them, and `runs/` keeps their records.

## Targets and measured results

Release 1.2's figures come from flow run `r12-c` (`make back-gds` on
commit 0adc62c, whose RTL, constraints and flow the later commits keep)
its sign-off runs `signoff-16` (commit 2a7c4c9) and `signoff-17` (commit
310006a: the same database, with more Metal2 fill in the GDS), and the
own checks and hand-off reports on it. Release 1.1's come from sign-off `signoff-14` in the
release run `release-4` (a clean clone of 42edec2), with its own checks
and hand-off reports; release 1.0's equal them apart from the ECO's rows.
Bench figures are sign-off's `bench` check on each release's RTL.

| Target | Limit | Release 1.2 | Release 1.1 | State (1.2) |
|---|---|---|---|---|
| Core clock | 115 MHz at slow, 5% OCV, 3% uncertainty | setup +0.265 ns at slow in `func` and `mbist` (+3.954 ns in `shift`); met in every mode at every corner (`slack` 60 of 60) | setup +0.211 ns at slow in `func`; met in every mode at every corner | met |
| Hold | met at every corner | +0.063 ns worst (fast) | +0.071 ns worst (fast) | met |
| Throughput | 1 event per core cycle (at least 0.9995) | 1.000 output words per core cycle (bench `test=saturate`) | 1.000 | met on RTL |
| Sustained rate | 100 Mevents/s | 100.0 Mevents/s (bench `test=workload`); the final netlist passes the same run (sign-off `gatesim`) | 100.0 Mevents/s; the final netlist passes the same run | met on RTL and the final netlist |
| Latency | at most 12 core cycles | 10 cycles worst (own latency check on RTL) | 10 cycles | met |
| Logic cells | about 31,000 | 30,981 in sign-off's count (40,636 after synthesis with buffers) | 31,157 in sign-off's count | met |
| Die | square; 53% or the pad ring; locked goal 7,617,600 um2 | 2,760 um square = 7,617,600 um2, set by the pad ring; core 2.0 mm (floorplan unchanged) | the same | met |
| Pads | 95, by side and half | 95; sides and halves as specified (floorplan check, `make ci`) | unchanged | met |
| Keep-out | 300 um, no cells or routing below TopMetal1 | 0 cells, 0 routing shapes below TopMetal1 (`make handoff`) | 0 cells, 0 shapes below TopMetal1 | met |
| Signal layers | Metal1 to Metal5 | routing on Metal2 to Metal5, none above (own layout check); pads' port pins on TopMetal2 | routing on Metal2 to Metal5; pads' port pins on TopMetal2 | met; sign-off's item open on its 'tool:' row |
| Spare cells | every cell within 200 um | 74 groups, 168.3 um worst | 168.3 um worst | met |
| Decap | at least 5% of cell area | 49.28% (53,529 cells) | 49.3% | met |
| Power | - | 121.3 mW | 121.9 mW | - |
| IR drop | 1.6% at the workload's power, slow corner | VDD 0.762% (8.23 mV), VSS 0.688% (7.43 mV) | VDD 0.778% (8.40 mV), VSS 0.655% | met |
| Output bus fixed delay | at least 0.5 ns at fast, register to pad, every output data bit | 0.582 ns worst in `func`, 0.548 ns in `shift` (`make handoff`) | 0.590 ns worst in `func`, 0.572 ns in `shift` | met |
| Electrical | Liberty's limits, fanout 8 | slew, capacitance and fanout met on every other pin in every mode at every corner (sign-off `electrical` 28 of 28, with the pad pins held as below). The pad pins of the 35 output pads (`out_data[31:0]`, `out_valid`, `out_clk`, `jtag_tdo`) drive the specified 10 pF, beyond the Liberty limits of the kit's `sg13g2_IOPadOut16mA`: `max_capacitance` 2.095 pF at slow (4.213 pF at typical, 6.496 pF at fast), and the library's 1.2 ns `max_transition` (about 3.8 to 3.9 ns into 10 pF at slow). Sign-off holds those 35 pins to the pad's delay tables, which reach 15 pF, instead (`[[timing.macro_pin]]`), and they are not met. | the same 35 pad pins beyond their Liberty limits; every other pin met | missed on the 35 output pad pins (the kit has no pad rated for 10 pF); met on every other pin |
| Clock slew | 150 ps at typical | 127.6 ps worst | 136.8 ps worst | met |
| DRC, LVS | no error, no waiver | DRC no marker, LVS 23 of 23 (`signoff-17`) | DRC no marker; LVS 23 of 23 | met |
| Global routing | no overflow | none at the first and last global route of the routing stage (`r12-c`) | the ECO's incremental route of its 10 nets | met |
| GDS | one top cell, 1 nm unit, no name collisions | as required (own GDS check on the final GDS) | as required (own GDS check) | met |

## Status

**The chip is not signed off.** Only SIGNOFF PASS is signed off.

* Release 1.2 (commit 310006a, flow run `r12-c`): sign-off `signoff-17` gave **SIGNOFF OPEN**, 29 checks passed, with routing's top layer, a 'tool:' row of `signoff/pending`, as the one open item (`drc` 3 of 3 with no marker, 7,623 s; `lvs` 23 of 23). Every figure but the DRC count equals `signoff-16`'s. The
  Electrical target is missed on the 35 output pads' pad pins, whose
  specified 10 pF load lies beyond the kit's Liberty limits for them
  (targets table). Every own check and hand-off report passed. Its first
  sign-off on this layout, `signoff-16`, failed on one Metal2 density
  window, which commit 310006a's fill mended; its first layout, `r12-b`,
  failed sign-off's fanout limit on `jtag_tck`'s root buffer, which commit
  0adc62c's clock tree stage mended (`runs/release-1.2.rst`). The
  release run `release-5` in a clean clone of commit a3299aa rebuilt the
  same database byte for byte and the committed views, and its sign-off,
  `signoff-19`, gave the same verdict and figures.
* Releases 1.0 (commit 637511f) and 1.1 (commit 42edec2): SIGNOFF OPEN
  with routing's 'tool:' row alone in the release run `release-4`
  (sign-off `signoff-13` and `signoff-14`). Both carry the scrub and
  `MBIST_STATUS` defects that release 1.2 repairs.

## Release 1.2

Release 1.2 (commit 310006a) is a new layout of the repaired RTL,
built from synthesis by the flow of release 1.0 with the same floorplan,
pads and power grid (`runs/release-1.2.rst`).

* The scrub judged an entry's age against a copy of the time base that
  could trail entries already in the map: after a timestamp 1,024 ticks
  late, by the copy's handshake, and after a reset, when the time base
  restarts from 0 while the sensor's count does not. The clear window now
  ends at 31,711, and after a reset the scrub clears nothing until an
  event has loaded the time base (the specification, Scrub, derives the
  window, the lag, the worst case and the lowest clock ratio, 1.128).
* `done`, `aborted` and the fail bits of `MBIST_STATUS` each cross into
  the `jtag_tck` domain through a synchroniser of their own, and `done`
  shows only at an edge where none of them changed, so a capture holds
  the old answer or none.
* The IDCODE's version field is 0x4 (0x4A7CE0F1). `OVERFLOW_COUNT` stops
  at 0xFFFF as in release 1.1.
* The bench runs `scrub_late`, `scrub_reset` and `status_reset` each
  fail on release 1.1's RTL and pass on release 1.2's RTL and final
  netlist (sign-off `bench` and `gatesim`); so do the reset trials of the
  extra bench `mbist_fault` on the RTL.
* The clock tree stage splits any clock net left over the kit's fanout
  of 8 (commit 0adc62c), after sign-off run `signoff-15` on the first
  layout, `r12-b`, found `jtag_tck`'s root buffer driving 16 sinks.

Flow run `r12-c` (`make back-scan` and `make back-gds` on commit 0adc62c,
00:56 to 02:58 on 27 December): 40,636 cells after synthesis; slack after
the tree +0.112 ns (slow setup) and +0.031 ns (fast hold); no global-route
overflow and no router violation; +0.265 ns and +0.063 ns after the ECO
passes on the flow's extraction; three delay cells on the output bus.
`make views` wrote the views committed in 2a7c4c9, and `make signoff
SIGNOFF_FLAGS=--record` on that commit ran sign-off `signoff-16`:

* Sign-off `signoff-16` (`runs/signoff-16.txt`): **SIGNOFF FAIL** on
  `drc` alone, 28 checks passed, routing open on its 'tool:' row. The
  one marker was M2Fil.h: Metal2 and its fill covered 24.717% of the
  800 um window (1600, 800) to (2400, 1600) um, against 25%. Every other
  figure: setup +0.265 ns at slow (`func`), hold +0.063 ns at fast,
  `slack` 60 of 60; `electrical` 28 of 28; `clocks` 24 of 24 (clock
  slew 127.6 ps at typical, `ev_clk` port skew 0.264 ns at slow);
  `crossings` 13 of 13; `equiv` 6 of 6; `bench` 17 of 17; `gatesim` 24
  of 24; `coverage` 3 of 3 (lines 99.9%, branches 99.7%); `mutants` 29 of
  30 (96.7%; 90.0% by the design's own bench alone), mutant 18 the one
  survivor; `lvs` 23 of 23; `rebuilt` 5 of 5; `goals` 3 of 3; power
  121.3 mW; IR drop VDD 0.762% (8.23 mV), VSS 0.688% (7.43 mV); 30,981
  logic cells in sign-off's count.
* Commit 310006a adds three passes of 1 um Metal2 fill squares on grids
  shifted by half a pitch; on `r12-c`'s sealed GDS that window reads
  25.519% (`flow/gds.py`). The database, netlist and views are
  unchanged; `make signoff` remade only the GDS's fill.
* Sign-off `signoff-17` (`make signoff SIGNOFF_FLAGS=--record` on commit
  310006a, `runs/signoff-17.txt`): **SIGNOFF OPEN**, 29 checks passed, with routing's top layer, a 'tool:' row of `signoff/pending`, as the one open item (`drc` 3 of 3 with no marker, 7,623 s; `lvs` 23 of 23). Every figure but the DRC count equals `signoff-16`'s.
* Own checks on `r12-c`'s final database and GDS, run by `make signoff`
  after `signoff-17` (and once before, while it ran): four-state reset
  on RTL and netlist, the netlist's TAP and MBIST with IDCODE 0x4A7CE0F1
  and the planted fault in macro 5, latency (every word within 12 core
  cycles, the worst 10), layout (decap 49.28%, spare reach 168.3 um,
  keep-out empty, no routed shape above Metal5, every macro supply shape
  with its via), GDS (one top cell `gregale`, 1 nm unit, no name defined
  twice), IR (0.762% against 1.6%, from `signoff-17`'s report) and scan
  shift (8 chains, 4,598 flops) all passed.
* Hand-off reports (`runs/handoff-r12-c.txt`): decap 49.28%, spare reach
  168.3 um, every interface at the pads with positive slack at three
  corners, the output bus's fixed delay 0.582 ns or more in `func` and
  0.548 ns or more in `shift`, and the TAP, MBIST, planted-fault and
  `rst_n` simulations of the final netlist without delays and with the
  SDF at slow and fast, each reading IDCODE 0x4A7CE0F1. The IR report on `signoff-17`'s figures passed: VDD 0.762%, 0.953% at 1.25 times the power.
* Release run `release-5` (`make -k signoff`, then `make -k handoff`, in
  a clean clone of commit a3299aa, 08:27 to 13:49 on 27 December): the
  flow rebuilt `r12-c`'s final database, netlist, DEF and scan chains
  byte for byte and its GDS but for the dates; `make views` rebuilt the
  committed views byte for byte; sign-off `signoff-19`
  (`runs/signoff-19.txt`) gave **SIGNOFF OPEN**, 29 checks passed,
  routing's 'tool:' row the one open item, `record` 19 of 19, every
  figure equal to `signoff-17`'s; every own check and every hand-off
  report passed (`runs/handoff-release-5.txt`).

## Open items

* Electrical, on the 35 output pads' pad pins (`out_data[31:0]`,
  `out_valid`, `out_clk`, `jtag_tdo`): the specified 10 pF board load
  lies beyond the Liberty limits of the kit's `sg13g2_IOPadOut16mA`
  (`max_capacitance` 2.095 pF at slow, 1.2 ns `max_transition`), and the
  kit has no pad rated for it. Sign-off holds the pins to the pad's delay
  tables (`[[timing.macro_pin]]`) instead. A miss that no change to the
  design can mend.
* Routing top layer: sign-off counts the 75 signal ports' pins on their
  bond pads (TopMetal2) as signals above Metal5. The row of
  `signoff/pending` starts with 'tool:'; the project's layout check, which
  finds no routed shape of any net above Metal5, stands in. Tried again in
  every sign-off run with `signoff` 1.6d, unchanged, the last two
  `signoff-18`, the routing group alone on release 1.2's database
  (`runs/signoff-18.txt`), and `signoff-19` in the release run
  `release-5`. Sign-off's manual counts ports under this
  limit, so no bonded port pin can meet it. The rows of release 1.1
  (`gregale_eco1`) stay for its configuration, which is outside the build.
* Mutant 18 survives sign-off's `mutants` check: the BIST collar's port B
  data register without its reset. `make formal` proves it equivalent to
  the RTL at the collar's pins for any stream that starts with a reset
  (SymbiYosys, k-induction; `formal/README.rst`), so no bench can catch
  it; sign-off still counts it as a survivor.
* The fast-corner SPEF of the hand-off views holds 0.786 times nominal
  capacitance where 0.88 was meant (`flow/extract.tcl`, "Hand-off
  views"). Sign-off extracts on its own; the fast Liberty models and SDF
  of the views carry the error.
* Layer values: on release 1.2's routed database (run `layer_rc-r12-c`,
  `runs/layer_rc-release-1.2.rst`) the fit gives Metal5 0.173 fF/um away
  from the macros and 0.165 over them, where `flow/setup.tcl` uses 0.191
  for both, and Metal3 5.1% below its value; the other layers and the
  vias agree within 2%. On release 1.0's database Metal5 away from the
  macros was 0.158 (`runs/layer_rc-release-1.0.rst`). The values leave
  global-route estimates 2.2% above extraction over all signal nets;
  they are unchanged, since a change needs a new layout.

## Hand-off views

`make views` writes the views of the final database into `build/views/`:
the merged, filled GDS (`gregale.gds`), the final netlist without and with
supplies (`gregale.v`, `gregale_pg.v`), a LEF abstract with a pin on each
bond pad (`gregale.lef`), Liberty timing models of the chip in `func` at
slow, typical and fast (`gregale_<corner>.lib`, each written with only
its corner loaded), SPEF at the three corners, the SDC of `func`, `shift`
and `mbist` as sign-off reads them, SDF at slow and fast, the pad table
and the scan chains. The LEF, the Liberty models and the pad table are
committed under `views/` (release 1.2's, from flow run `r12-c`), and sign-off's `rebuilt` check holds
them equal to the ones that a run builds. Release 1.1's stay in
`views/eco1/`. `make handoff` writes the IR, decap and spare-cell
reports, the interface timing at the pads, the output bus's fixed delay
and the netlist simulations into `build/handoff/`. `doc/integration.rst`
is for bonding and board layout.

The fast-corner SPEF holds 0.786 times the nominal capacitance, where 0.88
was meant, since `flow/extract.tcl` scales the extraction's values twice
from nominal (`runs/layer_rc-release-1.0.rst`). Sign-off extracts on its
own and is not affected; the fast Liberty models and SDF are. It is listed
under "Open items".

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `gregale_pkg.sv` holds the sizes and register map |
| `tb/` | self-checking top-level testbench (`gregale_tb`) |
| `model/` | reference model in Python, its tests, and the vector generator |
| `tests/` | generated vectors (`tests/cases/`), benches of the project's own checks, and their faulty inputs |
| `murphi/` | Murphi models of the fetch pipeline, the scrub at a fixed rate and the MBIST handshake |
| `formal/` | SymbiYosys proof that the surviving mutant 18 equals the RTL at the BIST collar's pins |
| `constraints/` | SDC for the modes `func`, `shift` and `mbist` |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages: floorplan, power grid, placement, scan, clock tree, routing, GDS |
| `scripts/` | the project's own checks (floorplan, layout, GDS, scan shift, four-state reset, netlist MBIST and TAP, latency, IR), the layer RC fit, and the sign-off excerpts of `runs/` (`signoff_excerpt.py`, from a run's report.json) |
| `signoff/` | sign-off configuration (`gregale.toml`, with `gregale.common.toml`), the locked limits and the pending list; `gregale_eco1.toml` is release 1.1's |
| `eco/` | ECO 1 (release 1.1): patches to release 1.0's RTL, bench, own tests and model, its design file and the ECO script, with its make rules (`eco/eco1.mk`); outside the build since release 1.2 |
| `doc/` | specification (`spec.rst`), interface (`interface.rst`), integration notes (`integration.rst`), design review (`design_review.rst`) |
| `views/` | the committed hand-off views (LEF, Liberty models, pad table), written by `make views`; release 1.1's in `views/eco1/` |
| `runs/` | the table of runs, run records, the layout picture and report excerpts |

## Tools

The project needs the machine's installed tools: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout with its Python module, SymbiYosys with Yices
(`sby`, `yices-smt2`) for `make formal`, and the IHP SG13G2 kit in
`$PDK_ROOT`. `make model` also needs `rumur` (Debian package), and the
model's tests need `pytest`. `.ci/run` installs the packages.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: the model's tests, each own check on its faulty input (`own-check-faults`), the mutant 18 proof (`formal`), sign-off of lock, design, bench, coverage and mutants, the flow through placement, `signoff run --early` on the placed database, and the floorplan check |
| `make flow-place` | synthesis, floorplan, power grid and placement into `build/flow/` |
| `make back-gds` | scan, clock tree, routing, the three ECO passes and up to three touch-up rounds on extracted parasitics, the output bus's delay cells, fill and the merged GDS after placement: the final database |
| `make signoff` | every level from a clean checkout, then the views, the whole sign-off (`signoff/gregale.toml`, 12 jobs) and the project's own checks on the final database; `make -n signoff` lists |
| `make views` | the hand-off views into `build/views/`, each read back by the tool that uses it |
| `make handoff` | the hand-off reports into `build/handoff/`: IR, decap, spare cells, each interface's slack and window at the pads at every corner, the output bus's fixed delay, and the MBIST and TAP simulations of the final netlist without delays and with SDF at slow and fast |
| `make layer-rc` | per-layer R and C fitted to a routed database's extraction, beside the values in `flow/setup.tcl` (needs the views) |
| `make model` | the Murphi models (outside CI) |
| `make formal` | the proof that mutant 18 cannot be told from the RTL at the BIST collar's pins (in CI) |
| `make cases` | regenerates `tests/cases/` from the reference model |

`make ci` (through `.ci/run`) passed in a fresh clone of commit 8bfd00d
with an empty `HOME` (57 minutes, run `ci15`, beside a sign-off run):
model tests 39 of 39, own checks' faulty inputs 16 of 16, the mutant 18
proof, sign-off of lock (N/A in a clone), design, bench, coverage and
mutants (survivor 18 alone), the flow through placement, the early
sign-off (3 passed) and the floorplan check.

`make -n signoff` lists the steps and runs none: the views, the sign-off
run and the own checks are targets of their own, and only `$(MAKE)` lines
run, as make's listing of themselves. In a clean checkout the listing
stops at synthesis, since the flow's own makefile needs the SDC that the
step before writes.

`build/` is a scratch folder. Long runs are kept outside the checkout by
making it a link to a folder under `/var/cache`.
