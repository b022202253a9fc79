# Output bus fixed delay on the routed gregale (stage 5_bus)
#
# Runs after the last ECO round (5_eco6); flow/finish.tcl reads its
# output. Tried by hand on run release-1's database after its first ECO
# pass before it joined the flow (runs/closure.rst).
#
# The specification gives every output data bit at least 0.5 ns of fixed
# delay from its register to its pad at the fast corner (design review
# finding 9). The clock tree stage sets it with delay cells on placement
# estimates, which overstate these long nets at fast; after routing, two
# bits fall short (scripts/output_fixed_delay.tcl).
#
# This stage measures each bit on the extracted parasitics of the last ECO
# round, at the fast corner, with the SDC's 5% early derate (so its bounds
# are stricter than the hand-off measure's, which has none), and puts one
# more delay cell after the register of each bit under 0.55 ns (the clock
# tree stage's target), on the register's side of the delay chain, so that
# the nets at the pads, which the global router cannot reach (GRT-0703),
# stay as they are. Only the new cells move in legalisation; the nets on
# their pins are routed again. With no bit short, the input goes out
# unchanged. The bits are measured again on the new extraction, and the
# stage fails if one is still under 0.5 ns.

source [file join [file dirname [info script]] setup.tcl]

set stage_in [expr { [info exists ::env(BUS_IN)] ? $::env(BUS_IN) : "5_eco6" }]
set stage_out 5_bus
set target 0.55
set bound 0.5

read_stage $stage_in
read_constraints
set_propagated_clock [all_clocks]
set_signal_layers
set block [ord::get_db_block]

proc extract_corners { database tag } {
  set prefix $::build_dir/${::stage_out}_${tag}
  exec env EXTRACT_DB=$database EXTRACT_SPEF=$prefix openroad -no_init -threads [ord::thread_count] \
    -exit $::flow_dir/extract.tcl >& $::build_dir/logs/${::stage_out}_extract_${tag}.log
  read_spef -corner slow ${prefix}_slow.spef
  read_spef -corner fast ${prefix}_fast.spef
}

# Each bit's register output and the first cell input after it, from its
# shortest path to the port at the fast corner
proc output_bits { } {
  set bits {}
  foreach port [get_ports {out_valid out_data[*]}] {
    set path [[lindex [find_timing_paths -path_delay min -to $port -scenes fast] 0] path]
    set pins [$path pins]
    set names [lmap pin $pins { get_full_name $pin }]
    # The path's pins run from the port back to the clock source.
    set pad_index [lsearch -glob $names */c2p]
    set register_index [expr { [lsearch -glob $names */CLK] - 1 }]
    if { $pad_index < 0 || $register_index < 1 || $pad_index >= $register_index } {
      error "output bit [get_full_name $port]: no register-to-pad path"
    }
    lappend bits [list [get_full_name $port] [lindex $pins $register_index] \
      [lindex $pins [expr { $register_index - 1 }]] [lindex $pins $pad_index]]
  }
  return $bits
}

# Register output to pad input at the fast corner, the smaller of rise and
# fall, without derating
proc fixed_delay { from to } {
  return [expr { min([get_property $to arrival_min_rise] - [get_property $from arrival_min_rise],
    [get_property $to arrival_min_fall] - [get_property $from arrival_min_fall]) }]
}

proc short_bits { bits limit } {
  set short {}
  foreach bit $bits {
    lassign $bit port register_output first_load pad_input
    set delay [fixed_delay $register_output $pad_input]
    if { $delay < $limit } {
      lappend short [list $port $delay $first_load]
    }
  }
  return $short
}

proc report_bits { title bits } {
  set lines [list $title]
  foreach bit $bits {
    lassign $bit port register_output first_load pad_input
    lappend lines [format "  %-14s %.3f ns" $port [fixed_delay $register_output $pad_input]]
  }
  return [join $lines \n]
}

extract_corners $build_dir/$stage_in.odb before
set bits [output_bits]
set report [open $report_dir/${stage_out}.rpt w]
puts $report [report_bits "Output bus fixed delay at fast, extracted, before ($stage_in)" $bits]
set short [short_bits $bits $target]
puts "output bits under $target ns at fast: [llength $short] [lmap bit $short { format {%s %.3f} {*}[lrange $bit 0 1] }]"

if { [llength $short] == 0 } {
  puts $report "No bit under $target ns: the input goes out unchanged."
  close $report
  write_stage $stage_out
  foreach corner {slow fast} {
    file copy -force $build_dir/${stage_out}_before_${corner}.spef $build_dir/${stage_out}_after_${corner}.spef
  }
  exit
}

# Fill cells out, for room (decap stays)
set fill_count 0
foreach inst [$block getInsts] {
  if { [string match FILL_* [$inst getName]] } {
    odb::dbInst_destroy $inst
    incr fill_count
  }
}
puts "fill cells taken out: $fill_count"

# The delay chains' nets are held through repair (hold_nets); they are free
# for this edit.
hold_nets 0 0
set held_cells {}
foreach inst [$block getInsts] {
  if { [string match output_delay_* [$inst getName]] && [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
    lappend held_cells $inst
  }
}
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set added {}
foreach bit $short {
  lassign $bit port delay first_load
  set name output_delay_bus_[llength $added]
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $first_load -buffer_name $name
  # The new cell drives the first load now (insert_buffer may number its
  # name).
  set inst NULL
  set net [[sta::sta_to_db_pin $first_load] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set inst [$iterm getInst]
    }
  }
  if { $inst == "NULL" || ![string match ${name}* [$inst getName]] } {
    error "$port: no delay cell $name after insert_buffer"
  }
  lappend added $inst
}
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
set touched {}
foreach inst $added {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getName] ni $touched } {
      lappend touched [$net getName]
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
puts "delay cells added: [llength $added], nets to route again: $touched"
foreach inst $held_cells {
  $inst setDoNotTouch 1
}
hold_nets 1 0

# Routing as in the ECO passes
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.0
set_routing_layers -signal [flow_setting MIN_ROUTING_LAYER]-TopMetal1
set_global_routing_layer_adjustment TopMetal1 1.0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    set region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
    set_global_routing_region_adjustment $region -layer Metal5 -adjustment 0.35
  }
}
global_route -congestion_iterations 20 -allow_congestion -congestion_report_file $report_dir/${stage_out}_congestion.rpt
set_signal_layers
detailed_route -output_drc $report_dir/${stage_out}_drc.rpt -verbose 1
set markers [regexp -all -line {^violation type:} [read [set file [open $report_dir/${stage_out}_drc.rpt]]]]
close $file
hold_nets 0 0
set antenna_nets [check_antennas]
puts "after routing: $antenna_nets antenna nets, $markers router markers"
if { $antenna_nets > 0 } {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30 -allow_congestion
  global_connect
  detailed_route -output_drc $report_dir/${stage_out}_drc.rpt -verbose 1
  set markers [regexp -all -line {^violation type:} [read [set file [open $report_dir/${stage_out}_drc.rpt]]]]
  close $file
  set antenna_nets [check_antennas]
  puts "after the antenna round: $antenna_nets antenna nets, $markers router markers"
}
hold_nets 1 0
check_antennas -report_file $report_dir/${stage_out}_antennas.rpt
if { $markers > 0 } {
  error "$markers router markers after the output bus edit"
}

filler_placement -prefix FILL_ {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
write_stage $stage_out

# Measured again on the new extraction, then the design's slack
extract_corners $build_dir/$stage_out.odb after
puts $report [report_bits "Output bus fixed delay at fast, extracted, after ($stage_out)" $bits]
set short [short_bits $bits $bound]
# The rest of the design, with the bus left out as in the ECO passes (its
# out_clk latency is not timed right with both corners loaded)
set_false_path -to [get_ports {out_valid out_data[*]}]
set slack_lines {}
foreach corner {slow fast} {
  lappend slack_lines [format "  %s: setup WNS %.3f, hold WNS %.3f" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}
puts $report "Slack after the edit, extracted (output bus left out as in the flow)\n[join $slack_lines \n]"
puts [join $slack_lines \n]
if { [sta::worst_slack -corner slow -max] < 0 || [sta::worst_slack -corner fast -min] < 0 } {
  error "negative slack after the output bus edit: [join $slack_lines {; }]"
}
close $report
puts [exec cat $report_dir/${stage_out}.rpt]
if { [llength $short] > 0 } {
  error "output bits under $bound ns at fast after the edit: [lmap bit $short { format {%s %.3f} {*}[lrange $bit 0 1] }]"
}
