# ECO 1 of gregale: release 1.1 from release 1.0's final database, in metal
#
# Two registers change their next state, and each change is an OR into the
# register's D input, built from a NOR2 and an inverter of one spare group:
#
#   overflow_gray[15]  D | Q. The top Gray bit is the binary count's top
#                      bit, which falls only when 0xFFFF wraps to zero, and
#                      0xFFFF is Gray 0x8000, so holding the bit at one stops
#                      the count there.
#   dr_shift[28]       D | capture. IDCODE bit 28 becomes one (version 0x3),
#                      so Capture-DR with IDCODE selected must load a one, as
#                      it already does for bit 29. capture is that bit's
#                      Capture-DR term, found in bit 29's input cone.
#
# No cell is added, moved, resized or removed. The script stops where no
# spare group within reach has the gates, or where a net it looks for is
# not found exactly once.
#
# Environment: ECO_BASE (release 1.0's 6_final.odb), FLOW_BUILD (the ECO's
# folder), ECO_SOURCES (the patched copy, for the new IDCODE),
# ECO_REFERENCE (the resynthesised patched netlist), and ECO_SPARE_REACH
# (um, default 400) for the farthest spare group that may serve.

source [file join [file dirname [info script]] .. .. flow setup.tcl]

set base_database $::env(ECO_BASE)
set reference_netlist $::env(ECO_REFERENCE)
set spare_reach [expr { [info exists ::env(ECO_SPARE_REACH)] ? $::env(ECO_SPARE_REACH) : 400.0 }]
puts "ECO 1 from $base_database into $build_dir"

read_db $base_database
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Lookups

proc plain_name { name } {
  return [string map {\\ {}} $name]
}

# The single register whose RTL name is NAME, such as u_core.u_rx.overflow_gray[15]
proc find_register { name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [plain_name [$inst getName]]
    if { $plain eq $name || [string first "$name\$" $plain] == 0 } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "register $name: [llength $found] instances in the database, expected one"
  }
  return [lindex $found 0]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc is_register { inst } {
  return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

# Nets within DEPTH gates ahead of NET, NET included
proc input_cone { net depth } {
  set nets [list $net]
  set driver [driver_of $net]
  if { $depth == 0 || $driver eq "" || [is_register [$driver getInst]] } {
    return $nets
  }
  foreach iterm [[$driver getInst] getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend nets {*}[input_cone [$iterm getNet] [expr { $depth - 1 }]]
    }
  }
  return [lsort -unique $nets]
}

# Registers whose outputs reach NET through gates alone
proc source_registers { net {seen {}} } {
  set driver [driver_of $net]
  if { $driver eq "" } {
    return {}
  }
  set inst [$driver getInst]
  if { [is_register $inst] } {
    return [list [plain_name [$inst getName]]]
  }
  set registers {}
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if { [$iterm isInputSignal] && $input != "NULL" && [$input getName] ni $seen } {
      lappend seen [$input getName]
      lappend registers {*}[source_registers $input $seen]
    }
  }
  return [lsort -unique $registers]
}

proc location { iterm } {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# The reference netlist must hold each register that the ECO rewires.
set file [open $reference_netlist]
set reference_text [read $file]
close $file
proc check_reference { name } {
  if { [string first "\\$name" $::reference_text] < 0 } {
    error "register $name is not in the reference netlist $::reference_netlist"
  }
}

# Overflow count
set overflow_bits {}
foreach inst [$block getInsts] {
  if { [regexp {^u_core\.u_rx\.overflow_gray\[([0-9]+)\]} [plain_name [$inst getName]] -> bit] } {
    lappend overflow_bits $bit
  }
}
set top_bit [tcl::mathfunc::max {*}$overflow_bits]
set overflow_name "u_core.u_rx.overflow_gray\[$top_bit\]"
check_reference $overflow_name
set overflow_register [find_register $overflow_name]
set overflow_d [[$overflow_register findITerm D] getNet]
set overflow_q [[$overflow_register findITerm Q] getNet]
puts "overflow count: $overflow_name D [$overflow_d getName] Q [$overflow_q getName]"

# IDCODE
# The bits that change come from the two releases' packages.
proc idcode_of { package } {
  set file [open $package]
  set text [read $file]
  close $file
  if { ![regexp {JTAG_IDCODE\s*=\s*32'h([0-9A-Fa-f_]+)} $text -> digits] } {
    error "no JTAG_IDCODE in $package"
  }
  return [expr 0x[string map {_ {}} $digits]]
}
set idcode_old [idcode_of $project_root/rtl/gregale_pkg.sv]
set idcode_new [idcode_of $::env(ECO_SOURCES)/rtl/gregale_pkg.sv]
puts [format "IDCODE: 0x%08X in release 1.0, 0x%08X in release 1.1" $idcode_old $idcode_new]
set changed_bits {}
for { set bit 0 } { $bit < 32 } { incr bit } {
  set old [expr { ($idcode_old >> $bit) & 1 }]
  set new [expr { ($idcode_new >> $bit) & 1 }]
  if { $old != $new } {
    if { $new == 0 } {
      error "IDCODE bit $bit goes from 1 to 0, which this ECO does not build"
    }
    lappend changed_bits $bit
  }
}
if { $changed_bits ne {28} } {
  error "IDCODE bits changed: $changed_bits; this ECO builds bit 28 alone"
}

# Capture term of bit 29, which is one in both releases: the net in its
# input cone, and not in bit 28's, that the TAP's state and instruction
# registers alone drive, and the instruction among them.
set idcode_name "u_core.u_tap.dr_shift\[28\]"
check_reference $idcode_name
set idcode_register [find_register $idcode_name]
set neighbour_register [find_register "u_core.u_tap.dr_shift\[29\]"]
set idcode_d [[$idcode_register findITerm D] getNet]
set neighbour_cone [input_cone [[$neighbour_register findITerm D] getNet] 2]
set own_cone [lmap net [input_cone $idcode_d 2] { $net getName }]
set candidates {}
foreach net $neighbour_cone {
  if { [$net getName] in $own_cone } {
    continue
  }
  set registers [source_registers $net]
  set tap_only [expr { [llength $registers] > 0 }]
  set instruction 0
  foreach register $registers {
    if { [string match u_core.u_tap.instruction* $register] } {
      set instruction 1
    } elseif { ![string match u_core.u_tap.state* $register] } {
      set tap_only 0
    }
  }
  if { $tap_only && $instruction } {
    lappend candidates $net
  }
}
if { [llength $candidates] != 1 } {
  error "IDCODE capture term: [llength $candidates] candidate nets ([lmap net $candidates { $net getName }]), expected one"
}
set capture_net [lindex $candidates 0]
puts "IDCODE: $idcode_name D [$idcode_d getName], capture term [$capture_net getName]\
  (driven by [[[driver_of $capture_net] getInst] getName], from [source_registers $capture_net])"

# Spare groups
# A group is the gates named spare_N_cell_* beside the tie cell spare_N_tie.
# A gate is free while every input sits on the group's tie net and its
# output drives nothing.
proc spare_is_free { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isInputSignal] && ($net == "NULL" || ![string match spare_*_low [$net getName]]) } {
      return 0
    }
    if { [$iterm isOutputSignal] && $net != "NULL" && [llength [$net getITerms]] > 1 } {
      return 0
    }
  }
  return 1
}

set spare_gates [dict create]
set spare_ties [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^spare_([0-9]+)_cell_[0-9]+$} [$inst getName] -> group] } {
    dict lappend spare_gates $group $inst
  } elseif { [regexp {^spare_([0-9]+)_tie$} [$inst getName] -> group] } {
    dict set spare_ties $group $inst
  }
}
puts "spare groups: [dict size $spare_ties]"

proc free_spare { group master_name } {
  foreach inst [dict get $::spare_gates $group] {
    if { [[$inst getMaster] getName] eq $master_name && [spare_is_free $inst] } {
      return $inst
    }
  }
  return ""
}

# The group nearest the pins of an edit that has a free NOR2 and inverter
proc pick_group { pins } {
  set best ""
  set best_distance 0
  set within 0
  set missing {}
  dict for {group inst} $::spare_ties {
    lassign [$inst getLocation] x y
    set distance 0.0
    foreach pin $pins {
      lassign [location $pin] pin_x pin_y
      set distance [expr { max($distance, (abs($x - $pin_x) + abs($y - $pin_y)) / double($::dbu)) }]
    }
    if { $distance > $::spare_reach } {
      continue
    }
    incr within
    set lacking [lmap master {sg13g2_nor2_1 sg13g2_inv_1} { expr { [free_spare $group $master] eq "" ? $master : [continue] } }]
    if { $lacking ne {} } {
      lappend missing "group $group lacks a free [join $lacking { and }]"
      continue
    }
    if { $best eq "" || $distance < $best_distance } {
      set best $group
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    error "no spare group within $::spare_reach um of [lmap pin $pins { plain_name [[$pin getInst] getName] }] has a free\
      sg13g2_nor2_1 and sg13g2_inv_1: $within groups within reach[expr { $missing eq {} ? {} : ", [join $missing {, }]" }]"
  }
  return [list $best $best_distance]
}

# Rewiring
# The spare gates and their tie nets are dont_touch from placement; the two
# gates used lose it, since they are logic now.
set touched_nets {}
proc move_pin { iterm net } {
  set old [$iterm getNet]
  if { $old != "NULL" } {
    lappend ::touched_nets $old
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect $net
  lappend ::touched_nets $net
}

proc or_into_register { label register input } {
  set d_pin [$register findITerm D]
  set d_net [$d_pin getNet]
  lassign [pick_group [list $d_pin [driver_of $d_net] [driver_of $input]]] group distance
  set nor [free_spare $group sg13g2_nor2_1]
  set inverter [free_spare $group sg13g2_inv_1]
  $nor setDoNotTouch 0
  $inverter setDoNotTouch 0
  set nor_net [odb::dbNet_create [ord::get_db_block] eco1_${label}_n]
  set or_net [odb::dbNet_create [ord::get_db_block] eco1_${label}]

  move_pin [$nor findITerm A] $d_net
  move_pin [$nor findITerm B] $input
  move_pin [$nor findITerm Y] $nor_net
  move_pin [$inverter findITerm A] $nor_net
  move_pin [$inverter findITerm Y] $or_net
  move_pin $d_pin $or_net

  foreach inst [list $nor $inverter] {
    lassign [$inst getLocation] x y
    puts [format "spare used: %s (%s, group %d) at (%.2f, %.2f) um, for %s" [$inst getName] [[$inst getMaster] getName] \
      $group [expr { $x / double($::dbu) }] [expr { $y / double($::dbu) }] [plain_name [$register getName]]]
  }
  puts [format "  group %d lies %.1f um at most from the edit's pins; new nets %s and %s" $group $distance \
    [$nor_net getName] [$or_net getName]]
}

# Routing set-up, as at the routing stage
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

# Edits
set cells_before [llength [$block getInsts]]
set places_before [lmap inst [$block getInsts] { list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] }]

global_route -start_incremental
or_into_register overflow_stop $overflow_register $overflow_q
or_into_register idcode_version $idcode_register $capture_net

set touched {}
foreach net $touched_nets {
  if { [$net getName] ni $touched } {
    lappend touched [$net getName]
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "nets rerouted: [llength $touched] ([join $touched {, }])"
global_route -end_incremental -congestion_report_file $report_dir/eco1_congestion.rpt

set places_after [lmap inst [$block getInsts] { list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] }]
if { [llength [$block getInsts]] != $cells_before || $places_after ne $places_before } {
  error "the edits changed the cells or their places"
}

# Detailed routing
set_signal_layers
set start [clock seconds]
detailed_route -output_drc $report_dir/eco1_drc.rpt -verbose 1
puts "detailed route [expr { [clock seconds] - $start }] s"

# Antennas
# Jumpers only: a diode would be a cell added.
set antenna_nets [check_antennas]
if { $antenna_nets > 0 } {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -jumper_only
  detailed_route -output_drc $report_dir/eco1_drc.rpt -verbose 1
  set antenna_nets [check_antennas]
}
check_antennas -report_file $report_dir/eco1_antennas.rpt

set file [open $report_dir/eco1_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $file]]
close $file
puts "after routing: $antenna_nets antenna nets, $markers router markers"
if { $antenna_nets > 0 || $markers > 0 } {
  error "the ECO's routing is not clean: $antenna_nets antenna nets, $markers router markers"
}

set places_after [lmap inst [$block getInsts] { list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] }]
if { [llength [$block getInsts]] != $cells_before || $places_after ne $places_before } {
  error "routing changed the cells or their places"
}
check_placement

# Final views, as for release 1.0
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* bondpad_70x70 sg13g2_Corner sg13g2_Filler*} \
  $build_dir/6_final.v
puts "ECO 1 written: $build_dir/6_final.odb, cells [llength [$block getInsts]] as before"
