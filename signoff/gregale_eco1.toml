include = ["signoff/gregale.limits.toml", "signoff/gregale.common.toml"]
design = "eco/eco1/design.json"
patience = 4

# ECO 1 (release 1.1) on release 1.0's final database: the patched copy of
# the sources under build/eco1/src, its resynthesised netlist as the
# reference for equivalence, and the ECO's own database and GDS
[vars]
base = "build/flow"
eco = "build/eco1/flow"

[files]
synth = "$eco/1_synth.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]
[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Metal-only change
# Base layers, every cell's place, the clock tree, the ports and their pins
# and the outline stay release 1.0's, so that its base-layer masks serve.
# The supply grid on the two top metals stays too. Only spare gates and a
# tie cell's net are rewired, on Metal1 to Metal5.
[frozen]
start = "$base/6_final.odb"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.1 is a metal-only ECO on release 1.0, which keeps its base-layer masks"

[[goal]]
figure = "cells_added"
max = 0
[[goal]]
figure = "cells_removed"
max = 0
[[goal]]
figure = "cells_resized"
max = 0
[[goal]]
figure = "cells_moved"
max = 0
[[goal]]
figure = "nets_rerouted"

# Extra benches, on the patched bench as the design's own
[[extra_bench]]
top = "gregale_tb"
files = ["build/eco1/src/tb/gregale_tb_model.sv", "build/eco1/src/tb/gregale_tb.sv", "build/eco1/src/tb/gregale_tb_faults.sv"]
plusargs = ["+test=mbist_fault"]

[[extra_bench]]
top = "gregale_tb"
files = ["build/eco1/src/tb/gregale_tb_model.sv", "build/eco1/src/tb/gregale_tb.sv", "build/eco1/src/tb/gregale_tb_collisions.sv"]
plusargs = ["+test=neighbours +collisions", "+test=random +collisions", "+test=scrub +collisions", "+test=scrub_clear +collisions",
            "+test=mbist +collisions", "+test=scrub_worst +collisions", "+test=scrub_config +collisions"]

# Hand-off views of release 1.1, written by make views from the ECO's
# database
[[rebuilt]]
committed = "views/eco1/gregale.lef"
built = "build/eco1/views/gregale.lef"
[[rebuilt]]
committed = "views/eco1/gregale_*.lib"
built = "build/eco1/views/gregale_*.lib"
[[rebuilt]]
committed = "views/eco1/gregale_pads.rst"
built = "build/eco1/views/gregale_pads.rst"
