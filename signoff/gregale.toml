include = ["signoff/gregale.limits.toml", "signoff/gregale.common.toml"]
design = "design.json"
patience = 4

[vars]
build = "build/flow"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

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

# Faults planted in the map macros' models
# The run binds a fault module into the kit's model, which the design's own
# bench may not do, so it stands as an extra bench. It counts for coverage
# and mutants, though not at a release.
[[extra_bench]]
top = "gregale_tb"
files = ["tb/gregale_tb_model.sv", "tb/gregale_tb.sv", "tb/gregale_tb_faults.sv"]
plusargs = ["+test=mbist_fault"]

# Read and write of one map word at one edge, and the map macros' pins
# The kit's model answers such a read with the old word, although the macro
# has no collision handling. This bench binds a module into the model that
# inverts that word, so that a read which the design should never use, in
# the forwarding, the scrub's clears or the March test, shows at the pins or
# in MBIST_STATUS. The same module passes every macro edge to the bench,
# which follows the scrub's reads and clears and the age of each entry
# there (scrub_worst, scrub_config). Like the fault bench it counts for
# coverage and mutants.
[[extra_bench]]
top = "gregale_tb"
files = ["tb/gregale_tb_model.sv", "tb/gregale_tb.sv", "tb/gregale_tb_collisions.sv"]
plusargs = ["+test=neighbours +collisions", "+test=random +collisions", "+test=scrub +collisions", "+test=scrub_clear +collisions",
            "+test=mbist +collisions", "+test=scrub_worst +collisions", "+test=scrub_config +collisions"]

# Hand-off views, written by make views from the final database; the
# committed copies must equal the ones just built
[[rebuilt]]
committed = "views/gregale.lef"
built = "build/views/gregale.lef"
[[rebuilt]]
committed = "views/gregale_*.lib"
built = "build/views/gregale_*.lib"
[[rebuilt]]
committed = "views/gregale_pads.rst"
built = "build/views/gregale_pads.rst"
