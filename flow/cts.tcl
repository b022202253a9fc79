# Clock trees of gregale and timing repair at both corners

source [file join [file dirname [info script]] setup.tcl]

read_stage 3_scan
read_constraints
set_signal_layers
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set block [ord::get_db_block]

# Clock mux
# The tree builder roots each tree at the centre of its sinks' bounding
# box, and moves the clock mux that drives the event tree out beside the
# out_clk pad, 0.5 mm east of that root, so that ev_clk (and clk_core in
# test mode) ran out to the mux and back. The mux is put back at the root
# once the tree is built.
set clock_mux [$block findInst u_core.u_ev_clk_mux.u_mux]
set xs {}
set ys {}
foreach iterm [[[$clock_mux findITerm X] getNet] getITerms] {
  if { [[$iterm getMTerm] getName] == "CLK" } {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
}
set event_root [list [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }] \
  [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]]

# Clock trees
# clk_core reaches the registers and the macros' 32 clock pins, ev_clk
# starts at the clock mux output, and jtag_tck serves the TAP. Liberty's
# fanout limit of 8 holds on clock nets too, so leaf clusters take at most
# eight sinks and the trunk is buffered every 200 um.
set start [clock seconds]
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -distance_between_buffers 200 -repair_clock_nets
puts "clock tree synthesis [expr { [clock seconds] - $start }] s"

# Event tree in test mode
# The tree builder hangs the clock mux's clk_core input on the macro tree,
# which left the event tree 1.3 ns behind the core registers in test mode
# and cost 1,200 hold buffers on the paths between the two trees. The
# input is moved to the net where the macro and register trees part, so
# that the event tree below the mux stands beside the register tree.
proc clock_path_nets { iterm } {
  set nets {}
  while { 1 } {
    set net [$iterm getNet]
    set nets [linsert $nets 0 $net]
    set driver {}
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver == {} || ![string match sg13g2_buf_* [[$driver getMaster] getName]] } {
      return $nets
    }
    set iterm [$driver findITerm A]
  }
}
set macro_clock {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    set macro_clock [clock_path_nets [$inst findITerm A_CLK]]
    break
  }
}
foreach inst [$block getInsts] {
  if { [string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] } {
    set register_clock [clock_path_nets [$inst findITerm CLK]]
    if { [lindex $register_clock 0] == [lindex $macro_clock 0] } {
      break
    }
  }
}
set split_net {}
foreach macro_net $macro_clock register_net $register_clock {
  if { $macro_net != $register_net } {
    break
  }
  set split_net $macro_net
}
set clock_mux_input [$clock_mux findITerm A1]
$clock_mux_input disconnect
$clock_mux_input connect $split_net
puts "clock mux input on [$split_net getName]"
$clock_mux setLocation {*}$event_root

# Clock buffers over the macros
# The tree builder sets its branch buffers where the tree's geometry puts
# them, and some fall between the two macros of a facing pair, whose 20 um
# gap is all halo, up to 240 um from the nearest row: the detailed placer
# searches no further and stops (DPL-0036). A new buffer that lies on a
# macro, its 10 um halo or the keep-out, where no row is, moves to the
# nearest point on a row first.
set dbu [$block getDbUnitsPerMicron]
set halo_dbu [expr { round(10.0 * $dbu) }]
set rowless {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    set box [$inst getBBox]
    lappend rowless [list [expr { [$box xMin] - $halo_dbu }] [expr { [$box yMin] - $halo_dbu }] \
      [expr { [$box xMax] + $halo_dbu }] [expr { [$box yMax] + $halo_dbu }]]
  }
}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    set box [$blockage getBBox]
    lappend rowless [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set moved 0
foreach inst [$block getInsts] {
  if { ![string match clk* [$inst getName]] || [[$inst getMaster] getType] != "CORE" } {
    continue
  }
  lassign [$inst getLocation] x y
  foreach box $rowless {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 } {
      $inst setLocation {*}[nearest_row_point $x $y]
      incr moved
      break
    }
  }
}
puts "clock buffers moved off the macros and the keep-out: $moved"

# Spare flops on the leaves
# The tree builder hangs some spare flops on branch nets, between the
# buffers of the trunk: in run signoff-1 those clock pins had the slowest
# edges of the chip (up to 287 ps at the typical corner, against 150 ps).
# Each spare flop whose clock net is not driven by a leaf buffer moves to
# the nearest leaf net of the register tree that has fewer than eight
# loads (the kit's fanout limit).
set leaves {}
foreach inst [$block getInsts] {
  if { [string match clkbuf_leaf_*_pad_clk_core_regs [$inst getName]] } {
    lassign [$inst getLocation] x y
    lappend leaves [list $x $y [[$inst findITerm X] getNet]]
  }
}
set spare_flops_moved 0
foreach inst [$block getInsts] {
  if { ![string match spare_* [$inst getName]] || [$inst findITerm CLK] == "NULL" } {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set driver {}
  foreach iterm [[$clock_pin getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [[$iterm getInst] getName]
    }
  }
  if { [string match clkbuf_leaf_* $driver] } {
    continue
  }
  lassign [$inst getLocation] x y
  set best {}
  foreach leaf $leaves {
    lassign $leaf leaf_x leaf_y leaf_net
    if { [llength [$leaf_net getITerms]] - 1 >= 8 } {
      continue
    }
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $best == {} || $distance < [lindex $best 0] } {
      set best [list $distance $leaf_net]
    }
  }
  if { $best == {} } {
    error "no leaf net of the register tree has room for [$inst getName]"
  }
  $clock_pin disconnect
  $clock_pin connect [lindex $best 1]
  incr spare_flops_moved
}
puts "spare flops moved from branch nets to leaf nets: $spare_flops_moved"

# Clock nets over the fanout limit
# The tree builder clusters leaves of eight, but it can leave a small tree
# with its sinks on the root buffer: in release 1.2's first layout (flow
# run r12-b) clkbuf_0_pad_jtag_tck drove all 16 flops of the TAP's
# synchronised MBIST result, against the kit's fanout of 8, and sign-off's
# electrical check failed on it. Every clock net that still drives more
# than eight sinks gets all its sinks split, by place, into groups of at
# most eight, each behind a new buffer of the driver's own size, so that
# every sink of the net sits one buffer deeper and the net's skew holds.
# A clock net here is one into a clock pin or a tree buffer; the pads'
# nets go to a single root buffer and are left as they are.
proc clock_sink { iterm } {
  set inst [$iterm getInst]
  return [expr { [[$iterm getMTerm] getSigType] == "CLOCK" || [[$iterm getMTerm] getName] in {CLK A_CLK B_CLK} ||
                 [string match clkbuf_* [$inst getName]] || [string match clock_split_* [$inst getName]] }]
}
proc clock_nets_over { limit } {
  set over {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set driver ""
    set sinks {}
    set clock 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL" } {
        lappend sinks $iterm
        if { [clock_sink $iterm] } {
          set clock 1
        }
      }
    }
    if { $clock && $driver ne "" && [llength $sinks] > $limit &&
         ![string match sg13g2_IOPad* [[[$driver getInst] getMaster] getName]] } {
      lappend over [list $net $driver $sinks]
    }
  }
  return $over
}
set clock_splits 0
foreach entry [clock_nets_over 8] {
  lassign $entry net driver sinks
  set groups [expr { int(ceil([llength $sinks] / 8.0)) }]
  if { $groups > 8 } {
    error "clock net [$net getName] drives [llength $sinks] sinks, more than one split level holds"
  }
  set points {}
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y $iterm]
    lappend xs $x
    lappend ys $y
  }
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
  set points [lsort -integer -index $axis $points]
  set per_group [expr { int(ceil([llength $points] / double($groups))) }]
  set driver_master [[$driver getInst] getMaster]
  set master_name [expr { [string match sg13g2_buf_* [$driver_master getName]] ? [$driver_master getName] : "sg13g2_buf_8" }]
  set master [[ord::get_db] findMaster $master_name]
  for { set group 0 } { $group < $groups } { incr group } {
    set members [lrange $points [expr { $group * $per_group }] [expr { ($group + 1) * $per_group - 1 }]]
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      set sum_x [expr { $sum_x + [lindex $member 0] }]
      set sum_y [expr { $sum_y + [lindex $member 1] }]
    }
    set name clock_split_$clock_splits
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation {*}[nearest_row_point [expr { int($sum_x / [llength $members]) }] \
      [expr { int($sum_y / [llength $members]) }]]
    $buffer setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block ${name}_net]
    $new_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $new_net
    foreach member $members {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $new_net
    }
    incr clock_splits
  }
  puts "clock net [$net getName]: [llength $sinks] sinks split behind $groups buffers of $master_name"
}
global_connect
set clock_over [clock_nets_over 8]
if { [llength $clock_over] > 0 } {
  error "clock nets still over a fanout of 8: [lmap entry $clock_over { [lindex $entry 0] getName }]"
}
puts "clock split buffers: $clock_splits"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# Constraints against the built tree
# The SDC is read again with ::clock_tree_built set, so that port budgets
# counted from the registers' clock arrival follow the tree. Scan enable is
# left free for repair, so that shift paths between neighbouring flops get
# their hold repair here.
set ::clock_tree_built 1
read_sdc $project_root/constraints/func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Output bus
# With both corners in one session, out_clk (generated on its port) takes
# its latency through the pad at the slow corner while the data runs at
# the fast one. That showed 3.4 ns of hold and 1.6 ns of setup misses that
# are not there, and hold repair could not meet them. The bus is left out
# of repair, and sign-off times it one corner at a time, so the figures
# below leave it out too. Each bit gets its fixed delay by hand instead:
# delay cells in front of its pad until the register-to-pad delay is at
# least 0.55 ns at the fast corner, which covers the pads' rise and fall
# difference.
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

proc fixed_delay { from to } {
  return [expr { min([get_property $to arrival_min_rise] - [get_property $from arrival_min_rise],
    [get_property $to arrival_min_fall] - [get_property $from arrival_min_fall]) }]
}

set delay_cells 0
set delay_cell_names {}
foreach round {1 2 3 4} {
  foreach bit $output_bits {
    lassign $bit port pad_input register_output
    if { [fixed_delay $register_output $pad_input] < 0.55 } {
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pad_input -buffer_name output_delay_$delay_cells
      lappend delay_cell_names [get_full_name [get_cells -of_objects \
        [get_pins -of_objects [get_nets -of_objects $pad_input] -filter "direction == output"]]]
      incr delay_cells
    }
  }
  estimate_parasitics -placement
}
puts "output bus delay cells $delay_cells"

# The delay cells stay as they are through later repair. global_connect
# passes over dont_touch cells, so their supplies are joined first.
global_connect
set_dont_touch [get_cells $delay_cell_names]
estimate_parasitics -placement

proc slack_summary { title } {
  set lines [list $title]
  foreach corner {slow fast} {
    lappend lines [format "  %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  return [join $lines \n]
}
puts [slack_summary "after the tree"]

# Repair
set start [clock seconds]
repair_timing -setup -setup_margin 0.1 -max_utilization 70
puts "setup repair [expr { [clock seconds] - $start }] s"
set start [clock seconds]
repair_timing -hold -hold_margin 0.03 -max_utilization 70
puts "hold repair [expr { [clock seconds] - $start }] s"
puts [slack_summary "after repair"]

# Hold in test mode
# With test_mode high the event tree hangs below clk_core, so shift and
# capture paths between the two trees are timed on one clock. So is the
# event bus, which carries the scan inputs: for this pass it takes the
# minimum input delay of the shift constraints (1.0 ns against clk_core)
# and no maximum, since its functional delays against ev_clk would hold it
# to the 5 ns crossing bound and block the repair. The functional
# constraints are read again after it. Only hold is repaired here, since
# setup has the 40 ns scan period.
set event_inputs [get_ports {ev_valid ev_data[*]}]
set_case_analysis 1 [get_ports test_mode]
unset_input_delay -clock ev_clk $event_inputs
set_input_delay -clock clk_core -min 1.0 $event_inputs
set start [clock seconds]
repair_timing -hold -hold_margin 0.03 -max_utilization 70
puts "test-mode hold repair [expr { [clock seconds] - $start }] s"
puts [format "  test mode: hold WNS slow %.3f fast %.3f" \
  [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]]
unset_input_delay -clock clk_core $event_inputs
read_sdc $project_root/constraints/func.sdc
set_propagated_clock [all_clocks]

set start [clock seconds]
detailed_placement
check_placement
puts "detailed placement [expr { [clock seconds] - $start }] s"

write_stage 4_cts

# Reports
estimate_parasitics -placement
set timing_report [open $report_dir/4_cts_timing.rpt w]
puts $timing_report [slack_summary "functional mode"]
close $timing_report
puts [exec cat $report_dir/4_cts_timing.rpt]
foreach corner {slow fast} delay {max min} {
  report_checks -path_delay $delay -scenes $corner -group_path_count 20 -format end \
    >> $report_dir/4_cts_timing.rpt
}
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} \
  > $report_dir/4_cts_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} \
  >> $report_dir/4_cts_paths.rpt

# Output bus delay
set short_bits {}
foreach bit $output_bits {
  lassign $bit port pad_input register_output
  set delay [fixed_delay $register_output $pad_input]
  if { $delay < 0.5 } {
    lappend short_bits [format "%s %.3f" $port $delay]
  }
}
puts "output bits under 0.5 ns at fast: [llength $short_bits] $short_bits"

source $project_root/scripts/clock_report.tcl
set clock_file [open $report_dir/4_cts_clocks.rpt w]
puts $clock_file [join $clock_lines \n]
close $clock_file
