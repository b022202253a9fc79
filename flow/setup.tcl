# Session set-up shared by the flow stages

set flow_dir [file dirname [file normalize [info script]]]
set project_root [file dirname $flow_dir]
if { [info exists ::env(FLOW_BUILD)] } {
  set build_dir $::env(FLOW_BUILD)
} else {
  set build_dir $project_root/build/flow
}
set report_dir $build_dir/reports
file mkdir $report_dir

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram RM_IHPSG13_2P_512x32_c2_bm_bist

# Settings from config.mk, where the environment does not override them.
# Only plain values are read, so the stages share one source of settings
# with synthesis.
proc flow_setting { name } {
  if { [info exists ::env($name)] } {
    return $::env($name)
  }
  set file [open $::flow_dir/config.mk]
  set text [read $file]
  close $file
  if { ![regexp -line "^export\\s+$name\\s*\\??=\\s*(\[^\$\]*?)\\s*$" $text -> value] } {
    error "flow setting $name is not in config.mk"
  }
  return $value
}

# Libraries
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/sg13g2_io.lef
read_lef $platform_dir/lef/bondpad_70x70.lef
read_lef $sram_dir/lef/$sram.lef

define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner slow $sram_dir/lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
read_liberty -corner fast $sram_dir/lib/${sram}_fast_1p32V_m55C.lib

proc read_stage { name } {
  read_db $::build_dir/$name.odb
}

proc write_stage { name } {
  write_db $::build_dir/$name.odb
}

# Timing set-up after the design is loaded
proc read_constraints { } {
  read_sdc $::project_root/constraints/func.sdc
  source $::platform_dir/setRC.tcl

  # Layer and via RC for global-route estimates
  # The platform's values left the estimate 1.1 ns optimistic on the worst
  # paths of run rebuild-8 (Metal5 at 0.086 fF/um and vias at 2 ohm, where
  # extraction gives 0.21 fF/um at the slow corner and 20 ohm), so repair
  # at global routing missed them. The values below (kohm and pF per um,
  # nominal) are a least-squares fit, made with numpy, of the wire R and C
  # that OpenRCX extracted with the kit's rules, as flow/extract.tcl runs
  # it, from run rebuild-8's routed design against the routed length per
  # layer of its 41,101 signal nets. Metal5 takes its value away from the
  # macros, where the long nets of the central band run. Each corner
  # scales capacitance as extraction does. Placement estimates keep the
  # platform's wire RC but take the via resistance too.
  foreach {layer resistance capacitance} {
    Metal2 4.34e-4 1.36e-4
    Metal3 4.41e-4 1.82e-4
    Metal4 4.37e-4 1.60e-4
    Metal5 4.39e-4 1.91e-4
  } {
    set_layer_rc -layer $layer -corner slow -resistance $resistance -capacitance [expr { $capacitance * 1.12 }]
    set_layer_rc -layer $layer -corner fast -resistance $resistance -capacitance [expr { $capacitance * 0.88 }]
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $via -corner slow -resistance 2.0e-2
    set_layer_rc -via $via -corner fast -resistance 2.0e-2
  }

  # Slew bound for repair
  # Liberty allows up to 2.5 ns of slew at the slow corner, so repair left
  # weak buffers on long nets: in run signoff-1 the worst setup path lost
  # 3.1 ns in two buf_1 cells at 1.4 and 2.0 ns of slew. Repair holds every
  # net to 0.75 ns here. The bound is the flow's: sign-off keeps Liberty's.
  set ::repair_max_transition 0.75
  set_max_transition $::repair_max_transition [current_design]

  # Cells that repair must not use, as in synthesis: the pads, which would
  # otherwise serve as buffers, and the platform's own list.
  set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
}

# Nets held through repair
# The output bus's delay chains keep their cells through repair, since the
# bus's delays are set by hand in the clock tree stage, and repair_design
# stops (RSZ-3006) on a net whose load is a dont_touch delay cell. The ECO
# holds the nets at the pads as well. Antenna repair needs them free again
# (ODB-0373).
proc hold_nets { hold with_pads } {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set pad [string match sg13g2_IOPad* [[$inst getMaster] getName]]
    if { !($pad && $with_pads) && ![string match output_delay_* [$inst getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
        $net setDoNotTouch $hold
        incr count
      }
    }
  }
  return $count
}

proc set_signal_layers { } {
  set_routing_layers -signal [flow_setting MIN_ROUTING_LAYER]-[flow_setting MAX_ROUTING_LAYER]
}

# Nearest point on a row (database units), so that a point that falls on a
# macro, its halo or the keep-out moves to the edge of the open area beside
# it. A row's last 20 um are left for the cell's width.
proc nearest_row_point { x y } {
  set best {}
  set best_distance 0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_x [expr { min(max($x, [$box xMin]), [$box xMax] - 20000) }]
    set row_y [$box yMin]
    set distance [expr { hypot($x - $row_x, $y - $row_y) }]
    if { $best == {} || $distance < $best_distance } {
      set best [list $row_x $row_y]
      set best_distance $distance
    }
  }
  return $best
}

# Antenna diodes at the macros
# check_antennas judges an SRAM pin by the gate and metal areas that the
# macro's LEF gives, not by the metal and gates inside the macro, which
# take up to 41% of the limit on their own. Measured on the GDS with
# them, routes into an SRAM input broke the technology LEF's ratio of 200
# on Metal4 where check_antennas passed them. So each input of a macro
# gets an sg13g2_antennanp on the row nearest its pin, and each gate that
# a macro output drives gets one beside it, before the routes that reach
# them are drawn. The diode is joined by the lowest metal that the router
# uses there, ahead of the layers that cross to the driver.
#
# A pin or gate counts as served when an antenna cell on its net lies
# within `reach` um of it: the halo is 10 um, and legalisation on the
# clock tree stage's database moved some of the 3,008 diodes up to 48 um
# from their pins in the channels beside the macros. Diodes placed in this call do not serve other
# pins of their net, so each pin gets its own; later calls, after repair
# has split nets or added gates, add diodes only where a pin or gate has
# none. The caller legalises and routes. Returns the number of diodes
# added.
proc macro_diodes { prefix { reach 60.0 } } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set reach_dbu [expr { $reach * [$block getDbUnitsPerMicron] }]

  # Pins and gates to serve: net, point
  set targets {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
        continue
      }
      if { [$iterm isInputSignal] } {
        lassign [$iterm getAvgXY] found x y
        lappend targets [list $net $x $y]
      } elseif { [$iterm isOutputSignal] } {
        foreach sink [$net getITerms] {
          set sink_master [[$sink getInst] getMaster]
          if { [$sink isInputSignal] && ![$sink_master isBlock] && [$sink_master getType] ne "CORE_ANTENNACELL" } {
            lassign [$sink getAvgXY] found x y
            lappend targets [list $net $x $y]
          }
        }
      }
    }
  }

  # Antenna cells already on each net
  set diodes [dict create]
  foreach target $targets {
    set net [lindex $target 0]
    set name [$net getName]
    if { [dict exists $diodes $name] } {
      continue
    }
    set points {}
    foreach iterm [$net getITerms] {
      if { [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL" } {
        lassign [$iterm getAvgXY] found x y
        lappend points [list $x $y]
      }
    }
    dict set diodes $name $points
  }

  set added 0
  foreach target $targets {
    lassign $target net x y
    set served 0
    foreach point [dict get $diodes [$net getName]] {
      if { hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $reach_dbu } {
        set served 1
        break
      }
    }
    if { $served } {
      continue
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    set diode [odb::dbInst_create $block $master ${prefix}_$added]
    $diode setLocation {*}[nearest_row_point $x $y]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    $net setDoNotTouch $held
    incr added
  }
  return $added
}

# Fanout split
# Sign-off holds every driver to the kit's fanout of 8. Repair's fanout
# bound passes over the nets into the macros' mask pins (B_BM): in run
# signoff-3 eleven buffers still drove 9 or 10 such pins after a repair
# with set_max_fanout 8. Each net over the bound keeps its nearest sinks,
# and its farthest go to new buffers of the driver's own size (buf_4 for
# a gate), placed at their centre, so that the net and each new one drive
# at most `limit` pins. Held nets, nets with a port, power and clocks are
# left as they are (the spare cells' tie nets are held). The caller
# legalises. Returns the number of buffers added.
proc split_fanout { limit prefix } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set added 0
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL" } {
        lappend sinks $iterm
      }
    }
    set count [llength $sinks]
    if { $driver eq "" || $count <= $limit || ![fanout_splittable $driver $sinks] } {
      continue
    }
    # Buffers needed: the net keeps limit - groups sinks and each group
    # takes at most limit.
    set groups 1
    while { $count - ($limit - $groups) > $groups * $limit } {
      incr groups
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set by_distance {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      lappend by_distance [list [expr { hypot($x - $driver_x, $y - $driver_y) }] $x $y $iterm]
    }
    set by_distance [lsort -real -index 0 $by_distance]
    set moved [lrange $by_distance [expr { $limit - $groups }] end]
    set driver_master [[$driver getInst] getMaster]
    set master_name [expr { [string match sg13g2_buf_* [$driver_master getName]] ? [$driver_master getName] : "sg13g2_buf_4" }]
    set master [$db findMaster $master_name]
    set per_group [expr { int(ceil(double([llength $moved]) / $groups)) }]
    for { set group 0 } { $group < $groups } { incr group } {
      set members [lrange $moved [expr { $group * $per_group }] [expr { ($group + 1) * $per_group - 1 }]]
      if { $members eq {} } {
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach member $members {
        set sum_x [expr { $sum_x + [lindex $member 1] }]
        set sum_y [expr { $sum_y + [lindex $member 2] }]
      }
      set x [expr { int($sum_x / [llength $members]) }]
      set y [expr { int($sum_y / [llength $members]) }]
      set name ${prefix}_$added
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation {*}[nearest_row_point $x $y]
      $buffer setPlacementStatus PLACED
      set new_net [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $new_net
      foreach member $members {
        set iterm [lindex $member 3]
        $iterm disconnect
        $iterm connect $new_net
      }
      incr added
    }
  }
  return $added
}

# A net that the split may take: driven by a standard cell, not a pad,
# and into no clock pin, since before the clock tree the clock nets are
# not yet typed CLOCK and the tree builds their fanout itself.
proc fanout_splittable { driver sinks } {
  if { ![string match sg13g2_* [[[$driver getInst] getMaster] getName]] ||
       [string match sg13g2_IOPad* [[[$driver getInst] getMaster] getName]] } {
    return 0
  }
  foreach iterm $sinks {
    if { [[$iterm getMTerm] getSigType] == "CLOCK" || [[$iterm getMTerm] getName] in {CLK A_CLK B_CLK} } {
      return 0
    }
  }
  return 1
}

# Nets that the split would take, over a fanout bound. Antenna diodes are
# no load here, as sign-off's fanout check sets them aside.
proc fanout_over { limit } {
  set over 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL" } {
        lappend sinks $iterm
      }
    }
    if { $driver ne "" && [llength $sinks] > $limit && [fanout_splittable $driver $sinks] } {
      incr over
    }
  }
  return $over
}
