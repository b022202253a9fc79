# Output bus fixed delay of gregale at the fast corner (OpenSTA)
#
# The specification gives every output data bit at least 0.5 ns of fixed
# delay at the fast corner (design review finding 9), from the bit's
# register to its pad, since the pads' rise and fall differ by about
# 0.5 ns into 10 pF, scan outputs included. This script measures it on the
# hand-off views: the final netlist, the fast corner's SPEF and the mode's
# SDC, the fast corner alone loaded and the SDC's derating taken off, so
# that the figure is the wire and cell delay itself. In func it takes each
# port of out_data and out_valid; in shift the eight scan outputs,
# out_data[0] to out_data[7], which the scan chains' last flops drive
# through the test-mode multiplexers. For each port it follows the
# shortest path to the port and gives the delay from the register's
# output pin to the output pad's core-side input (c2p), the smaller of the
# rise and fall figures.
#
# Environment: VIEWS_DIR, FLOW_HOME, PDK_ROOT; FIXED_DELAY_MODE (func or
# shift, default func); FIXED_DELAY_BOUND (ns, default 0.5).
# Prints one line per bit, smallest first, then "PASS output_fixed_delay"
# or "FAIL output_fixed_delay"; it fails when a view cannot be read, when
# a port has no register-to-pad path, and when a bit is under the bound.

set views_dir $::env(VIEWS_DIR)
set mode [expr { [info exists ::env(FIXED_DELAY_MODE)] ? $::env(FIXED_DELAY_MODE) : "func" }]
set mode_ports {
  func {{out_valid out_data[*]} 33}
  shift {{out_data[0] out_data[1] out_data[2] out_data[3] out_data[4] out_data[5] out_data[6] out_data[7]} 8}
}
if { ![dict exists $mode_ports $mode] } {
  puts "FAIL output_fixed_delay: unknown mode $mode"
  exit 1
}
lassign [dict get $mode_ports $mode] port_pattern port_count
set bound [expr { [info exists ::env(FIXED_DELAY_BOUND)] ? $::env(FIXED_DELAY_BOUND) : 0.5 }]
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set io_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist

if { [catch {
  read_liberty $platform_lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  read_liberty $io_lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
  read_liberty ${sram_lib}_fast_1p32V_m55C.lib
  read_verilog $views_dir/gregale.v
  link_design gregale
  read_spef $views_dir/gregale_fast_1p32V_m40C.spef
  read_sdc $views_dir/gregale_$mode.sdc
  unset_timing_derate
} message] } {
  puts "FAIL output_fixed_delay: $mode, the views cannot be read: $message"
  exit 1
}

set failures 0
set rows {}
set ports [get_ports $port_pattern]
if { [llength $ports] != $port_count } {
  puts "FAIL output_fixed_delay: $mode, [llength $ports] ports match $port_pattern, not $port_count"
  exit 1
}
foreach port $ports {
  set name [get_full_name $port]
  set ends [find_timing_paths -path_delay min -to $port]
  if { [llength $ends] == 0 } {
    puts "  fail: $name has no timed path"
    incr failures
    continue
  }
  set path [[lindex $ends 0] path]
  # The path's pins run from the port back to the clock source.
  set pins [$path pins]
  set names [lmap pin $pins { get_full_name $pin }]
  set pad_index [lsearch -glob $names */c2p]
  set clock_index [lsearch -glob $names */CLK]
  set register_index [expr { $clock_index - 1 }]
  if { $pad_index < 0 || $clock_index < 0 || $pad_index >= $register_index } {
    puts "  fail: $name has no register-to-pad path ([join $names { <- }])"
    incr failures
    continue
  }
  set from [lindex $pins $register_index]
  set to [lindex $pins $pad_index]
  set values {}
  foreach edge {rise fall} {
    set a [get_property $to arrival_min_$edge]
    set b [get_property $from arrival_min_$edge]
    if { ![string is double -strict $a] || ![string is double -strict $b] || abs($a) > 1e20 || abs($b) > 1e20 } {
      continue
    }
    lappend values [expr { $a - $b }]
  }
  if { [llength $values] == 0 } {
    puts "  fail: $name has no arrival at [get_full_name $from] or [get_full_name $to]"
    incr failures
    continue
  }
  set delay [tcl::mathfunc::min {*}$values]
  lappend rows [list $name $delay [get_full_name $from] [expr { $register_index - $pad_index - 1 }]]
}

puts "Output bus fixed delay at fast in $mode (register output to pad input, no derating; views in $views_dir)"
puts [format "%-14s %9s %6s  %s" Port "Delay ns" Cells "Register output"]
set short 0
foreach row [lsort -real -index 1 $rows] {
  lassign $row name delay from pin_count
  set mark [expr { $delay < $bound ? "under $bound ns" : "" }]
  if { $delay < $bound } { incr short }
  puts [format "%-14s %9.3f %6d  %s %s" $name $delay [expr { $pin_count / 2 }] $from $mark]
}
if { $failures || $short } {
  puts "FAIL output_fixed_delay: $mode, $short of [llength $rows] bits under $bound ns, $failures ports not measured"
  exit 1
}
puts "PASS output_fixed_delay: $mode, [llength $rows] bits, none under $bound ns"
