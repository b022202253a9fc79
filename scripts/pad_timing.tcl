# Interface timing of gregale at its pads, one corner a session (OpenSTA)
#
# Reads the hand-off views (final netlist, the corner's SPEF and the func
# SDC that make views writes) and gives, for each interface, the worst
# setup and hold slack at its ports and the window at the pads that
# follows from them: how late an input may arrive and how early it may
# change, and when an output is valid and how long it holds, each against
# its clock at its own pad. The constraint values that the windows start
# from are checked against the SDC's text first.
#
# Environment: VIEWS_DIR, PAD_CORNER, FLOW_HOME, PDK_ROOT.
# Prints one "PASS pad_timing" or "FAIL pad_timing" line at the end; it
# fails when a constraint line is not in the SDC, a port has no timed
# path (no slack), or a slack is negative.

set views_dir $::env(VIEWS_DIR)
set corner $::env(PAD_CORNER)
set corner_files {
  slow_1p08V_125C {slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ_1p20V_25C {typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast_1p32V_m40C {fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
set failures {}
proc fail { text } {
  lappend ::failures $text
  puts "  fail: $text"
}
if { ![dict exists $corner_files $corner] } {
  puts "FAIL pad_timing: unknown corner $corner"
  exit 1
}
lassign [dict get $corner_files $corner] io_corner sram_corner

# The constraints that the windows start from, as the SDC states them:
# interface, ports, clock, direction, maximum and minimum delay, the
# clock's period and its setup uncertainty.
set interfaces {
  event_bus_in  {ev_valid ev_data[*]}  ev_clk   input  4.5  1.0 10.0 0.3
  event_bus_out {out_valid out_data[*]} out_clk output 4.0  0.0 10.0 0.3
  jtag_in       {jtag_tms jtag_tdi}    jtag_tck input  16.0 0.0 40.0 1.2
  jtag_out      {jtag_tdo}             jtag_tck output 16.0 0.0 40.0 1.2
}
set sdc_path $views_dir/gregale_func.sdc
if { ![file readable $sdc_path] } {
  puts "FAIL pad_timing: $sdc_path cannot be read"
  exit 1
}
set file [open $sdc_path]
set sdc_text [read $file]
close $file
set expected_lines {
  {set_input_delay -clock ev_clk -max 4.5 $event_inputs}
  {set_input_delay -clock ev_clk -min 1.0 $event_inputs}
  {set_output_delay -clock out_clk -max 4.0 $event_outputs}
  {set_output_delay -clock out_clk -min 0.0 $event_outputs}
  {set_input_delay -clock jtag_tck -max 16.0 [get_ports {jtag_tms jtag_tdi}]}
  {set_input_delay -clock jtag_tck -min 0.0 [get_ports {jtag_tms jtag_tdi}]}
  {set_output_delay -clock jtag_tck -max 16.0 [get_ports jtag_tdo]}
  {set_output_delay -clock jtag_tck -min 0.0 [get_ports jtag_tdo]}
  {set_clock_uncertainty -setup 0.3 [get_clocks ev_clk]}
  {set_clock_uncertainty -setup 0.3 [get_clocks out_clk]}
  {set_clock_uncertainty -setup 1.2 [get_clocks jtag_tck]}
}
foreach line $expected_lines {
  set pattern "(^|\n)\\s*[string map {\\ \\\\ \[ \\\[ \] \\\] \$ \\\$ . \\. \{ \\\{ \} \\\} * \\*} $line]\\s*(\n|$)"
  if { ![regexp $pattern $sdc_text] } {
    fail "the SDC has no line '$line', so the windows below would not be its"
  }
}
foreach {clock period} {ev_clk 10.0 jtag_tck 40.0} {
  if { ![regexp "(^|\n)\\s*set \[a-z_\]+_period $period\\s*(\n|$)" $sdc_text] &&
       ![regexp "create_clock -name $clock -period $period " $sdc_text] } {
    fail "no $period ns period for $clock in the SDC"
  }
}

if { [llength $failures] } {
  puts "FAIL pad_timing: $corner, [llength $failures] constraint lines not as expected"
  exit 1
}

set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set io_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
if { [catch {
  read_liberty $platform_lib/sg13g2_stdcell_$corner.lib
  read_liberty $io_lib/sg13g2_io_$io_corner.lib
  read_liberty ${sram_lib}_$sram_corner.lib
  read_verilog $views_dir/gregale.v
  link_design gregale
  read_spef $views_dir/gregale_$corner.spef
  read_sdc $sdc_path
} message] } {
  puts "FAIL pad_timing: $corner, the views cannot be read: $message"
  exit 1
}

puts ""
puts "Corner $corner, mode func (netlist, SPEF and SDC from $views_dir)"
puts [format "%-14s %-9s %-6s %9s %9s  %s" Interface Clock Ports "Setup ns" "Hold ns" "Window at the pads, against the clock's rising edge at its pad"]
foreach {name pattern clock direction max_delay min_delay period uncertainty} $interfaces {
  set ports [get_ports $pattern]
  set count [llength $ports]
  if { $count == 0 } {
    fail "$name: no port matches $pattern"
    continue
  }
  set setup ""
  set hold ""
  set setup_port ""
  set hold_port ""
  foreach port $ports {
    set port_name [get_full_name $port]
    set max [get_property $port slack_max]
    set min [get_property $port slack_min]
    foreach {value kind} [list $max setup $min hold] {
      if { ![string is double -strict $value] || abs($value) > 1e20 } {
        fail "$name: $port_name has no timed $kind path (slack '$value')"
      }
    }
    if { [string is double -strict $max] && ($setup eq "" || $max < $setup) } {
      set setup $max
      set setup_port $port_name
    }
    if { [string is double -strict $min] && ($hold eq "" || $min < $hold) } {
      set hold $min
      set hold_port $port_name
    }
  }
  if { $setup eq "" || $hold eq "" } {
    continue
  }
  if { $setup < 0 } {
    fail "$name: setup slack [format %.3f $setup] ns at $setup_port"
  }
  if { $hold < 0 } {
    fail "$name: hold slack [format %.3f $hold] ns at $hold_port"
  }
  if { $direction eq "input" } {
    # An input may arrive as late as the maximum delay plus the setup
    # slack, and may change as early as the minimum delay less the hold
    # slack after the next edge.
    set window [format "may arrive up to %.2f ns after an edge and change from %.2f ns after the next (constraint %.1f and %.1f)" \
      [expr { $max_delay + $setup }] [expr { $min_delay - $hold }] $max_delay $min_delay]
  } else {
    # An output keeps its old value for at least the minimum delay plus
    # the hold slack after an edge, and is valid by the period less the
    # board's setup, the uncertainty and the slack.
    set window [format "changes from %.2f ns and is valid by %.2f ns after each edge (constraint %.1f and %.1f)" \
      [expr { $min_delay + $hold }] [expr { $period - $max_delay - $uncertainty - $setup }] \
      $min_delay [expr { $period - $max_delay - $uncertainty }]]
  }
  puts [format "%-14s %-9s %-6d %9.3f %9.3f  %s" $name $clock $count $setup $hold $window]
  puts [format "%-14s %-9s %-6s %9s %9s  worst setup at %s, worst hold at %s" "" "" "" "" "" $setup_port $hold_port]
}

if { [llength $failures] } {
  puts "FAIL pad_timing: $corner, [llength $failures] failures"
  exit 1
}
puts "PASS pad_timing: $corner, every interface timed with positive slack at its pads"
