# Final views of gregale: database, DEF for the GDS, and netlist

source [file join [file dirname [info script]] setup.tcl]

read_stage 5_bus
check_placement

write_stage 6_final
write_def $build_dir/6_final.def

# The netlist leaves out the cells that have no logic: fill, decap, bond
# pads and the pad ring's corners and fillers.
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* bondpad_70x70 sg13g2_Corner sg13g2_Filler*} \
  $build_dir/6_final.v

# Cell summary
set count {}
set area {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set kind [$master getType]
  if { [string match sg13g2_decap_* [$master getName]] } {
    set kind DECAP
  }
  if { ![dict exists $count $kind] } {
    dict set count $kind 0
    dict set area $kind 0.0
  }
  dict incr count $kind
  dict set area $kind [expr { [dict get $area $kind] + [$master getWidth] * [$master getHeight] / 1e6 }]
}
foreach kind [lsort [dict keys $count]] {
  puts [format "%-18s %7d cells %12.0f um2" $kind [dict get $count $kind] [dict get $area $kind]]
}
