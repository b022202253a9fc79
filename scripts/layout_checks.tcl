# Decap share, spare-cell reach, keep-out, signal layers and macro supply vias
#   LAYOUT_DB=FILE openroad -no_init -threads 2 -exit scripts/layout_checks.tcl
# The default database is 6_final.odb, else 3_place.odb, in $FLOW_BUILD
# (default build/flow).

set project_root [file dirname [file dirname [file normalize [info script]]]]
if { [info exists ::env(LAYOUT_DB)] } {
  set database $::env(LAYOUT_DB)
} else {
  if { [info exists ::env(FLOW_BUILD)] } {
    set flow_build $::env(FLOW_BUILD)
  } else {
    set flow_build $project_root/build/flow
  }
  if { [file exists $flow_build/6_final.odb] } {
    set database $flow_build/6_final.odb
  } else {
    set database $flow_build/3_place.odb
  }
}

set decap_share_min 5.0
set spare_reach_max 200.0
set keepout_size 300.0
set spare_pattern {^spare_([0-9]+)_}
set signal_top_layer Metal5
set keepout_top_layer TopMetal1

set passed 0
set failed 0
proc check { name ok detail } {
  if { $ok } {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

if { ![file exists $database] } {
  puts "FAIL layout: database $database does not exist"
  exit 1
}
read_db $database
puts "database $database"
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um { value } {
  return [expr { $value / double($::dbu) }]
}

# Cells by kind
set stdcell_area 0.0
set decap_area 0.0
set decaps 0
set cells {}
set spare_boxes [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if { ![string match CORE* $type] } {
    continue
  }
  set name [$master getName]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [string match *decap* $name] } {
    set decap_area [expr { $decap_area + $area }]
    incr decaps
  } elseif { $type eq "CORE_SPACER" || $type eq "CORE_WELLTAP" } {
    continue
  }
  set stdcell_area [expr { $stdcell_area + $area }]
  if { [string match *decap* $name] } {
    continue
  }
  set box [$inst getBBox]
  if { [regexp $spare_pattern [$inst getName] -> group] } {
    if { [dict exists $spare_boxes $group] } {
      lassign [dict get $spare_boxes $group] x0 y0 x1 y1
      dict set spare_boxes $group [list [expr { min($x0, [$box xMin]) }] [expr { min($y0, [$box yMin]) }] \
        [expr { max($x1, [$box xMax]) }] [expr { max($y1, [$box yMax]) }]]
    } else {
      dict set spare_boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  } else {
    lappend cells [list [$inst getName] [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
}

# Decap share
# Standard-cell area counts every cell in the rows except fillers, decaps
# included.
if { $stdcell_area > 0 } {
  set share [expr { 100.0 * $decap_area / $stdcell_area }]
  set logic_share [expr { $stdcell_area > $decap_area ? 100.0 * $decap_area / ($stdcell_area - $decap_area) : 0.0 }]
  check decap_share [expr { $share >= $decap_share_min }] \
    [format "%d decap cells, %.0f um2 of %.0f um2 standard-cell area, %.2f%% (%.2f%% of the other cells), limit %.1f%%" \
      $decaps $decap_area $stdcell_area $share $logic_share $decap_share_min]
} else {
  check decap_share 0 "no standard cells in the database"
}

# Spare-cell reach
# Distance from each cell's centre to the nearest point of a spare group's
# bounding box. Groups are binned at the reach, so only the 3 x 3 bins
# around a cell can hold a group within reach.
set reach [expr { $spare_reach_max * $dbu }]
set bins [dict create]
dict for { group box } $spare_boxes {
  lassign $box x0 y0 x1 y1
  for { set i [expr { int(floor($x0 / $reach)) }] } { $i <= int(floor($x1 / $reach)) } { incr i } {
    for { set j [expr { int(floor($y0 / $reach)) }] } { $j <= int(floor($y1 / $reach)) } { incr j } {
      dict lappend bins "$i,$j" $box
    }
  }
}
proc box_distance { x y box } {
  lassign $box x0 y0 x1 y1
  set dx [expr { max($x0 - $x, 0, $x - $x1) }]
  set dy [expr { max($y0 - $y, 0, $y - $y1) }]
  return [expr { hypot($dx, $dy) }]
}
set worst 0.0
set worst_cell ""
set beyond 0
foreach cell $cells {
  lassign $cell name x y
  set nearest inf
  set i [expr { int(floor($x / $reach)) }]
  set j [expr { int(floor($y / $reach)) }]
  foreach di {-1 0 1} {
    foreach dj {-1 0 1} {
      if { [dict exists $bins "[expr { $i + $di }],[expr { $j + $dj }]"] } {
        foreach box [dict get $bins "[expr { $i + $di }],[expr { $j + $dj }]"] {
          set nearest [expr { min($nearest, [box_distance $x $y $box]) }]
        }
      }
    }
  }
  if { $nearest > $reach } {
    incr beyond
    dict for { group box } $spare_boxes {
      set nearest [expr { min($nearest, [box_distance $x $y $box]) }]
    }
  }
  if { $nearest > $worst } {
    set worst $nearest
    set worst_cell "$name at ([format %.1f [um $x]], [format %.1f [um $y]])"
  }
}
if { [dict size $spare_boxes] == 0 } {
  check spare_reach 0 "no spare cells matching $spare_pattern"
} elseif { [llength $cells] == 0 } {
  check spare_reach 0 "no standard cells to measure"
} else {
  check spare_reach [expr { $beyond == 0 }] \
    [format "%d cells, %d spare groups, %d cells beyond %.0f um, the farthest %.1f um (%s)" \
      [llength $cells] [dict size $spare_boxes] $beyond $spare_reach_max [um $worst] $worst_cell]
}

# Routing shapes
# Each signal wire is decoded into segments (centre line widened by half
# the layer width), vias and patches: layer level, via flag, box.
set keepout_level [[$tech findLayer $keepout_top_layer] getRoutingLevel]
set signal_level [[$tech findLayer $signal_top_layer] getRoutingLevel]
set core [$block getCoreArea]
set keepout [list [$core xMin] [$core yMin] \
  [expr { [$core xMin] + round($keepout_size * $dbu) }] [expr { [$core yMin] + round($keepout_size * $dbu) }]]

proc overlaps { box other } {
  lassign $box x0 y0 x1 y1
  lassign $other u0 v0 u1 v1
  return [expr { $x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1 }]
}

proc via_levels { via } {
  return [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
}

# One decoder serves every wire, since deleting one from Tcl corrupts the heap.
set decoder [odb::dbWireDecoder]
proc wire_shapes { wire } {
  set decoder $::decoder
  set shapes {}
  $decoder begin $wire
  set layer NULL
  set last {}
  while { 1 } {
    set opcode [$decoder next]
    if { $opcode == $::odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $opcode == $::odb::dbWireDecoder_PATH || $opcode == $::odb::dbWireDecoder_JUNCTION
         || $opcode == $::odb::dbWireDecoder_SHORT || $opcode == $::odb::dbWireDecoder_VWIRE } {
      set layer [$decoder getLayer]
      set last {}
    } elseif { $opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT } {
      set point [lrange [$decoder getPoint] 0 1]
      if { $last ne {} } {
        set half [expr { [$layer getWidth] / 2 }]
        lassign $last x0 y0
        lassign $point x1 y1
        lappend shapes [list [$layer getRoutingLevel] [$layer getRoutingLevel] \
          [list [expr { min($x0, $x1) - $half }] [expr { min($y0, $y1) - $half }] \
            [expr { max($x0, $x1) + $half }] [expr { max($y0, $y1) + $half }]]]
      }
      set last $point
    } elseif { $opcode == $::odb::dbWireDecoder_VIA || $opcode == $::odb::dbWireDecoder_TECH_VIA } {
      set via [expr { $opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia] }]
      lassign [via_levels $via] bottom top
      if { $last ne {} } {
        lassign $last x y
        lappend shapes [list $bottom $top [list $x $y [expr { $x + 1 }] [expr { $y + 1 }]]]
      }
      set layer [$decoder getLayer]
    } elseif { $opcode == $::odb::dbWireDecoder_RECT } {
      # A patch rectangle: the Tcl binding of getRect gives no offsets, so
      # the patch counts as a square of the layer's width at its point,
      # which it lies within a micron of.
      if { $last ne {} } {
        set half [expr { [$layer getWidth] / 2 }]
        lassign $last x y
        lappend shapes [list [$layer getRoutingLevel] [$layer getRoutingLevel] \
          [list [expr { $x - $half }] [expr { $y - $half }] [expr { $x + $half }] [expr { $y + $half }]]]
      }
    }
  }
  return $shapes
}

set signal_nets 0
set signal_shapes 0
set high_shapes 0
set high_nets {}
set level_counts [dict create]
set keepout_shapes 0
set keepout_nets {}
foreach net [$block getNets] {
  set supply [expr { [$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND" }]
  set shapes {}
  if { !$supply && [$net getWire] ne "NULL" } {
    set shapes [wire_shapes [$net getWire]]
    incr signal_nets
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] } {
        set via [expr { [$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia] }]
        lassign [via_levels $via] bottom top
      } else {
        set bottom [[$sbox getTechLayer] getRoutingLevel]
        set top $bottom
      }
      lappend shapes [list $bottom $top [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
    }
  }
  foreach shape $shapes {
    lassign $shape bottom top box
    if { !$supply } {
      incr signal_shapes
      dict incr level_counts $top
      if { $top > $signal_level } {
        incr high_shapes
        lappend high_nets [$net getName]
      }
    }
    if { $bottom < $keepout_level && [overlaps $box $keepout] } {
      incr keepout_shapes
      lappend keepout_nets [$net getName]
    }
  }
}
foreach fill [$block getFills] {
  if { [[$fill getTechLayer] getRoutingLevel] < $keepout_level } {
    set rect [$fill getRect]
    if { [overlaps [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] $keepout] } {
      incr keepout_shapes
      lappend keepout_nets fill
    }
  }
}

# Keep-out
set keepout_insts {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepout] } {
    lappend keepout_insts [$inst getName]
  }
}
check keepout [expr { [llength $keepout_insts] == 0 && $keepout_shapes == 0 }] \
  [format "(%.1f, %.1f) to (%.1f, %.1f) um: %d instances%s, %d routing shapes below %s%s" \
    {*}[lmap value $keepout { um $value }] [llength $keepout_insts] \
    [expr { [llength $keepout_insts] ? " ([join [lrange $keepout_insts 0 4] {, }])" : "" }] \
    $keepout_shapes $keepout_top_layer \
    [expr { $keepout_shapes ? " ([join [lrange [lsort -unique $keepout_nets] 0 4] {, }])" : "" }]]

# Signal layers
set by_layer {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if { $level > 0 && [dict exists $level_counts $level] } {
    lappend by_layer "[$layer getName] [dict get $level_counts $level]"
  }
}
if { $signal_shapes == 0 } {
  check signal_layers 0 "no routed signal wire to judge"
} else {
  check signal_layers [expr { $high_shapes == 0 }] \
    [format "%d nets, %d shapes by top layer: %s; %d above %s%s" $signal_nets $signal_shapes \
      [join $by_layer {, }] $high_shapes $signal_top_layer \
      [expr { $high_shapes ? " ([join [lrange [lsort -unique $high_nets] 0 4] {, }])" : "" }]]
}

# Macro supply vias
# Every power shape of every macro pin needs a via landing on it from the
# net's grid.
set macro_shapes 0
set bare {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set inst_box [$inst getBBox]
  set inst_rect [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ne "POWER" } {
      continue
    }
    set net [$iterm getNet]
    set vias {}
    if { $net ne "NULL" } {
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if { [$sbox isVia] } {
            set via_box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            if { [overlaps $via_box $inst_rect] } {
              set via [expr { [$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia] }]
              lappend vias [list [[$via getBottomLayer] getName] $via_box]
            }
          }
        }
      }
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      set shape [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      incr macro_shapes
      set found 0
      foreach via $vias {
        lassign $via bottom via_box
        if { $bottom eq [$layer getName] && [overlaps $via_box $shape] } {
          set found 1
          break
        }
      }
      if { !$found } {
        lappend bare [format "%s/%s %s (%.1f, %.1f)" [$inst getName] [[$iterm getMTerm] getName] \
          [$layer getName] [um [lindex $shape 0]] [um [lindex $shape 1]]]
      }
    }
  }
}
if { $macro_shapes == 0 } {
  check macro_supply_vias 0 "no macro power shapes found"
} else {
  check macro_supply_vias [expr { [llength $bare] == 0 }] \
    [format "%d macro power shapes, %d without a via from the grid%s" $macro_shapes [llength $bare] \
      [expr { [llength $bare] ? ": [join [lrange $bare 0 3] {; }]" : "" }]]
}

puts "$passed passed, $failed failed"
if { $failed } {
  puts "FAIL layout: $failed of [expr { $passed + $failed }] checks on [file tail $database]"
  exit 1
}
puts "PASS layout: all checks on [file tail $database]"
