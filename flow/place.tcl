# Placement of gregale: global placement, spare cells, repair, legalisation

source [file join [file dirname [info script]] setup.tcl]

read_stage 2_pdn
read_constraints
set_signal_layers

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um { value } {
  return [expr { $value / double($::dbu) }]
}

# Capture flops at the macro pins
# A_DOUT and B_DOUT leave only about 1.2 ns for wire and skew, so every flop
# whose D input is a macro output goes beside its pin in the channel. Left
# to the placer, these flops followed their fan-out, and the pin wires
# crossed the macros on Metal5 (most of the horizontal overflow at global
# route). They are fixed through global placement and legalised after it.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set capture_flops {}
array set taken {}
foreach macro [$block getInsts] {
  if { [[$macro getMaster] getType] != "BLOCK" } {
    continue
  }
  set macro_box [$macro getBBox]
  foreach pin [$macro getITerms] {
    if { [[$pin getMTerm] getIoType] != "OUTPUT" || [$pin getNet] == "NULL" } {
      continue
    }
    set pin_box [$pin getBBox]
    set pins_east [expr { [$pin_box xCenter] > ([$macro_box xMin] + [$macro_box xMax]) / 2 }]
    foreach load [[$pin getNet] getITerms] {
      set flop [$load getInst]
      if { [[$load getMTerm] getName] != "D" || ![string match *df* [[$flop getMaster] getName]] } {
        continue
      }
      set width [[$flop getMaster] getWidth]
      set row_y [$macro_box yMin]
      set best {}
      foreach row [$block getRows] {
        set row_box [$row getBBox]
        if { $pins_east ? [$row_box xMin] < [$macro_box xMax] : [$row_box xMax] > [$macro_box xMin] } {
          continue
        }
        if { $pins_east ? [$row_box xMin] > [$macro_box xMax] + 50000 : [$row_box xMax] < [$macro_box xMin] - 50000 } {
          continue
        }
        set distance [expr { abs([$row_box yMin] - [$pin_box yCenter]) }]
        if { $best == {} || $distance < [lindex $best 0] } {
          set best [list $distance $row_box]
        }
      }
      set row_box [lindex $best 1]
      set y [$row_box yMin]
      set x [expr { $pins_east ? [$row_box xMin] : [$row_box xMax] - $width }]
      while { [info exists taken($x,$y)] } {
        set x [expr { $pins_east ? $x + $width + $site_width : $x - $width - $site_width }]
      }
      set taken($x,$y) 1
      $flop setLocation $x $y
      $flop setPlacementStatus FIRM
      lappend capture_flops $flop
    }
  }
}
puts "capture flops at macro pins [llength $capture_flops]"

# Global placement
set start [clock seconds]
global_placement -timing_driven -routability_driven -skip_io \
  -density [flow_setting PLACE_DENSITY] -pad_left 1 -pad_right 1
puts "global placement [expr { [clock seconds] - $start }] s"
foreach flop $capture_flops {
  $flop setPlacementStatus PLACED
}

# Tie cells at their pins
# Each constant input has a tie cell of its own (repair_tie_fanout in the
# floorplan), but global placement spreads them with the logic: a macro's
# tied mask and BIST inputs were served from up to 470 um away, across the
# macros, and those nets made 40% of the global-route overflow over the
# macros in the rebuilt run. Each tie cell goes to the row point nearest
# its first load, and legalisation puts it beside the pin.
set ties_moved 0
foreach inst [$block getInsts] {
  if { ![string match sg13g2_tie* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if { [$load getInst] != $inst } {
        lassign [$load getAvgXY] found x y
        if { $found } {
          $inst setLocation {*}[nearest_row_point $x $y]
          incr ties_moved
        }
        break
      }
    }
  }
}
puts "tie cells moved to their loads: $ties_moved"

# Spare cells
# Groups are added once the logic has its place, at fixed points, and then
# legalised with everything else, so they take free sites next to their
# points without pushing the logic aside. Every input is tied low. The
# gates are dont_touch, while the flop is left free because a dont_touch
# flop stops the clock tree builder.
set spare_pitch 250.0
set spare_masters {sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1
  sg13g2_inv_1 sg13g2_inv_1 sg13g2_mux2_1 sg13g2_dfrbpq_1}
set core [$block getCoreArea]

set macro_insts {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend macro_insts $inst
  }
}


set spare_points {}

# Grid over the open standard-cell area
for { set x [expr { [$core xMin] + round($spare_pitch / 2 * $dbu) }] } { $x < [$core xMax] } \
  { incr x [expr { round($spare_pitch * $dbu) }] } {
  for { set y [expr { [$core yMin] + round($spare_pitch / 2 * $dbu) }] } { $y < [$core yMax] } \
    { incr y [expr { round($spare_pitch * $dbu) }] } {
    lappend spare_points [nearest_row_point $x $y]
  }
}

# Two more in every macro channel, a quarter and three quarters along it.
# A channel lies east of a macro with its pins east (R90), or, for the strip
# beside the keep-out, west of the westmost macro of the south row.
set channels {}
foreach inst $macro_insts {
  set box [$inst getBBox]
  if { [$inst getOrient] == "R90" } {
    set channel_x0 [$box xMax]
    set channel_x1 [$core xMax]
    foreach other $macro_insts {
      set other_box [$other getBBox]
      if { [$other_box yMin] == [$box yMin] && [$other_box xMin] > [$box xMax] } {
        set channel_x1 [expr { min($channel_x1, [$other_box xMin]) }]
      }
    }
    lappend channels [list $channel_x0 $channel_x1 [$box yMin] [$box yMax]]
  }
}
set south_row {}
foreach inst $macro_insts {
  if { [[$inst getBBox] yMin] == [$core yMin] } {
    lappend south_row [[$inst getBBox] xMin]
  }
}
set strip_x1 [tcl::mathfunc::min {*}$south_row]
set strip_x0 $strip_x1
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] == [$core yMin] } {
    set strip_x0 [$box xMin]
  }
}
lappend channels [list $strip_x0 $strip_x1 [$core yMin] [expr { [$core yMin] + [[[lindex $macro_insts 0] getBBox] getDY] }]]

foreach channel $channels {
  lassign $channel x0 x1 y0 y1
  set x [expr { ($x0 + $x1) / 2 }]
  foreach fraction {0.25 0.75} {
    lappend spare_points [list $x [expr { round($y0 + $fraction * ($y1 - $y0)) }]]
  }
}

# The spare flop sits on clk_core, so that it is a timed register of the
# core tree and a rewired spare needs no new clock route.
set spare_clock_net [[[$block findInst u_pad_s_clk_core] findITerm p2c] getNet]

set group 0
foreach point $spare_points {
  lassign $point x y
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] spare_${group}_tie]
  set tie_net [odb::dbNet_create $block spare_${group}_low]
  [$tie findITerm L_LO] connect $tie_net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set index 0
  foreach master_name $spare_masters {
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master spare_${group}_cell_$index]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] == "CLOCK" || [$mterm getName] == "CLK" } {
        $iterm connect $spare_clock_net
      } elseif { [$mterm getSigType] == "SIGNAL" && [$mterm getIoType] == "INPUT" } {
        $iterm connect $tie_net
      }
    }
    $inst setLocation [expr { $x + ($index + 1) * round(6 * $dbu) }] $y
    $inst setPlacementStatus PLACED
    incr index
  }
  incr group
}
puts "spare groups $group"

# Supplies first, since global_connect skips dont_touch cells.
global_connect
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] && ![string match *df* [[$inst getMaster] getName]] } {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if { [string match spare_*_low [$net getName]] } {
    $net setDoNotTouch 1
  }
}

# Electrical repair
# The pads drive and receive the core pins directly, so the ports keep no
# buffers unless the settings ask for them.
if { ![flow_setting DONT_BUFFER_PORTS] } {
  buffer_ports
}
estimate_parasitics -placement
set start [clock seconds]
repair_design
puts "repair_design [expr { [clock seconds] - $start }] s"
report_worst_slack -max -digits 3
report_tns -max -digits 3

# Setup repair
# Synthesis for area leaves weak drivers on the wide decode and enable
# nets, and repair_design buffers them with the smallest buffer. One setup
# pass here brings the placed figures near to what the flow can reach
# after the clock tree, so placement ideas are judged on real paths.
set start [clock seconds]
repair_timing -setup -setup_margin 0.0 -max_utilization 70
puts "repair_timing [expr { [clock seconds] - $start }] s"

# Fanout over the kit's 8 that repair leaves (see split_fanout)
puts "fanout split: [split_fanout 8 place_fanout_split] buffers"

# Legalisation
set start [clock seconds]
detailed_placement
optimize_mirroring
check_placement
puts "detailed placement [expr { [clock seconds] - $start }] s"

write_stage 3_place

# Reports
estimate_parasitics -placement
set timing_report $report_dir/3_place_timing.rpt
report_worst_slack -max -digits 3 > $timing_report
report_tns -max -digits 3 >> $timing_report
report_checks -path_delay max -corner slow -group_path_count 20 -format end >> $timing_report
report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
  > $report_dir/3_place_paths.rpt
report_worst_slack -max -digits 3
report_tns -max -digits 3

set stdcell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  switch -glob -- [$master getType] {
    BLOCK { set macro_area [expr { $macro_area + $area }] }
    CORE* { set stdcell_area [expr { $stdcell_area + $area }] }
  }
}
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set area_report [open $report_dir/3_place_area.rpt w]
puts $area_report [format "core %.2f x %.2f um, %.0f um2" [um [$core dx]] [um [$core dy]] $core_area]
puts $area_report [format "standard cells %.0f um2, macros %.0f um2" $stdcell_area $macro_area]
puts $area_report [format "utilisation %.1f%%" [expr { 100 * ($stdcell_area + $macro_area) / $core_area }]]
close $area_report
puts [exec cat $report_dir/3_place_area.rpt]

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/3_place_grid_$net.rpt
}

# Picture
# Placement density over the macro and pad outlines, with the layers hidden.
set image_options {}
foreach layer {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2} {
  lappend image_options -display_option [list Layers/$layer false]
}
save_image -resolution 5 {*}$image_options -display_option {Misc/Instances/Names false} \
  -display_option {{Heat Maps/Placement Density} true} $report_dir/3_place.png
