# Gregale-PEC sign-off limits, from the specification's targets.
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                  # ceiling: twice the planned 31,000 logic cells

[limits]
ir_drop_pct = 1.6              # 2% at 1.25 times the workload's power is 1.6% at that power

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"

[decks]
density = true                 # the final GDS is filled

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
[[corner]]
name = "typ_1p20V_25C"
role = "typical"
[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Clocks: setup uncertainty is 3% of each period, hold uncertainty 50 ps
[[timing.clock]]
name = "clk_core"
modes = ["func", "mbist"]
period_ns = 8.695              # 115 MHz
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "ev_clk"
modes = ["func", "mbist"]
period_ns = 10.0               # 100 MHz
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "jtag_tck"
period_ns = 40.0               # 25 MHz, every mode
uncertainty_ns = [0.05, 1.2]

# Input bus, against its forwarded clock
[[timing.port]]
name = "ev_data*"
modes = ["func", "mbist"]
input_ns = [1.0, 4.5]
against = "pin"

[[timing.port]]
name = "ev_valid"
modes = ["func", "mbist"]
input_ns = [1.0, 4.5]
against = "pin"

# Output bus, against the forwarded event clock, into 10 pF
[[timing.port]]
name = "out_data*"
modes = ["func", "mbist"]
output_ns = [0.0, 4.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "out_valid"
modes = ["func", "mbist"]
output_ns = [0.0, 4.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "out_clk"
modes = ["func", "mbist"]
load_ff = 10000

# JTAG, 16 ns each way
[[timing.port]]
name = "jtag_tms"
input_ns = [0.0, 16.0]
against = "pin"

[[timing.port]]
name = "jtag_tdi"
input_ns = [0.0, 16.0]
against = "pin"

[[timing.port]]
name = "jtag_tdo"
output_ns = [0.0, 16.0]
against = "pin"

# Throughput
[[goal]]
figure = "bench_events_per_core_cycle"
min = 0.9995

[[goal]]
figure = "bench_sustained_mevents_per_s"
min = 100.0

# Outline, fixed at RTL freeze: the pad ring sets a 2,760 um square die,
# larger than the 2,568 um that 53% core utilisation would give
[[goal]]
figure = "die_area_um2"
max = 7617600

[power]
corner = "slow_1p08V_125C"     # the IR limit holds at the slow corner
