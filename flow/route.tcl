# Routing of gregale: global route, repair, decap, detailed route, fill

source [file join [file dirname [info script]] setup.tcl]

read_stage 4_cts
read_constraints
set_propagated_clock [all_clocks]
set_signal_layers
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Output bus
# As in the clock tree stage, two corners in one session mix out_clk's
# latency, so the bus stays out of repair and of the figures here. Its
# fixed delay is checked at the end.
set output_bus [get_ports {out_valid out_data[*]}]
set output_bits {}
foreach port $output_bus {
  set path [[lindex [find_timing_paths -path_delay min -to $port -scenes fast] 0] path]
  set pins [$path pins]
  set names [lmap pin $pins { get_full_name $pin }]
  set pad_input [lindex $pins [lsearch -glob $names */c2p]]
  set register_output [lindex $pins [expr { [lsearch -glob $names */CLK] - 1 }]]
  lappend output_bits [list [get_full_name $port] $pad_input $register_output]
}
set_false_path -to $output_bus
unset_case_analysis [get_ports scan_en]

proc slack_summary { title } {
  set lines [list $title]
  foreach corner {slow fast} {
    lappend lines [format "  %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  return [join $lines \n]
}

# Global routing
# Capacity left free on each layer, as it served at this size: Metal2 kept
# clear for pin access, since crowding it slows detailed routing most.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.0

# Metal5 over the macros
# With Metal5 as its top layer, the global router copies every Metal4
# obstruction of a macro up to Metal5. The SRAM's Metal4 obstructions are
# strips across the whole macro, so the router saw next to no Metal5 there
# and left some 800 overflows. Global routing therefore runs up to
# TopMetal1, given no capacity, which ends the copy, and Metal5 is the top
# layer again once global routing is done.
#
# A net that crosses a macro on Metal5 cannot change track there, since no
# other layer is free over the macro. Only the tracks that pass clear of
# the macro grid's via stacks across the whole macro are of use, 8.3 of a
# gcell row's 17 on average, while the router counts the stacks gcell by
# gcell and offers 12.7 outside their columns. It put more crossing nets on
# 12 rows than they have clear tracks, and detailed routing kept 17 Metal5
# shorts after 45 iterations. Metal5 over each macro therefore keeps 65% of
# the router's figure, and global routing gets 20 rounds rather than 5 to
# end without overflow (about a minute each).
set_routing_layers -signal [flow_setting MIN_ROUTING_LAYER]-TopMetal1
set_global_routing_layer_adjustment TopMetal1 1.0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    set region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
    set_global_routing_region_adjustment $region -layer Metal5 -adjustment 0.35
  }
}

# Diodes at the output pads
# The output pad's LEF gives its core-side input (c2p) no gate area, so
# check_antennas cannot judge the nets into the 35 output pads, which run
# from the core's edge across the pad ring's supply band. Each such net
# gets an antenna diode on the row nearest the pad's pin.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set pad_diodes 0
foreach inst [$block getInsts] {
  if { ![string match sg13g2_IOPadOut* [[$inst getMaster] getName]] } {
    continue
  }
  set pin [$inst findITerm c2p]
  set net [$pin getNet]
  if { $net == "NULL" } {
    continue
  }
  lassign [$pin getAvgXY] found x y
  set diode [odb::dbInst_create $block $diode_master "pad_diode_[$inst getName]"]
  $diode setLocation {*}[nearest_row_point $x $y]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr pad_diodes
}
global_connect
detailed_placement
puts "antenna diodes at output pads: $pad_diodes"

set start [clock seconds]
global_route -congestion_iterations 20 -allow_congestion -verbose
puts "global route [expr { [clock seconds] - $start }] s"

estimate_parasitics -global_routing
puts [slack_summary "after global routing"]

# Repair on global-route parasitics
set start [clock seconds]
hold_nets 1 0
repair_design
puts "fanout split: [split_fanout 8 route_fanout_split] buffers"
detailed_placement
global_route -congestion_iterations 20 -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -max_utilization 70
repair_timing -hold -hold_margin 0.03 -max_utilization 70

# Hold in test mode, as in the clock tree stage
set event_inputs [get_ports {ev_valid ev_data[*]}]
set_case_analysis 1 [get_ports test_mode]
unset_input_delay -clock ev_clk $event_inputs
set_input_delay -clock clk_core -min 1.0 $event_inputs
repair_timing -hold -hold_margin 0.03 -max_utilization 70
puts [format "  test mode: hold WNS slow %.3f fast %.3f" \
  [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]]
unset_input_delay -clock clk_core $event_inputs
read_sdc $project_root/constraints/func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

detailed_placement
global_route -congestion_iterations 20 -allow_congestion

# A second round, since rerouting in full moves some nets again
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -max_utilization 70
repair_timing -hold -hold_margin 0.03 -max_utilization 70

# Diodes at the macros (macro_diodes in setup.tcl), once repair has set
# the nets into and out of them, and before the last global route, which
# the detailed router follows.
puts "antenna diodes at macro pins and the gates they drive: [macro_diodes macro_diode]"
global_connect
detailed_placement
global_route -congestion_iterations 20 -congestion_report_file $report_dir/5_route_congestion.rpt \
  -allow_congestion -verbose
set_signal_layers
hold_nets 0 0
puts "repair [expr { [clock seconds] - $start }] s"
estimate_parasitics -global_routing
puts [slack_summary "after repair at global routing"]

# Decap
# Decap goes in before detailed routing, where the router sees it and
# IHP's M1.b stays clean. insert_decap places it by the static drop, and
# the target is set past what fits, so every gap of five sites or more is
# filled. Beyond decoupling, it carries most of the Activ and GatPoly that
# the kit's global density minimums (35% and 15% of the die) need, which
# plain fill cells do not.
set_pdnsim_net_voltage -net VDD -voltage 1.08
analyze_power_grid -net VDD -corner slow
insert_decap -target_cap 1e-6 -cells {sg13g2_decap_8 3.0e-14 sg13g2_decap_4 1.5e-14} -net VDD

# Every tenth decap cell comes out again. Filled to the last gap, the rows
# had no room for five of the 650 antenna diodes after detailed routing.
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match sg13g2_decap_* [[$inst getMaster] getName]] && [incr count] % 10 == 0 } {
    odb::dbInst_destroy $inst
  }
}
global_connect

set decap_area 0.0
set logic_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / 1e6 }]
  if { [string match sg13g2_decap_* [$master getName]] } {
    set decap_area [expr { $decap_area + $area }]
  } elseif { [$master getType] == "CORE" } {
    set logic_area [expr { $logic_area + $area }]
  }
}
puts [format "decap %.0f um2, %.1f%% of %.0f um2 of standard cells" $decap_area \
  [expr { 100 * $decap_area / $logic_area }] $logic_area]
write_db $build_dir/5_1_global_route.odb

# Detailed routing
set start [clock seconds]
detailed_route -output_drc $report_dir/5_route_drc.rpt -verbose 1
puts "detailed route [expr { [clock seconds] - $start }] s"
write_db $build_dir/5_2_detailed_route.odb

# Antennas
# Repair at global routing reroutes its nets incrementally, which the
# overflow over the macros made take over half an hour, so antennas are
# repaired on the routed design, with the diodes in the room left beside
# the decap.
set start [clock seconds]
if { [check_antennas] } {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -allow_congestion
  global_connect
  detailed_route -output_drc $report_dir/5_route_drc.rpt -verbose 1
  check_antennas
}
check_antennas -report_file $report_dir/5_route_antennas.rpt
puts "antenna repair [expr { [clock seconds] - $start }] s"

# Fill
filler_placement -prefix FILL_ {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

write_stage 5_route
write_def $build_dir/5_route.def

# Reports
# Parasitics from the kit's extraction rules, after the database is
# written, since extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set timing_report [open $report_dir/5_route_timing.rpt w]
puts $timing_report [slack_summary "after routing"]
close $timing_report
puts [exec cat $report_dir/5_route_timing.rpt]
foreach corner {slow fast} delay {max min} {
  report_checks -path_delay $delay -scenes $corner -group_path_count 20 -format end \
    >> $report_dir/5_route_timing.rpt
}

# Output bus delay
set short_bits {}
foreach bit $output_bits {
  lassign $bit port pad_input register_output
  set delay [expr { min([get_property $pad_input arrival_min_rise] - [get_property $register_output arrival_min_rise],
    [get_property $pad_input arrival_min_fall] - [get_property $register_output arrival_min_fall]) }]
  if { $delay < 0.5 } {
    lappend short_bits [format "%s %.3f" $port $delay]
  }
}
puts "output bits under 0.5 ns at fast: [llength $short_bits] $short_bits"
