# Gregale-PEC, clocks and interfaces shared by the func and mbist modes

set core_period 8.695
set event_period 10.0
set tck_period 40.0

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.261 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# ev_clk
create_clock -name ev_clk -period $event_period [get_ports ev_clk]
set_clock_uncertainty -setup 0.3 [get_clocks ev_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ev_clk]

# out_clk, ev_clk forwarded beside the output bus
create_generated_clock -name out_clk -source [get_ports ev_clk] -divide_by 1 [get_ports out_clk]
set_clock_uncertainty -setup 0.3 [get_clocks out_clk]
set_clock_uncertainty -hold 0.05 [get_clocks out_clk]

# jtag_tck
create_clock -name jtag_tck -period $tck_period [get_ports jtag_tck]
set_clock_uncertainty -setup 1.2 [get_clocks jtag_tck]
set_clock_uncertainty -hold 0.05 [get_clocks jtag_tck]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Board
set inputs [get_ports {ev_clk ev_valid ev_data[*] clk_core rst_n test_mode scan_en jtag_tck jtag_tms jtag_tdi jtag_trst_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
set_load 10.0 [get_ports {out_clk out_valid out_data[*] jtag_tdo}]

# Input bus, against ev_clk at its pin
set event_inputs [get_ports {ev_valid ev_data[*]}]
set_input_delay -clock ev_clk -max 4.5 $event_inputs
set_input_delay -clock ev_clk -min 1.0 $event_inputs

# Output bus, against out_clk at its pin
set event_outputs [get_ports {out_valid out_data[*]}]
set_output_delay -clock out_clk -max 4.0 $event_outputs
set_output_delay -clock out_clk -min 0.0 $event_outputs

# JTAG
set_input_delay -clock jtag_tck -max 16.0 [get_ports {jtag_tms jtag_tdi}]
set_input_delay -clock jtag_tck -min 0.0 [get_ports {jtag_tms jtag_tdi}]
set_output_delay -clock jtag_tck -max 16.0 [get_ports jtag_tdo]
set_output_delay -clock jtag_tck -min 0.0 [get_ports jtag_tdo]

# Asynchronous resets
# Both resets assert asynchronously and release through synchronisers or a
# stopped TCK, so only a bound on their spread is needed, and no hold check.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {rst_n jtag_trst_n}]
set_false_path -hold -from [get_ports {rst_n jtag_trst_n}]

# Crossings between the asynchronous clocks
# Every path between these clocks goes through a Gray-coded pointer, a
# handshake or a two-flop synchroniser. A bound keeps the skew between the
# bits of a pointer and the settling time short, and hold does not apply.
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks ev_clk] -to [get_clocks clk_core]
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks ev_clk]
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks clk_core]
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks jtag_tck]
set_false_path -hold -from [get_clocks ev_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks ev_clk]
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks jtag_tck]

# BIST enable of the memories
# The macro's Liberty has no timing check on A_BIST_EN and B_BIST_EN, so no
# clock check times a change of the enable (design review S3). The enable
# switches the macro's address, data and control inputs between the
# functional and the BIST sources, whose setup is at most 0.86 ns at the
# slow corner, and it changes only with no access in the cycle before, the
# cycle of the change and the cycle after it (the assertions in
# gregale_map_bank). The bound holds the enable's path from its register
# to every macro within 5.0 ns, which leaves 3.7 ns of the 8.70 ns period
# for that setup, the clock tree's spread and the uncertainty, so the new
# enable has settled at each macro before the first access after it.
set_max_delay 5.0 -ignore_clock_latency -from [get_cells {u_core.u_mbist.bist_en*}] \
  -to [get_pins {u_core.g_bank*.u_bank.u_sram/A_BIST_EN u_core.g_bank*.u_bank.u_sram/B_BIST_EN}]
