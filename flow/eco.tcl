# ECO on the routed gregale: timing on extracted parasitics, then the last
# antenna and router violations
#
# A pass reads ECO_IN and writes ECO_OUT (by default 5_route and 5_eco).
# The flow runs three passes and then up to three touch-up rounds, each
# on the one before, since each pass's rerouting lengthens some nets that
# it did not judge. The third pass and the rounds (ECO_LAST) also take the
# misses of the first whole sign-offs. A touch-up round (ECO_TOUCHUP)
# writes its input unchanged when timing, shift-mode hold, fanout, clock
# slew and the slew and capacitance limits are already met, and otherwise
# sizes up cells on the extracted parasitics and repairs hold, so that it
# reroutes few nets. The final stage reads the last round's.
#
# Repair judges the nets that it changes on placement estimates, which
# fall short of the routed nets here: on run rebuild-3b's third pass a
# round saw -0.128 ns go to +0.103 ns and then measured -0.067 ns after
# routing, so the rounds repeat rather than widen the margin.
#
# Timing: the routed design is extracted with the kit's rules, as sign-off
# extracts it, and setup and hold are repaired on those parasitics. The
# cells that repair adds, resizes or moves lose their nets' wires, and
# global and detailed routing route those nets again incrementally.
#
# Antenna diodes at the macros: after repair, each macro input and each
# gate that a macro output drives that has no diode near it on its net
# gets one (macro_diodes in setup.tcl), since repair splits such nets.
#
# Antennas: each round puts diodes on the nets that still break the
# antenna rule and lets the detailed router repair its own markers and the
# nets that the diodes touched. Rounds stop when both are clean, or after
# two (a round takes 15 to 25 minutes here).

source [file join [file dirname [info script]] setup.tcl]

set eco_in [expr { [info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "5_route" }]
set eco_out [expr { [info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "5_eco" }]
read_stage $eco_in
read_constraints
set_propagated_clock [all_clocks]
set_signal_layers
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# As at routing, the output bus stays out of repair: two corners in one
# session mix out_clk's latency, and sign-off times the bus a corner at a
# time. Scan enable is left free, so shift paths keep their hold repair.
set_false_path -to [get_ports {out_valid out_data[*]}]
unset_case_analysis [get_ports scan_en]

proc router_markers { report } {
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

proc clock_pins_over { limit } {
  set pins {}
  foreach pin [get_pins -hierarchical {*/CLK */A_CLK */B_CLK}] {
    set slew [get_property $pin slew_max]
    if { $slew ne "" && $slew > $limit } {
      lappend pins $pin
    }
  }
  return $pins
}

# Shift-mode timing for hold
# Scan enable arrives 1.0 ns after clk_core at the earliest (the shift
# constraints), and the tree that repair built for it can beat the clock's
# own latency at slow. As at routing, the event bus takes the same minimum
# delay against clk_core, and the functional constraints are read again
# after it.
proc shift_timing { on } {
  set inputs [get_ports {ev_valid ev_data[*] scan_en}]
  if { $on } {
    set_case_analysis 1 [get_ports test_mode]
    unset_input_delay -clock ev_clk [get_ports {ev_valid ev_data[*]}]
    set_input_delay -clock clk_core -min 1.0 $inputs
  } else {
    unset_input_delay -clock clk_core $inputs
    read_sdc $::project_root/constraints/func.sdc
    set_propagated_clock [all_clocks]
    unset_case_analysis [get_ports scan_en]
    # A variable, since STA reads the command's text for its source line
    # and cannot take the braces inside a procedure's brackets.
    set outputs [get_ports {out_valid out_data[*]}]
    set_false_path -to $outputs
  }
}

# Extraction
# flow/extract.tcl extracts a database in a session of its own, since
# extraction alters the router's patch wires.
proc extract_corners { database tag } {
  set prefix $::build_dir/${::eco_out}_${tag}
  exec env EXTRACT_DB=$database EXTRACT_SPEF=$prefix openroad -no_init -threads [ord::thread_count] \
    -exit $::flow_dir/extract.tcl >& $::build_dir/logs/${::eco_out}_extract_${tag}.log
  read_spef -corner slow ${prefix}_slow.spef
  read_spef -corner fast ${prefix}_fast.spef
}

# Slew and capacitance misses
# Pins over their max slew or capacitance, as STA's check report lists
# them, against Liberty's limits as sign-off judges them (such as the
# macros' 0.595 ns at slow on their BIST pins). The flow's tighter slew
# bound for repair (read_constraints) is lifted for the check, and the
# output pads' board-side pins are left out, as sign-off leaves them
# ([[timing.macro_pin]] in the sign-off configuration: the
# specification's 10 pF board load lies above the pad's Liberty limits).
# On run rebuild-6's routed database the flow's bound with the board-side
# pins in gave 911 pins over (no round could ever have found all met),
# and the check as sign-off makes it gave 6, the 4 macro BIST pins of run
# signoff-5 among them.
# STA's count is checked against the report, so an unread report is an
# error, not a pass.
proc electrical_violators { } {
  set report $::report_dir/${::eco_out}_electrical_check.rpt
  set_max_transition 1000 [current_design]
  report_check_types -max_slew -max_capacitance -violators > $report
  set count [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
  set_max_transition $::repair_max_transition [current_design]
  set file [open $report]
  set pins {}
  set board_pins 0
  foreach line [split [read $file] \n] {
    if { [regexp {^\s*(\S+)\s.*\(VIOLATED\)\s*$} $line -> pin] && $pin ni $pins } {
      if { [regexp {^(.*)/pad$} $pin -> inst_name] && [set inst [[ord::get_db_block] findInst $inst_name]] != "NULL" &&
           [string match sg13g2_IOPad* [[$inst getMaster] getName]] } {
        incr board_pins
        continue
      }
      lappend pins $pin
    }
  }
  close $file
  if { $count > 0 && [llength $pins] + $board_pins == 0 } {
    error "electrical check: STA counts $count misses and $report lists none"
  }
  return $pins
}

proc slack_summary { title } {
  set lines [list $title]
  foreach corner {slow fast} {
    lappend lines [format "  %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  return [join $lines \n]
}


# Extracted parasitics over every net. Repair estimates the nets that it
# changes from their placement; global routing runs only after it, for the
# nets that repair touched. (Incremental global routing during repair
# stopped with GRT-0703 on this design.)
set start [clock seconds]
estimate_parasitics -placement
extract_corners $build_dir/$eco_in.odb before
puts [slack_summary "routed, extracted"]
puts "extraction [expr { [clock seconds] - $start }] s"

set last_pass [expr { [info exists ::env(ECO_LAST)] && $::env(ECO_LAST) }]
set touchup [expr { [info exists ::env(ECO_TOUCHUP)] && $::env(ECO_TOUCHUP) }]

# Touch-up pass: nothing to do
# The input goes out unchanged, fill and all, when every figure that the
# passes repair is met on its extracted parasitics.
if { $touchup } {
  shift_timing 1
  set shift_hold [expr { min([sta::worst_slack -corner slow -min], [sta::worst_slack -corner fast -min]) }]
  shift_timing 0
  set figures [dict create \
    setup [sta::worst_slack -corner slow -max] \
    hold [expr { min([sta::worst_slack -corner slow -min], [sta::worst_slack -corner fast -min]) }] \
    shift_hold $shift_hold \
    fanout_over [fanout_over 8] \
    clock_pins_over [llength [clock_pins_over 0.17]] \
    electrical_over [llength [electrical_violators]]]
  puts "touch-up: $figures"
  if { [dict get $figures setup] >= 0 && [dict get $figures hold] >= 0 && [dict get $figures shift_hold] >= 0 &&
       [dict get $figures fanout_over] == 0 && [dict get $figures clock_pins_over] == 0 &&
       [dict get $figures electrical_over] == 0 } {
    puts "touch-up: all met, the input goes out unchanged"
    write_stage $eco_out
    foreach corner {slow fast} {
      file copy -force $build_dir/${eco_out}_before_${corner}.spef $build_dir/${eco_out}_after_${corner}.spef
    }
    set timing_report [open $report_dir/${eco_out}_timing.rpt w]
    puts $timing_report [slack_summary "after the ECO (unchanged), extracted"]
    close $timing_report
    foreach corner {slow fast} delay {max min} {
      report_checks -path_delay $delay -scenes $corner -group_path_count 20 -format end \
        >> $report_dir/${eco_out}_timing.rpt
    }
    exit
  }
}

# Fill cells out
# Only the routing stage's fill cells (FILL_*) come out: remove_fillers
# would take the decap too, whose LEF class is CORE SPACER as well.
set block [ord::get_db_block]
set fill_count 0
foreach inst [$block getInsts] {
  if { [string match FILL_* [$inst getName]] } {
    odb::dbInst_destroy $inst
    incr fill_count
  }
}
puts "fill cells taken out: $fill_count"

# Room for repair
# Decap fills nine in ten of the rows' gaps at routing, so one decap cell in
# five comes out in each pass to make room for the buffers and larger cells
# of the repair; the gaps left over take fill cells at the end.
set count 0
set decap_removed 0
foreach inst [$block getInsts] {
  if { [string match sg13g2_decap_* [[$inst getMaster] getName]] && [incr count] % 5 == 0 } {
    odb::dbInst_destroy $inst
    incr decap_removed
  }
}
puts "decap cells taken out: $decap_removed of $count"

# Sizing of the touch-up rounds
# Repair's setup moves crashed on the second round's database (signal 11
# in the global router's dirty-net callback, for a resize and for a pin
# swap alike), so a round sizes cells itself. Each step takes every
# endpoint within the margin at slow and, on its worst path, the driver
# with the slowest output edge that has a larger size, and swaps it up.
# The nets keep their extracted parasitics, since only pin loads change,
# and legalisation and routing below take the wider cells.
proc larger_master { master } {
  if { ![regexp {^(.*_)([0-9]+)$} [$master getName] -> stem size] } {
    return ""
  }
  foreach next {2 4 8 16} {
    if { $next <= $size } {
      continue
    }
    set name $stem$next
    set candidate [[ord::get_db] findMaster $name]
    if { $candidate != "NULL" && $name ni {sg13g2_dfrbp_2} } {
      return $candidate
    }
  }
  return ""
}

proc size_up_paths { margin steps } {
  set sized 0
  for { set step 0 } { $step < $steps } { incr step } {
    set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $margin]
    set changed 0
    set done {}
    foreach end $ends {
      set best ""
      set best_slew 0.0
      foreach pin [[$end path] pins] {
        if { [get_property $pin direction] ne "output" || [catch { sta::sta_to_db_pin $pin } iterm] ||
             $iterm eq "" || $iterm == "NULL" } {
          continue
        }
        set inst [$iterm getInst]
        if { [$inst isDoNotTouch] || [$inst getName] in $done || [larger_master [$inst getMaster]] eq "" } {
          continue
        }
        set slew [get_property $pin slew_max]
        if { $slew ne "" && $slew > $best_slew } {
          set best $inst
          set best_slew $slew
        }
      }
      if { $best ne "" } {
        $best swapMaster [larger_master [$best getMaster]]
        lappend done [$best getName]
        incr changed
      }
    }
    incr sized $changed
    puts [format "  step %d: %d paths within %.2f ns, %d cells sized, WNS %.3f" $step [llength $ends] $margin \
      $changed [sta::worst_slack -corner slow -max]]
    if { $changed == 0 } {
      break
    }
  }
  return $sized
}

# Drivers of the slew and capacitance misses
# Each pin over its limit has its net's driver swapped up a size, step by
# step on the extracted parasitics, while misses remain. Run rebuild-5's
# miss was one buf_4 into 0.41 pF of wire beside two macro BIST pins,
# which repair_design, judging its own estimates, left at 0.972 ns against
# the pins' 0.595 ns at slow. Drivers that are macros, pads, held or at
# their largest size are listed and left.
proc size_up_drivers { steps } {
  set sized 0
  for { set step 0 } { $step < $steps } { incr step } {
    set pins [electrical_violators]
    set done {}
    set left {}
    foreach name $pins {
      set pin [get_pins -quiet $name]
      if { $pin eq "" } {
        set pin [get_ports -quiet $name]
      }
      set driver ""
      if { $pin ne "" && ![catch { sta::sta_to_db_pin $pin } iterm] && $iterm ne "" && $iterm != "NULL" } {
        set net [$iterm getNet]
        if { $net != "NULL" && ![$net isDoNotTouch] } {
          foreach one [$net getITerms] {
            if { [$one isOutputSignal] } {
              set driver [$one getInst]
            }
          }
        }
      }
      if { $driver eq "" || [$driver isDoNotTouch] || [string match sg13g2_IOPad* [[$driver getMaster] getName]] ||
           [larger_master [$driver getMaster]] eq "" } {
        lappend left $name
        continue
      }
      if { [$driver getName] ni $done } {
        $driver swapMaster [larger_master [$driver getMaster]]
        lappend done [$driver getName]
      }
    }
    incr sized [llength $done]
    puts [format "  step %d: %d pins over a slew or capacitance limit, %d drivers sized, left: %s" $step \
      [llength $pins] [llength $done] $left]
    if { [llength $done] == 0 } {
      break
    }
  }
  return $sized
}

# Timing repair
# No pin swaps: a swap on the routed database crashed repair in the
# global router's dirty-net update (signal 11 in addDirtyNet, second
# touch-up round on rebuild-3b's layout).
#
# Each instance's master and place before repair, so that what repair
# adds, resizes or moves, and legalisation then shifts, is known.
# The state holds each pin's net too, so that loads moved onto another
# net count as touched.
proc instance_states { } {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend pins [expr { $net == "NULL" ? "-" : [$net getName] }]
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] $pins]
  }
  return $states
}
# The nets at the pads stay as they are: their delays were set at the
# routing stage (the output bus's fixed delay), and the global router has
# no segment to a pad pin in the ring (GRT-0703 when repair touched one).
set pad_nets [hold_nets 1 1]
puts "pad nets held: $pad_nets"
set before [instance_states]

# Last passes
# The third and fourth passes repair what the whole sign-offs of runs
# rebuild-3 and rebuild-3b found: buffers over the kit's fanout of 8 (11 in
# both), hold from scan_en in shift mode at slow (-0.387 ns, 69 SCE pins,
# signoff-2), and clock pins over 150 ps of slew at typical (8, signoff-2).
if { $last_pass } {
  set_max_fanout 8 [current_design]

  # Fanout over the kit's 8, which repair's bound does not split (the
  # macros' mask pins; see split_fanout)
  puts "fanout split: [split_fanout 8 eco_fanout_split_[string map {5_ {}} $eco_out]] buffers"

  # Clock pins with slow edges
  # Each register or macro clock pin over 0.17 ns at slow (the pins over
  # 150 ps at typical; every other pin is under 0.15 ns) gets a buffer of
  # its own beside it.
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
  set clock_buffers 0
  foreach pin [clock_pins_over 0.17] {
    set iterm [sta::sta_to_db_pin $pin]
    set clock_net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set buffer [odb::dbInst_create $block $buffer_master eco_clock_buffer_${eco_out}_$clock_buffers]
    $buffer setLocation {*}[nearest_row_point $x $y]
    $buffer setPlacementStatus PLACED
    set buffered_net [odb::dbNet_create $block eco_clock_net_${eco_out}_$clock_buffers]
    $buffered_net setSigType CLOCK
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm X] connect $buffered_net
    $iterm disconnect
    $iterm connect $buffered_net
    incr clock_buffers
  }
  global_connect
  puts "clock pins buffered: $clock_buffers"

}

# Repair stops on parasitics that the edits left inconsistent (EST-0104):
# fill and decap came out after extraction, and the last passes add nets.
# The new nets are estimated and the extracted ones read again.
estimate_parasitics -placement
read_spef -corner slow $build_dir/${eco_out}_before_slow.spef
read_spef -corner fast $build_dir/${eco_out}_before_fast.spef

set start [clock seconds]
repair_design
if { $touchup } {
  puts "touch-up slew and capacitance sizing: [size_up_drivers 3] cells"
  puts "touch-up sizing: [size_up_paths 0.1 20] cells"
  puts [format "  setup WNS slow %.3f" [sta::worst_slack -corner slow -max]]
} else {
  repair_timing -setup -setup_margin 0.2 -max_utilization 70 -skip_buffer_removal -skip_pin_swap
}
repair_timing -hold -hold_margin 0.05 -max_utilization 70

# Hold in shift mode (see shift_timing)
if { $last_pass } {
  shift_timing 1
  repair_timing -hold -hold_margin 0.05 -max_utilization 70
  puts [format "  shift-mode hold: WNS slow %.3f fast %.3f" \
    [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]]
  shift_timing 0

  # Hold repair adds loads too: one net over 8 after a round of run
  # rebuild-5 waited for the next round.
  puts "fanout split after repair: [split_fanout 8 eco_fanout_resplit_[string map {5_ {}} $eco_out]] buffers"
}
detailed_placement

# Diodes where repair split a net into or out of a macro, or gave a macro
# output a new gate to drive (macro_diodes in setup.tcl)
set diodes [macro_diodes macro_diode_[string map {5_ {}} $eco_out]]
puts "antenna diodes added at macro pins and the gates they drive: $diodes"
if { $diodes > 0 } {
  global_connect
  detailed_placement
}
set after [instance_states]
set touched_nets [dict create]
set changed 0
dict for {name state} $after {
  if { [dict exists $before $name] && [dict get $before $name] == $state } {
    continue
  }
  incr changed
  # An instance that kept its master and place but has a pin on another
  # net (a macro whose mask pins the fanout split moved) touches only the
  # nets of those pins, the one left and the one joined, not its other
  # nets.
  set kept [expr { [dict exists $before $name] &&
                   [lrange [dict get $before $name] 0 2] == [lrange $state 0 2] }]
  set old_pins [expr { [dict exists $before $name] ? [lindex [dict get $before $name] 3] : {} }]
  set index 0
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    set net_name [expr { $net == "NULL" ? "-" : [$net getName] }]
    set old_name [lindex $old_pins $index]
    incr index
    if { $kept && $old_name eq $net_name } {
      continue
    }
    foreach one [list $net [expr { $kept && $old_name ne "-" ? [$block findNet $old_name] : "NULL" }]] {
      if { $one != "NULL" && [$one getSigType] ni {POWER GROUND} } {
        dict set touched_nets [$one getName] $one
      }
    }
  }
}
dict for {name net} $touched_nets {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "timing repair: $changed instances added, resized or moved, [dict size $touched_nets] nets to route again"
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.0

# Metal5 over the macros, as in the routing stage
set_routing_layers -signal [flow_setting MIN_ROUTING_LAYER]-TopMetal1
set_global_routing_layer_adjustment TopMetal1 1.0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    set region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
    set_global_routing_region_adjustment $region -layer Metal5 -adjustment 0.35
  }
}
global_route -congestion_iterations 20 -allow_congestion -congestion_report_file $report_dir/${eco_out}_congestion.rpt
set_signal_layers
detailed_route -output_drc $report_dir/${eco_out}_drc.rpt -verbose 1
puts "timing ECO [expr { [clock seconds] - $start }] s"

# The pad nets are free again for the antenna diodes.
hold_nets 0 1
global_connect

# The router's markers after the timing ECO
set markers [router_markers $report_dir/${eco_out}_drc.rpt]
set antenna_nets [check_antennas]
puts "after the timing ECO: $antenna_nets antenna nets, $markers router markers"

for { set round 1 } { $round <= 2 && ($antenna_nets > 0 || $markers > 0) } { incr round } {
  set start [clock seconds]
  if { $antenna_nets > 0 } {
    # A wider margin than at routing, since these nets broke the rule once
    # with a diode already on them.
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30 -allow_congestion
    global_connect
  }
  detailed_route -output_drc $report_dir/${eco_out}_drc.rpt -verbose 1
  set markers [router_markers $report_dir/${eco_out}_drc.rpt]
  set antenna_nets [check_antennas]
  puts "ECO round $round: $antenna_nets antenna nets, $markers router markers,\
    [expr { [clock seconds] - $start }] s"
}
check_antennas -report_file $report_dir/${eco_out}_antennas.rpt

filler_placement -prefix FILL_ {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

set decap_area 0.0
set logic_area 0.0
foreach inst [$block getInsts] {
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

write_stage $eco_out

# Timing as written, extracted again
extract_corners $build_dir/$eco_out.odb after
set timing_report [open $report_dir/${eco_out}_timing.rpt w]
puts $timing_report [slack_summary "after the ECO, extracted"]
close $timing_report
puts [exec cat $report_dir/${eco_out}_timing.rpt]
foreach corner {slow fast} delay {max min} {
  report_checks -path_delay $delay -scenes $corner -group_path_count 20 -format end \
    >> $report_dir/${eco_out}_timing.rpt
}
