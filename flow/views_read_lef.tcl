# Read-back of gregale's LEF abstract in OpenROAD, against the ports of
# the netlist with supplies

set views_dir $::env(VIEWS_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

proc fail { text } {
  puts "FAIL views: gregale.lef: $text"
  exit 1
}

read_lef $platform_dir/lef/sg13g2_tech.lef
if { [catch { read_lef $views_dir/gregale.lef } message] } {
  fail [lindex [split $message \n] 0]
}
set master [[ord::get_db] findMaster gregale]
if { $master eq "NULL" } {
  fail "no macro gregale"
}
if { [$master getWidth] == 0 || [$master getHeight] == 0 } {
  fail "no size"
}
if { [llength [$master getObstructions]] == 0 } {
  fail "no obstructions"
}

# Pins: one or more bond pads each, on the pad layer
set pins {}
set pads 0
foreach mterm [$master getMTerms] {
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if { [[$box getTechLayer] getName] ne "TopMetal2" } {
        fail "pin [$mterm getName] has a shape on [[$box getTechLayer] getName]"
      }
      incr shapes
    }
  }
  if { $shapes == 0 } {
    fail "pin [$mterm getName] has no shape"
  }
  incr pads $shapes
  lappend pins [$mterm getName]
}

# Ports of the netlist
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/sg13g2_io.lef
read_lef $platform_dir/lef/bondpad_70x70.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_verilog $views_dir/gregale_pg.v
link_design gregale
set ports [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getName }]
set unmatched {}
foreach name [lsort -unique [concat $pins $ports]] {
  if { $name ni $pins || $name ni $ports } {
    lappend unmatched $name
  }
}
if { $unmatched ne {} } {
  fail "pins and netlist ports differ in [llength $unmatched] ([join [lrange $unmatched 0 4] {, }])"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "gregale.lef: %.0f x %.0f um, %d pins on %d bond pads, as the netlist's ports" \
  [expr { [$master getWidth] / double($dbu) }] [expr { [$master getHeight] / double($dbu) }] [llength $pins] $pads]
puts "PASS views: OpenROAD reads gregale.lef"
