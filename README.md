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

The picture is the final layout of release 1.3, flow run `r13-a` (commit
f59c9e5; `runs/routed.png`, made by `scripts/layout_picture.py`): the top
level's routing on Metal2 (blue), Metal3 (green), Metal4 (yellow) and
Metal5 (red) and the grid's TopMetal1 and TopMetal2 straps (grey), with
the eight macros, the pads and the keep-out in the south-west corner dark.

## Releases

Each release is named by its commit; the repository holds no tags.

| Release | Commit | Contents | Sign-off |
|---|---|---|---|
| 1.0 | 637511f | the first release | SIGNOFF OPEN (routing's 'tool:' row alone), runs `signoff-11` and `signoff-13` |
| 1.1 | 42edec2 | ECO 1 on release 1.0, in metal alone: `OVERFLOW_COUNT` stops at 0xFFFF, IDCODE 0x3A7CE0F1 | SIGNOFF OPEN (routing's 'tool:' row alone), run `signoff-14` |
| 1.2 | 310006a | a new layout of the repaired RTL: the scrub keeps every live entry after a late event, a reset or an `ev_clk` stop; `MBIST_STATUS` never reads pass for a test that was cut or failed; release 1.1's `OVERFLOW_COUNT`; IDCODE 0x4A7CE0F1 | SIGNOFF OPEN (routing's 'tool:' row alone), runs `signoff-17` and `signoff-19` (clean-clone release run `release-5`); two routes into SRAM inputs break the antenna limit on the GDS, which sign-off does not see |
| 1.3 | d7b54e7 | a new layout of release 1.2's RTL with an antenna diode at each SRAM input and beside each gate that an SRAM output drives; IDCODE 0x4A7CE0F1, as release 1.2, since the RTL is unchanged | SIGNOFF OPEN (routing's 'tool:' row alone), run `signoff-20`; one net 0.24 over the antenna limit on the GDS (own check) |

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

Release 1.3 keeps release 1.2's RTL, constraints, floorplan, pads and
power grid and lays it out anew, since routes into two SRAM inputs of
release 1.2 break the technology LEF's antenna limit of 200 when the GDS
is measured with the SRAMs' own metal and gates (266 and 253 on Metal4),
where sign-off's `antenna` check, which sees a macro only through its
LEF, passes them. At commit 310006a, `make signoff` rebuilds release 1.2.

## Targets and measured results

Release 1.3's figures come from flow run `r13-a` (`make back-gds` on
commit f59c9e5), its sign-off run `signoff-20` (commit d7b54e7, whose
views are `r13-a`'s), and the own checks and hand-off reports on it.
Release 1.2's come from flow run `r12-c` and its sign-off runs
`signoff-16` and `signoff-17` (commit 310006a), with the own checks and
hand-off reports on it, and the antenna figures from a measure of its
GDS with the SRAMs' metal and gates. Release 1.1's are in the README of
commit 60182e6. Bench figures are sign-off's `bench` check on each
release's RTL; releases 1.2 and 1.3 share one RTL.

| Target | Limit | Release 1.3 | Release 1.2 | State (1.3) |
|---|---|---|---|---|
| Core clock | 115 MHz at slow, 5% OCV, 3% uncertainty | setup +0.255 ns at slow in `func` and `mbist` (+3.877 ns in `shift`); met in every mode at every corner (`slack` 60 of 60) | setup +0.265 ns at slow in `func` and `mbist` (+3.954 ns in `shift`); met in every mode at every corner (`slack` 60 of 60) | met |
| Hold | met at every corner | +0.064 ns worst (fast) | +0.063 ns worst (fast) | met |
| Throughput | 1 event per core cycle (at least 0.9995) | 1.000 output words per core cycle (bench `test=saturate`; RTL as release 1.2) | 1.000 output words per core cycle (bench `test=saturate`) | met on RTL |
| Sustained rate | 100 Mevents/s | 100.0 Mevents/s (bench `test=workload`); the final netlist passes the same run (sign-off `gatesim`) | 100.0 Mevents/s (bench `test=workload`); the final netlist passes the same run (sign-off `gatesim`) | met on RTL and the final netlist |
| Latency | at most 12 core cycles | 10 cycles worst (own latency check on RTL) | 10 cycles worst (own latency check on RTL) | met |
| Logic cells | about 31,000 | 30,981 in sign-off's count (40,636 after synthesis with buffers, as release 1.2); 3,204 antenna diodes beside them | 30,981 in sign-off's count (40,636 after synthesis with buffers) | met |
| Die | square; 53% or the pad ring; locked goal 7,617,600 um2 | 2,760 um square = 7,617,600 um2, set by the pad ring; core 2.0 mm (floorplan unchanged) | 2,760 um square = 7,617,600 um2, set by the pad ring; core 2.0 mm (floorplan unchanged) | met |
| Pads | 95, by side and half | 95; sides and halves as specified (floorplan check, `make ci`) | 95; sides and halves as specified (floorplan check, `make ci`) | met |
| Keep-out | 300 um, no cells or routing below TopMetal1 | 0 cells, 0 routing shapes below TopMetal1 (own layout check, `make handoff`) | 0 cells, 0 routing shapes below TopMetal1 (`make handoff`) | met |
| Signal layers | Metal1 to Metal5 | routing on Metal2 to Metal5, none above (own layout check); pads' port pins on TopMetal2 | routing on Metal2 to Metal5, none above (own layout check); pads' port pins on TopMetal2 | met; sign-off's item open on its 'tool:' row |
| Spare cells | every cell within 200 um | 74 groups, 168.3 um worst | 74 groups, 168.3 um worst | met |
| Decap | at least 5% of cell area | 53.94% (66,233 cells) | 49.28% (53,529 cells) | met |
| Power | - | 121.4 mW | 121.3 mW | - |
| IR drop | 1.6% at the workload's power, slow corner | VDD 0.826% (8.92 mV), VSS 0.679% (7.33 mV) | VDD 0.762% (8.23 mV), VSS 0.688% (7.43 mV) | met |
| Output bus fixed delay | at least 0.5 ns at fast, register to pad, every output data bit | 0.583 ns worst in `func`, 0.537 ns in `shift` (`make handoff`) | 0.582 ns worst in `func`, 0.548 ns in `shift` (`make handoff`) | met |
| Electrical | Liberty's limits, fanout 8 | slew, capacitance and fanout met on every other pin in every mode at every corner (sign-off `electrical` 28 of 28, with the pad pins held as in release 1.2); the 35 output pads' pad pins beyond their Liberty limits, as in release 1.2 | slew, capacitance and fanout met on every other pin in every mode at every corner (sign-off `electrical` 28 of 28, with the pad pins held as below). The pad pins of the 35 output pads (`out_data[31:0]`, `out_valid`, `out_clk`, `jtag_tdo`) drive the specified 10 pF, beyond the Liberty limits of the kit's `sg13g2_IOPadOut16mA`: `max_capacitance` 2.095 pF at slow (4.213 pF at typical, 6.496 pF at fast), and the library's 1.2 ns `max_transition` (about 3.8 to 3.9 ns into 10 pF at slow). Sign-off holds those 35 pins to the pad's delay tables, which reach 15 pF, instead (`[[timing.macro_pin]]`), and they are not met. | missed on the 35 output pad pins (the kit has no pad rated for 10 pF); met on every other pin |
| Clock slew | 150 ps at typical | 126.2 ps worst | 127.6 ps worst | met |
| DRC, LVS | no error, no waiver | DRC no marker (6,845 s), LVS 23 of 23 (`signoff-20`) | DRC no marker, LVS 23 of 23 (`signoff-17`) | met |
| Antennas | the technology LEF's ratios (200 for metal), measured on the GDS with the macros' metal and gates, a diode or driver counting from the metal that joins it | one net over: `net5152` at `fanout5151/A`, 200.24 from Metal2 up (own check `own-antenna`, `runs/antenna-r13-a.txt`); no gate inside or driven by a macro over; sign-off's `antenna` check (`check_antennas`) passed | two routes into SRAM inputs over: `u_core.g_bank[7].u_bank.u_sram/A_ADDR[4]` 266 and `u_core.g_bank[4].u_bank.u_sram/B_BIST_ADDR[7]` 253, on Metal4; sign-off's `antenna` check passed | missed on one net by 0.24 |
| Global routing | no overflow | none at the first and last global route of the routing stage (`r13-a`) | none at the first and last global route of the routing stage (`r12-c`) | met |
| GDS | one top cell, 1 nm unit, no name collisions | as required (own GDS check on the final GDS) | as required (own GDS check on the final GDS) | met |

## Status

**The chip is not signed off.** Only SIGNOFF PASS is signed off.

* Release 1.3 (commit d7b54e7, flow run `r13-a`): sign-off `signoff-20`
  gave **SIGNOFF OPEN**, 29 checks passed, with routing's top layer, a
  'tool:' row of `signoff/pending`, as the one open item (`drc` 3 of 3
  with no marker, 6,845 s; `lvs` 23 of 23; `antenna` passed). The project's strict antenna check on the final GDS
  (`own-antenna`) fails on one net, `net5152`, into a standard cell's
  input: 200.24 against 200 from Metal2 up; no gate inside or driven by a
  macro has a marker (`runs/antenna-r13-a.txt`). Every other own check
  and every hand-off report passed. The Electrical target is missed on
  the 35 output pads' pad pins, as in release 1.2.
* Release 1.2 (commit 310006a, flow run `r12-c`): two routes into SRAM
  inputs break the antenna limit on the GDS (266 and 253 on Metal4), which
  release 1.3 mends. Sign-off `signoff-17` gave **SIGNOFF OPEN**, 29 checks passed, with routing's top layer, a 'tool:' row of `signoff/pending`, as the one open item (`drc` 3 of 3 with no marker, 7,623 s; `lvs` 23 of 23). Every figure but the DRC count equals `signoff-16`'s. The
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

## Release 1.3

Release 1.3 (commit d7b54e7) is a new layout of release 1.2's RTL by the
same flow with antenna diodes at the SRAMs (`runs/release-1.3.rst`).

* `check_antennas`, which both the flow's repair and sign-off's `antenna`
  check run, judges an SRAM pin by the gate and metal areas of the
  SRAM's LEF, not by the metal and gates inside the SRAM (the LEF gives
  the SRAM's own wire into an input a cumulative ratio of up to 82.4,
  41% of the limit, `ANTENNAMAXAREACAR` of `A_ADDR[7]`). The flow now puts an
  `sg13g2_antennanp` on the row nearest each SRAM input and beside each
  gate that an SRAM output drives (`macro_diodes`, `flow/setup.tcl`):
  3,008 in the routing stage before the last global route, and 35 more
  in the ECO passes where their repair split a net or added a gate.
* The own check `own-antenna` (`scripts/antenna_strict.py`) measures the
  final GDS with the kit's antenna deck, copied at run time with each
  layer's ratio counting a diode or driver only from the layer that joins
  it; every marker fails it. It runs in `make signoff`'s own checks (half
  an hour), and its faulty input in `make ci`.
* Flow run `r13-a` (`make back-gds` on commit f59c9e5, 00:12 to 02:47 on
  28 December): slack after the tree +0.112 ns (slow setup) and
  +0.031 ns (fast hold), as in `r12-c`; no global-route overflow and no
  router violation; +0.255 ns and +0.064 ns after the ECO passes on the
  flow's extraction; three delay cells on the output bus. `make views`
  wrote the views committed in d7b54e7 (the Liberty models changed, the
  LEF and pad table did not).
* Sign-off `signoff-20` (`signoff run signoff/gregale.toml -D
  build=build/flow -j 12 --record` on commit d7b54e7, 02:49 to 04:56 on
  28 December, `runs/signoff-20.txt`): **SIGNOFF OPEN**, 29 checks
  passed, routing's top layer (its 'tool:' row) the one open item;
  `record` N/A, since the run wrote `runs/signoff.csv`. Setup +0.255 ns
  at slow, hold +0.064 ns at fast, `slack` 60 of 60; `electrical` 28 of
  28; `clocks` 24 of 24 (clock slew 126.2 ps at typical); `equiv` 6 of
  6; `bench` 17 of 17; `gatesim` 24 of 24; `mutants` 2 of 2 (96.7%,
  mutant 18 the one survivor); `rebuilt` 5 of 5; power 121.4 mW; IR drop
  VDD 0.826% (8.92 mV), VSS 0.679% (7.33 mV).
* Own checks on `r13-a`'s final database and GDS, run beside the sign-off
  (`own-ir` after it): four-state reset on RTL and netlist, the netlist's
  TAP and MBIST with IDCODE 0x4A7CE0F1 and the planted fault in macro 5,
  latency (the worst word 10 core cycles), layout (decap 53.94%, spare
  reach 168.3 um, keep-out empty, no routed shape above Metal5, every
  macro supply shape with its via), GDS, IR and scan shift passed;
  `own-antenna` failed on `net5152` (200.24 against 200,
  `runs/antenna-r13-a.txt`). `make signoff` was not run as one command
  on this layout.
* Hand-off reports (`runs/handoff-r13-a.txt`): every interface at the
  pads with positive slack at three corners, the output bus's fixed
  delay 0.583 ns or more in `func` and 0.537 ns or more in `shift`, the
  TAP, MBIST, planted-fault and `rst_n` simulations of the final netlist
  without delays and with the SDF at slow and fast, and IR, all passed.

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

* Antenna ratio on the GDS, release 1.3: the own check `own-antenna`
  fails on one net, `net5152` (driver `fanout5153`, four gate inputs),
  whose Metal1 and Metal2 at the input of `fanout5151`
  (`sg13g2_buf_1`) reach 200.24 against the limit of 200 before Metal3
  joins them to the driver (`runs/antenna-r13-a.txt`). `check_antennas`,
  in the flow and in sign-off's `antenna` check, passes the net: it reads
  199.52 for that pin on Metal2 and leaves out the 0.72 of the cell's own
  Metal1 that the deck counts. Not repaired: a repair is an ECO on the
  routed database (a diode beside `fanout5151`) with a new sign-off, and
  none has been run. The miss stands in `signoff/pending` under
  `own-antenna`.
* Release 1.3 has had no clean-clone release run: its flow run, views,
  sign-off, own checks and hand-off reports ran in the working checkout,
  as separate steps, and `make signoff` has not run on it as one command.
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
  every sign-off run with `signoff` 1.6d, unchanged, the last three
  `signoff-18`, the routing group alone on release 1.2's database
  (`runs/signoff-18.txt`), `signoff-19` in the release run
  `release-5`, and `signoff-20` on release 1.3 (`runs/signoff-20.txt`). Sign-off's manual counts ports under this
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
committed under `views/` (release 1.3's, from flow run `r13-a`), and sign-off's `rebuilt` check holds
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
| `scripts/` | the project's own checks (floorplan, layout, GDS, antenna ratios on the GDS, scan shift, four-state reset, netlist MBIST and TAP, latency, IR), the layer RC fit, and the sign-off excerpts of `runs/` (`signoff_excerpt.py`, from a run's report.json) |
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
model's tests need `pytest`; the strict antenna check's faulty input is
drawn with KLayout's Python module in `python3`. `.ci/run` installs the
packages, and the KLayout module where `python3` lacks it.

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
sign-off (3 passed) and the floorplan check. On commit f59c9e5 the own
checks' faulty inputs passed 18 of 18 (`make -f scripts/checks.mk
own-check-faults`), the strict antenna check's two among them.

`make -n signoff` lists the steps and runs none: the views, the sign-off
run and the own checks are targets of their own, and only `$(MAKE)` lines
run, as make's listing of themselves. In a clean checkout the listing
stops at synthesis, since the flow's own makefile needs the SDC that the
step before writes.

`build/` is a scratch folder. Long runs are kept outside the checkout by
making it a link to a folder under `/var/cache`.
