# ECO on the routed gregale: the last antenna and router violations
#
# Reads 5_route and writes 5_eco, which the final stage reads. Each round
# takes the fill out, puts diodes on the nets that still break the antenna
# rule, and lets the detailed router repair its own markers and the nets
# that the diodes touched. Rounds stop when both are clean, or after three.

source [file join [file dirname [info script]] setup.tcl]

read_stage 5_route
read_constraints
set_propagated_clock [all_clocks]
set_signal_layers
unset_case_analysis [get_ports scan_en]

proc router_markers { report } {
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

set block [ord::get_db_block]
set fill_count 0
foreach inst [$block getInsts] {
  if { [string match FILL_* [$inst getName]] } {
    incr fill_count
  }
}
puts "fill cells taken out: $fill_count"
remove_fillers

# The router's markers as routing left them
set markers [router_markers $report_dir/5_route_drc.rpt]
set antenna_nets [check_antennas]
puts "before the ECO: $antenna_nets antenna nets, $markers router markers"

for { set round 1 } { $round <= 3 && ($antenna_nets > 0 || $markers > 0) } { incr round } {
  set start [clock seconds]
  if { $antenna_nets > 0 } {
    # A wider margin than at routing, since these nets broke the rule once
    # with a diode already on them.
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30 -allow_congestion
    global_connect
  }
  detailed_route -output_drc $report_dir/5_eco_drc.rpt -verbose 1
  set markers [router_markers $report_dir/5_eco_drc.rpt]
  set antenna_nets [check_antennas]
  puts "ECO round $round: $antenna_nets antenna nets, $markers router markers,\
    [expr { [clock seconds] - $start }] s"
}
check_antennas -report_file $report_dir/5_eco_antennas.rpt

filler_placement -prefix FILL_ {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

write_stage 5_eco
