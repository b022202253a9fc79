# Faulty input of scripts/pad_timing.tcl: the event bus's maximum input
# delay is 3.5 ns, not the specification's 4.5 ns, so the windows that
# the report would print are not the constraints'. The check must fail.
set core_period 8.695
set event_period 10.0
set tck_period 40.0
set_clock_uncertainty -setup 0.3 [get_clocks ev_clk]
set_clock_uncertainty -setup 0.3 [get_clocks out_clk]
set_clock_uncertainty -setup 1.2 [get_clocks jtag_tck]
set_input_delay -clock ev_clk -max 3.5 $event_inputs
set_input_delay -clock ev_clk -min 1.0 $event_inputs
set_output_delay -clock out_clk -max 4.0 $event_outputs
set_output_delay -clock out_clk -min 0.0 $event_outputs
set_input_delay -clock jtag_tck -max 16.0 [get_ports {jtag_tms jtag_tdi}]
set_input_delay -clock jtag_tck -min 0.0 [get_ports {jtag_tms jtag_tdi}]
set_output_delay -clock jtag_tck -max 16.0 [get_ports jtag_tdo]
set_output_delay -clock jtag_tck -min 0.0 [get_ports jtag_tdo]
