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
Release 1.1 differs only in the wires of 17 nets and four rewired spare
gates, which do not show at this scale.

## Releases

Each release is named by its commit; the repository holds no tags.

| Release | Commit | Contents | Sign-off |
|---|---|---|---|
| 1.0 | 637511f | the first release | release run `release-3`, sign-off `signoff-11`: SIGNOFF OPEN, routing's 'tool:' row the only open item; repeated by release run `release-4` (clean clone of 42edec2), sign-off `signoff-13`: SIGNOFF OPEN, `record` 19 of 19 |
| 1.1 | 42edec2 | ECO 1 on release 1.0, in metal alone: `OVERFLOW_COUNT` stops at 0xFFFF, IDCODE version 0x3 (0x3A7CE0F1) | release run `release-4` (`make -j2 -k signoff` in a clean clone of 42edec2), sign-off `signoff-14`: SIGNOFF OPEN, routing's 'tool:' row the only open item; see "Release 1.1" |

Release 1.1 ships: `make views` and `make handoff` build its views and
reports, and `RELEASE=1.0` gives release 1.0's. `make` still rebuilds
release 1.0's final database from its unchanged RTL, constraints and
flow, and `make signoff` signs off both releases.

## Targets and measured results

Release 1.0's figures are sign-off's from run `signoff-11`, the sign-off
step of the release run `release-3` (`make signoff` without `--record` in
a clean clone of commit 637511f), with its own checks and `make handoff`.
Release 1.1's are from run `signoff-14`, the sign-off of release 1.1 in
the release run `release-4` (`make -j2 -k signoff` in a clean clone of
commit 42edec2, which also gave release 1.0's `signoff-13` with the same
figures as `signoff-11`), with its own checks and hand-off reports
(`runs/signoff-14.txt`, `runs/handoff-release-4.txt`, `runs/eco1.rst`);
they equal those of `signoff-12` on ECO run `eco1-a`. Bench figures are sign-off's `bench` check on each
release's RTL.

| Target | Limit | Release 1.0 | Release 1.1 | State |
|---|---|---|---|---|
| Core clock | 115 MHz at slow, 5% OCV, 3% uncertainty | setup +0.211 ns at slow in `func`; met in every mode at every corner | setup +0.211 ns at slow in `func`; met in every mode at every corner | met |
| Hold | met at every corner | +0.071 ns worst (fast) | +0.071 ns worst (fast) | met |
| Throughput | 1 event per core cycle (at least 0.9995) | 1.000 output words per core cycle (bench `test=saturate`) | 1.000 | met on RTL |
| Sustained rate | 100 Mevents/s | 100.0 Mevents/s (bench `test=workload`) | 100.0 Mevents/s | met on RTL; each final netlist passes the same run (gatesim) |
| Latency | at most 12 core cycles | 10 cycles for every word (own latency check) | 10 cycles | met |
| Logic cells | about 31,000 | 31,402 at `KERNEL_BINS` = 17 (synth-17); 30,892 in sign-off's count | 31,157 in sign-off's count (resynthesised reference netlist) | met |
| Die | square; 53% or the pad ring; locked goal 7,617,600 um2 | 2,760 um square = 7,617,600 um2, set by the pad ring; core 2.0 mm | unchanged (`frozen` outline) | met |
| Pads | 95, by side and half | 95; sides and halves as specified (floorplan check) | unchanged (`frozen` ports, pins, pin order) | met |
| Keep-out | 300 um, no cells or routing below TopMetal1 | 0 cells, 0 shapes below TopMetal1 (own layout check) | 0 cells, 0 shapes below TopMetal1 | met |
| Signal layers | Metal1 to Metal5 | routing on Metal2 to Metal5; pads' port pins on TopMetal2 | the same | met by the own check; sign-off rows 'tool:' |
| Spare cells | every cell within 200 um | 168.3 um worst | 168.3 um worst (no cell moved) | met |
| Decap | at least 5% of cell area | 53,424 cells, 660,032 um2, 49.3% of the standard-cell area | the same 53,424 cells, 49.3% | met |
| Power | - | 121.9 mW at the workload, slow corner | 121.9 mW | - |
| IR drop | 1.6% at the workload's power, slow corner | VDD 0.778% (8.40 mV at 1.08 V), VSS 0.655% | VDD 0.778% (8.40 mV), VSS 0.655% | met |
| Output bus fixed delay | at least 0.5 ns at fast, register to pad, every output data bit | 0.590 ns worst in `func`, 0.572 ns in `shift` (`make handoff`) | 0.590 ns worst in `func`, 0.572 ns in `shift` | met |
| Electrical | Liberty's limits, fanout 8 | slew, capacitance and fanout met in every mode at every corner | met in every mode at every corner | met |
| Clock slew | 150 ps at typical | 136.8 ps worst | 136.8 ps worst | met |
| DRC, LVS | no error, no waiver | no marker; LVS 23 of 23 | DRC no marker; LVS 23 of 23 | met |
| Global routing | no overflow | none at the first and last global route of the routing stage | the ECO's incremental route of its 10 nets | met |
| GDS | one top cell, 1 nm unit, no name collisions | as required (own GDS check) | as required (own GDS check) | met |
| Metal-only change | no cell added, moved, resized or removed; base layers unchanged | - | 0 cells added, removed, resized or moved; 17 nets rerouted; base layers, placement, clock tree, ports, pins, outline and the two top metals unchanged (`frozen`) | met |

## Status

**The chip is not signed off.** Only SIGNOFF PASS is signed off.

* Release 1.0 (commit 637511f): the release run `release-3` gave
  **SIGNOFF OPEN**, with routing's top layer, a 'tool:' row of
  `signoff/pending`, as the one open item. Its own checks and
  `make handoff` passed in full. The release run `release-4` (clean clone
  of 42edec2) repeated it: sign-off `signoff-13` gave SIGNOFF OPEN with
  the same open item, `record` 19 of 19, every own check and hand-off
  report passing, on a final database byte for byte `release-3`'s. See
  "Release 1.0".
* Release 1.1 (ECO 1, commit 42edec2): the release run `release-4`
  (`make -j2 -k signoff` in a clean clone of 42edec2, build under
  `/var/cache`) gave **SIGNOFF OPEN** in sign-off `signoff-14`, with
  routing's top layer, the 'tool:' row for the same 75 bond-pad pins, as
  the one open item and 30 checks passed (`frozen` 11 of 11, `equiv`,
  `drc`, `lvs`, `record` 19 of 19 among them). Every own check on the
  ECO's database and every hand-off report passed. See "Release 1.1".
* `release-4` started at 23:00 on 25 December, was stopped by the end of
  a session in release 1.0's second ECO pass, and was resumed on the same
  build by the same command at 03:35 on 26 December; `make signoff` ended
  with exit 0 at 08:59. Its final databases, netlists and DEFs equal
  `release-3`'s and `eco1-a`'s byte for byte, and its GDS files theirs
  apart from the header dates (`runs/eco1.rst`).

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

## Release 1.1

Release 1.1 is ECO 1 on release 1.0's final database, made in the metal
layers alone with the spare groups that placement left for it, so that
release 1.0's base-layer masks serve. It changes two things:

* `OVERFLOW_COUNT` stops at 0xFFFF and only a reset clears it (release
  1.0 wraps). The count stops in the `ev_clk` domain, at Gray 0x8000, so
  the synchronised copy in the core never wraps either.
* The IDCODE's version field is 0x3 (0x3A7CE0F1), so that a tester tells a
  1.1 part from a 1.0 part.

The RTL, bench, own-test and model changes are patches in `eco/eco1/`,
which make applies to a copy under `build/eco1/src`; `rtl/`, `tb/`,
`tests/`, `model/`, `constraints/` and the flow up to `6_final` are
release 1.0's. The patched RTL, synthesised the same way, is the
reference netlist for equivalence. `eco/eco1/eco.tcl` reads release 1.0's
`6_final.odb`, finds the two registers and the IDCODE capture net by
query, rewires a NOR2 and an inverter of the nearest spare group into
each register's D input (an OR: D or Q on the count's top Gray bit, D or
the Capture-DR term on IDCODE bit 28), routes the touched nets
incrementally, checks antennas and the router's markers, and writes the
ECO's database, netlist, DEF and GDS (seal ring and fill as for 1.0).
`signoff/gregale_eco1.toml` signs it off with the same locked limits, a
`[frozen]` table against release 1.0's database and goals of no cell
added, removed, resized or moved.

ECO run `eco1-a` (`runs/eco1.rst`): spare groups 44 (for the count, 108.6
um from its pins) and 38 (for the IDCODE bit, 90.2 um); cells changed: the
four spare gates rewired, none added, moved, resized or removed; nets: 10
routed anew, 17 rerouted in all with the router's neighbours; no antenna
net and no router marker after six detailed-routing iterations.

Release run `release-4`, sign-off `signoff-14` (`runs/signoff-14.txt`,
`runs/handoff-release-4.txt`): `make -j2 -k signoff` in a clean clone of
commit 42edec2 built release 1.0 from synthesis (byte for byte
`release-3`'s final database), then `make eco` on it (05:16 to 05:41 on
26 December; the ECO's database, netlist, DEF and scan chains byte for
byte `eco1-a`'s, the same four spare gates), then both sign-offs side by
side with 7 jobs each:

* Release 1.1: SIGNOFF OPEN (not signed off), 30 checks passed; open:
  routing (`top_layer`, the 'tool:' row of `gregale_eco1`, the same 75
  bond-pad pins); not applicable: lock (nothing beside the clone), levels,
  faults. `frozen` 11 of 11, `goals` 7 of 7 (cells added, removed,
  resized and moved 0; nets rerouted 17), `equiv` 6 of 6, `rebuilt` 5 of
  5, `record` 19 of 19, DRC no marker (11,422 s), LVS 23 of 23.
* Setup +0.211 ns at slow (`func`; 0.210703 ns), hold +0.071 ns at fast
  (0.070953 ns), met in every mode at every corner (60 of 60); IR VDD
  0.778%, 121.9 mW.
* Every own check on the ECO's database passed, with IDCODE 3a7ce0f1 on
  the netlist; the hand-off reports (run target by target in that clone,
  see the excerpt) passed: IR, decap 49.28%, spare reach 168.3 um, the pads
  at three corners, the output bus (0.590 ns in `func`, 0.572 ns in
  `shift`), and the netlist simulations without delays and with the SDF
  at slow and fast.
* Release 1.0 in the same run (`signoff-13`, `runs/signoff-13.txt`):
  SIGNOFF OPEN with routing's 'tool:' row alone, `record` 19 of 19, every
  own check and hand-off report passing.

Sign-off `signoff-12` on `eco1-a`, before the release run, with the same
figures (`runs/signoff-12.txt`):

* Verdict: SIGNOFF FAIL on routing's top layer alone, with 29 checks
  passed. That item's 'tool:' row joined `signoff/pending` (commit
  66acd68) after the run had read the list; with the row, as in run
  `eco1-record` and in commit 42edec2, the item is open, not failed.
* `frozen` 11 of 11: base layers, placement, clock tree, ports, pins,
  pin order, outline, TopVia1, TopMetal1, TopVia2 and TopMetal2 unchanged.
  Goals: cells added, removed, resized and moved 0; nets rerouted 17.
* `equiv` 6 of 6 against the resynthesised patched RTL; `crossings` 14 of
  14 with the count's synchronisers unchanged.
* Setup +0.211 ns at slow (`func`), hold +0.071 ns at fast, met in every
  mode at every corner (60 of 60); IR drop VDD 0.778%, VSS 0.655% at
  121.9 mW; DRC no marker; LVS 23 of 23.
* Bench on the patched RTL, 12 runs and both extra benches (17 of 17),
  and `gatesim` on the reference and final netlists. The new run
  `overflow_stop` loses 65,836 words at a 2.5 ns `ev_clk`, reads
  0xFFFF, reads 0xFFFF again after 68,925, passes a checked quiet stream
  of 3,000 events in all three classes, and reads 0 after `rst_n`.
  Mutants on the patched RTL: 29 of 30 and 20 of 20 with the extra
  benches, 90% and 80% by the design's own bench alone (limits 85% and
  70%), the survivor mutant 18 as in release 1.0.
* Own checks on the ECO's database (every own check passed: four-state
  reset on RTL and netlist, netlist MBIST and TAP with IDCODE 0x3A7CE0F1,
  latency 10 cycles, layout with decap 49.28% and spare reach 168.3 um,
  GDS, IR and scan shift).
* `make handoff` on the ECO's views passed every report: IR, decap
  (49.28%), spare reach (168.3 um), each interface at the pads at three
  corners, the output bus's fixed delay (0.590 ns or more in `func`,
  0.572 ns or more in `shift`), and the TAP, MBIST, planted-fault and
  reset simulations of the final netlist without delays and with the SDF
  at slow and fast, each reading IDCODE 0x3A7CE0F1
  (`runs/handoff-signoff-12.txt`).
* Release 1.0's sign-off in the same `make signoff` keeps its `record`:
  19 of 19 in `signoff-13` of the release run `release-4`.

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

## Open items

* Routing top layer, in both releases: sign-off counts the 75 signal
  ports' pins on their bond pads (TopMetal2) as signals above Metal5. The
  rows of `signoff/pending` (`gregale` and `gregale_eco1`) start with
  'tool:'; the project's layout check, which finds no routed shape of any
  net above Metal5, stands in. Tried again in every sign-off run,
  unchanged: `signoff-11` and `signoff-13` for release 1.0, and
  `eco1-record`, `signoff-12` and `signoff-14` for release 1.1 (the same
  75 pins, which the ECO keeps), all with `signoff` 1.6d.
* Mutant 18 survives in both releases: the BIST collar's port B data
  register has no reset, and its reset value never reaches an output
  (argued equivalent).
* The fast-corner SPEF of the hand-off views holds 0.786 times nominal
  capacitance where 0.88 was meant (`flow/extract.tcl`, "Hand-off
  views"). It waits for the next flow change, as release 1.0 must rebuild
  unchanged.
* Layer values: on release 1.0's routed database the fit gives Metal5
  0.158 fF/um away from the macros, where `flow/setup.tcl` uses 0.191
  (`runs/layer_rc-release-1.0.rst`); the other layers and the vias agree
  within 5%. Input to the next flow change, judged on estimated against
  extracted slack.
* At commit 42edec2, `make handoff` ran each report in a make that did
  not see release 1.1's folders, and so read release 1.0's sign-off report
  and wrote into `build/handoff/`. The Makefile now exports them; in the
  release run `release-4`'s clone the folders went on make's command line,
  and the reports ran target by target (`runs/handoff-release-4.txt`); the
  exported folders of the current Makefile have not yet had a clean-clone
  run of `make handoff` of their own (CI builds no views).
* The release runs before `release-3` were stopped: `release-1` (clean
  clone of f0b74df) on the order of two Liberty timing groups (fixed in
  473d756), `release-2` (clean clone of 473d756) when the output bus stage
  joined the flow (`runs/closure.rst`).

## Hand-off views

`make views` writes release 1.1's views into `build/eco1/views/`, and
`make views RELEASE=1.0` release 1.0's into `build/views/`: the merged,
filled GDS (`gregale.gds`), the final netlist without and with supplies
(`gregale.v`, `gregale_pg.v`), a LEF abstract with a pin on each bond pad
(`gregale.lef`), Liberty timing models of the chip in `func` at slow,
typical and fast (`gregale_<corner>.lib`, each written with only its
corner loaded), SPEF at the three corners, the SDC of `func`, `shift` and
`mbist` as sign-off reads them, SDF at slow and fast, the pad table and
the scan chains. The LEF, the Liberty models and the pad table are
committed, release 1.0's under `views/` (from the final database of trial
`bus-1`, which the release run `release-3` repeats byte for byte) and
release 1.1's under `views/eco1/` (from ECO run `eco1-a`). Sign-off's
`rebuilt` check holds each release's equal to the ones that a run builds
(5 of 5 in `signoff-11`, `signoff-12`, `signoff-13` and `signoff-14`). Release 1.1's LEF and pad
table equal release 1.0's. Its Liberty models differ in the fifth digit on
some arcs, from the wires of the seven neighbour nets that the router
moved. `make handoff` writes the IR, decap and spare-cell reports, the
interface timing at the pads, the output bus's fixed delay and the
netlist simulations (`build/eco1/handoff/`, or `build/handoff/` with
`RELEASE=1.0`). `doc/integration.rst` is for bonding and board layout.

The fast-corner SPEF of both releases holds 0.786 times the nominal
capacitance, where 0.88 was meant, since `flow/extract.tcl` scales the
extraction's values twice from nominal (`runs/layer_rc-release-1.0.rst`).
Sign-off extracts on its own and is not affected; the fast Liberty models
and SDF are. The script is part of release 1.0's flow, which must rebuild
unchanged, so the fix waits for the next flow change (listed under
"Open").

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
| `scripts/` | the project's own checks (floorplan, layout, GDS, scan shift, four-state reset, netlist MBIST and TAP, latency, IR), the layer RC fit, and the sign-off excerpts of `runs/` (`signoff_excerpt.py`, from a run's report.json) |
| `signoff/` | sign-off configurations of release 1.0 (`gregale.toml`) and 1.1 (`gregale_eco1.toml`), their shared part (`gregale.common.toml`), the locked limits and the pending list |
| `eco/` | ECO 1 (release 1.1): patches to the RTL, bench, own tests and model, its design file, and the ECO script on release 1.0's database (`eco/eco1/`), with its make rules (`eco/eco1.mk`) |
| `doc/` | specification (`spec.rst`), interface (`interface.rst`), integration notes (`integration.rst`), design review (`design_review.rst`) |
| `views/` | the committed hand-off views (LEF, Liberty models, pad table) of release 1.0, and of release 1.1 in `views/eco1/`, written by `make views` |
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
| `make ci` | the test command: model tests of both releases, each own check on its faulty input (`own-check-faults`), sign-off of design, bench, coverage and mutants, the same for release 1.1's patched bench and RTL (`test-eco1`: design, bench, mutants), the flow through placement, `signoff run --early` on the placed database, and the floorplan check |
| `make flow-place` | synthesis, floorplan, power grid and placement into `build/flow/` |
| `make back-gds` | scan, clock tree, routing, the three ECO passes and up to three touch-up rounds on extracted parasitics, the output bus's delay cells, fill and the merged GDS after placement: release 1.0's final database |
| `make eco` | release 1.1: the patched copy under `build/eco1/src`, its synthesis (the reference netlist), and ECO 1 on release 1.0's final database into `build/eco1/flow/` (database, DEF, netlist, merged GDS with seal ring and fill) |
| `make signoff` | every level of both releases from a clean checkout, then for each release its views, the whole sign-off (`signoff/gregale.toml`, `signoff/gregale_eco1.toml`) and the project's own checks on its database; `make -j2 -k signoff` runs the two releases side by side and carries on past a failure; `make -n signoff` lists |
| `make signoff-1.0`, `make signoff-1.1` | the same for one release |
| `make views` | release 1.1's hand-off views into `build/eco1/views/` (`RELEASE=1.0`: release 1.0's into `build/views/`), each read back by the tool that uses it |
| `make handoff` | release 1.1's hand-off reports into `build/eco1/handoff/` (`RELEASE=1.0`: `build/handoff/`): IR, decap, spare cells, each interface's slack and window at the pads at every corner, the output bus's fixed delay, and the MBIST and TAP simulations of the final netlist without delays and with SDF at slow and fast |
| `make layer-rc` | per-layer R and C fitted to a routed database's extraction, beside the values in `flow/setup.tcl` (needs the views) |
| `make model` | the Murphi models (outside CI) |
| `make cases` | regenerates `tests/cases/` from the reference model |

`make ci` (through `.ci/run`) passed in a fresh clone of commit 81e9a3c
with an empty `HOME` (48 minutes, run `ci13`; `ci12` on 21a38a5 took as
long); later commits change docs and run records only.

`make -n signoff` lists the steps and runs none: the views, sign-off
runs and own checks of each release are targets of their own, and only
`$(MAKE)` lines run, as make's listing of themselves. In a clean checkout
the listing stops at synthesis, since the flow's own makefile needs the
SDC that the step before writes.

`build/` is a scratch folder. Long runs are kept outside the checkout by
making it a link to a folder under `/var/cache`.
