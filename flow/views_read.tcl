# Read-back of gregale's timing views in OpenSTA: netlists, parasitics,
# mode constraints, SDF and the Liberty models

set views_dir $::env(VIEWS_DIR)
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set io_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}

set failed 0
proc fail { text } {
  puts "FAIL views: $text"
  incr ::failed
}

# One read; a Tcl error is a failure of that view
proc try_read { view script } {
  if { [catch { uplevel #0 $script } message] } {
    fail "$view: [lindex [split $message \n] 0]"
    return 0
  }
  return 1
}

proc captured { script } {
  sta::redirect_string_begin
  set status [catch { uplevel #0 $script } message]
  set text [sta::redirect_string_end]
  if { $status } {
    error $message
  }
  return $text
}

define_corners {*}$corners
foreach corner $corners io_corner {slow_1p08V_3p0V_125C typ_1p2V_3p3V_25C fast_1p32V_3p6V_m40C} \
  sram_corner {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C} {
  read_liberty -corner $corner $platform_lib/sg13g2_stdcell_$corner.lib
  read_liberty -corner $corner $io_lib/sg13g2_io_$io_corner.lib
  read_liberty -corner $corner ${sram_lib}_$sram_corner.lib
}

# Netlist with supplies
# The kit's Liberty has no supply pins, so its supply connections are only
# counted: the supply ports, and the cells, which must match the other
# netlist's.
set supply_cells 0
if { [try_read gregale_pg.v { read_verilog $views_dir/gregale_pg.v; link_design gregale }] } {
  set supply_ports [llength [get_ports -quiet {VDD VSS IOVDD IOVSS}]]
  set supply_cells [llength [get_cells *]]
  if { $supply_ports != 4 } {
    fail "gregale_pg.v: $supply_ports of the 4 supply ports"
  }
  puts "gregale_pg.v: [llength [get_ports *]] ports, $supply_cells cells"
}

# Netlist
if { ![try_read gregale.v { read_verilog $views_dir/gregale.v; link_design gregale }] } {
  puts "FAIL views: $failed views unread, and the rest need the netlist"
  exit 1
}
set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
set cells [llength [get_cells *]]
puts "gregale.v: [llength $ports] ports, $cells cells"
if { $cells != $supply_cells } {
  fail "gregale.v has $cells cells, gregale_pg.v $supply_cells"
}

# Parasitics
# Drivers without parasitics are the ports, whose nets run through the
# bond pads, and outputs that drive nothing (spare cells, clock-tree
# loads). More than 5% of the nets points to a netlist that the SPEF
# does not describe.
set nets [llength [get_nets *]]
foreach corner $corners {
  set spef $views_dir/gregale_$corner.spef
  if { [try_read [file tail $spef] { read_spef -corner $corner $spef }] } {
    if { ![regexp {Found (\d+) unannotated drivers} [captured report_parasitic_annotation] -> bare] } {
      fail "[file tail $spef]: no annotation count"
    } elseif { $bare > 0.05 * $nets } {
      fail "[file tail $spef]: $bare of $nets nets without parasitics"
    } else {
      puts "[file tail $spef]: $bare of $nets drivers without parasitics"
    }
  }
}

# Mode constraints
foreach mode {func shift mbist} {
  set sdc $views_dir/gregale_$mode.sdc
  if { [try_read [file tail $sdc] { read_sdc -mode $mode $sdc }] } {
    puts "[file tail $sdc]: read as mode $mode"
  }
}

# SDF
foreach corner {slow_1p08V_125C fast_1p32V_m40C} {
  set sdf $views_dir/gregale_$corner.sdf
  if { [try_read [file tail $sdf] { read_sdf -scene $corner $sdf }] } {
    set report [captured { report_annotated_delay -cell -scene $corner }]
    if { ![regexp -line {^cell arcs\s+(\d+)\s+(\d+)\s+(\d+)} $report -> total annotated bare] } {
      fail "[file tail $sdf]: no annotation count\n$report"
    } elseif { $annotated == 0 } {
      fail "[file tail $sdf]: no cell arc annotated"
    } else {
      puts "[file tail $sdf]: $annotated of $total cell arcs annotated"
    }
  }
}

# Liberty models
# Each model must hold the netlist's every port as a pin.
foreach corner $corners {
  set lib $views_dir/gregale_$corner.lib
  if { [try_read [file tail $lib] { read_liberty -corner $corner $lib }] } {
    set model [get_lib_cells -quiet gregale_$corner/gregale]
    if { $model eq "" } {
      fail "[file tail $lib] has no cell gregale"
      continue
    }
    set missing {}
    foreach port $ports {
      if { [get_lib_pins -quiet gregale_$corner/gregale/$port] eq "" } {
        lappend missing $port
      }
    }
    if { $missing ne {} } {
      fail "[file tail $lib] lacks [llength $missing] ports ([join [lrange $missing 0 4] {, }])"
    } else {
      puts "[file tail $lib]: cell gregale with every port"
    }
  }
}

if { $failed } {
  puts "FAIL views: $failed timing views unread or incomplete"
  exit 1
}
puts "PASS views: OpenSTA reads both netlists, three SPEF, three SDC, two SDF and three Liberty models"
