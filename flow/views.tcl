# Hand-off views of the final gregale database: LEF abstract, netlist with
# supplies, pad table and the typical-corner parasitics

source [file join [file dirname [info script]] setup.tcl]

set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

read_stage 6_final
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um { value } {
  return [format %.3f [expr { $value / double($::dbu) }]]
}

# Netlist with supply connections
# Same cells as 6_final.v, which leaves out the cells without logic, so
# that the two netlists match instance for instance.
write_verilog -include_pwr_gnd \
  -remove_cells {sg13g2_fill_* sg13g2_decap_* bondpad_70x70 sg13g2_Corner sg13g2_Filler*} \
  $views_dir/gregale_pg.v

# Bond pads
# Each bond pad sits on one pad cell (IO_BOND_<pad cell>), and its pin
# carries the port's net.
set bond_pads {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "bondpad_70x70" } {
    continue
  }
  set net [[$inst findITerm pad] getNet]
  if { $net eq "NULL" || [llength [$net getBTerms]] != 1 } {
    error "bond pad [$inst getName] is on no port"
  }
  set port [[lindex [$net getBTerms] 0] getName]
  set pad_cell [$block findInst [string range [$inst getName] [string length IO_BOND_] end]]
  if { $pad_cell eq "NULL" } {
    error "bond pad [$inst getName] has no pad cell of its name"
  }
  set box [$inst getBBox]
  lappend bond_pads [list $port [$box xMin] [$box yMin] [$box xMax] [$box yMax] $pad_cell]
}
if { [llength $bond_pads] == 0 } {
  error "no bond pads in [$block getName]"
}

# LEF abstract
# Each port gets one PORT per bond pad, on the bond pad's top layer. Every
# routing layer is blocked over the die, except TopMetal2 over the bond
# pads.
set pad_layer TopMetal2
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set lef [open $views_dir/gregale.lef w]
puts $lef "# gregale abstract, written by flow/views.tcl from 6_final.odb"
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $lef "MACRO gregale"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN [um [expr { -[$die xMin] }]] [um [expr { -[$die yMin] }]] ;"
puts $lef "  SIZE [um [$die dx]] BY [um [$die dy]] ;"
puts $lef "  SYMMETRY X Y R90 ;"
foreach bterm [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } [$block getBTerms]] {
  set name [$bterm getName]
  set boxes [lsearch -all -inline -index 0 -exact $bond_pads $name]
  if { $boxes eq {} } {
    error "port $name has no bond pad"
  }
  set use [$bterm getSigType]
  set direction [expr { $use in {POWER GROUND} ? "INOUT" : [$bterm getIoType] }]
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION $direction ;"
  puts $lef "    USE $use ;"
  foreach pad [lsort -index 1 -integer [lsort -index 2 -integer $boxes]] {
    lassign $pad port x0 y0 x1 y1
    puts $lef "    PORT\n      LAYER $pad_layer ;\n        RECT [um $x0] [um $y0] [um $x1] [um $y1] ;\n    END"
  }
  puts $lef "  END $name"
}

# Obstructions on the pad layer: the die cut into horizontal slabs at every
# bond pad edge, each slab keeping the spans between bond pads.
proc open_spans { boxes die_box } {
  lassign $die_box die_x0 die_y0 die_x1 die_y1
  set edges [list $die_y0 $die_y1]
  foreach box $boxes {
    lappend edges [lindex $box 1] [lindex $box 3]
  }
  set edges [lsort -integer -unique $edges]
  set rects {}
  foreach y0 [lrange $edges 0 end-1] y1 [lrange $edges 1 end] {
    set cuts {}
    foreach box $boxes {
      lassign $box x0 box_y0 x1 box_y1
      if { $box_y0 < $y1 && $y0 < $box_y1 } {
        lappend cuts [list $x0 $x1]
      }
    }
    set x $die_x0
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut x0 x1
      if { $x0 > $x } {
        lappend rects [list $x $y0 $x0 $y1]
      }
      set x [expr { max($x, $x1) }]
    }
    if { $x < $die_x1 } {
      lappend rects [list $x $y0 $die_x1 $y1]
    }
  }
  return $rects
}
set pad_boxes [lmap pad $bond_pads { lrange $pad 1 4 }]
puts $lef "  OBS"
foreach layer [$tech getLayers] {
  if { [$layer getType] ne "ROUTING" } {
    continue
  }
  puts $lef "    LAYER [$layer getName] ;"
  set rects [expr { [$layer getName] eq $pad_layer ? [open_spans $pad_boxes $die_box] : [list $die_box] }]
  foreach rect $rects {
    puts $lef "      RECT [join [lmap value $rect { um $value }]] ;"
  }
}
puts $lef "  END"
puts $lef "END gregale\n\nEND LIBRARY"
close $lef

# Pad table
# Sides by the nearest die edge; order from the west end of the north and
# south sides and from the south end of the west and east sides.
set rows {}
foreach pad $bond_pads {
  lassign $pad port x0 y0 x1 y1 pad_cell
  set x [expr { ($x0 + $x1) / 2 }]
  set y [expr { ($y0 + $y1) / 2 }]
  set distances [list \
    [list west [expr { $x - [$die xMin] }]] [list east [expr { [$die xMax] - $x }]] \
    [list south [expr { $y - [$die yMin] }]] [list north [expr { [$die yMax] - $y }]]]
  set side [lindex [lsort -integer -index 1 $distances] 0 0]
  set along [expr { $side in {west east} ? $y : $x }]
  set bterm [$block findBTerm $port]
  set direction [expr { [$bterm getSigType] in {POWER GROUND} ? "supply" : [string tolower [$bterm getIoType]] }]
  lappend rows [list $side $along $port $x $y $direction [[$pad_cell getMaster] getName]]
}
proc port_function { port } {
  if { [regexp {^ev_data\[([0-9]+)\]$} $port -> bit] } {
    return "input word bit $bit[expr { $bit < 8 ? ", scan input $bit in test mode" : "" }]"
  }
  if { [regexp {^out_data\[([0-9]+)\]$} $port -> bit] } {
    return "output word bit $bit[expr { $bit < 8 ? ", scan output $bit in test mode" : "" }]"
  }
  set functions {
    ev_clk "event clock, 100 MHz" ev_valid "input word strobe"
    out_clk "event clock forwarded with the output bus" out_valid "output word strobe"
    clk_core "core clock, 115 MHz; scan clock in test mode" rst_n "chip reset, active low"
    test_mode "test mode select" scan_en "scan shift enable"
    jtag_tck "TAP clock" jtag_tms "TAP mode select" jtag_tdi "TAP data in" jtag_tdo "TAP data out"
    jtag_trst_n "TAP reset, active low"
    VDD "core supply, 1.2 V" VSS "core ground" IOVDD "pad ring supply, 3.3 V" IOVSS "pad ring ground"
  }
  if { ![dict exists $functions $port] } {
    error "port $port has no function in the pad table"
  }
  return [dict get $functions $port]
}
set table [open $views_dir/gregale_pads.rst w]
puts $table ".. Written by flow/views.tcl from 6_final.odb\n"
puts $table ".. list-table::\n   :header-rows: 1\n"
puts $table "   * - Port\n     - Side\n     - Order\n     - Bond-pad centre (um)\n     - Direction\n     - Pad cell\n     - Function"
foreach side {west north east south} {
  set order 0
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 -exact $rows $side]] {
    lassign $row side along port x y direction master
    incr order
    puts $table "   * - ``$port``\n     - $side\n     - $order\n     - [format "%.1f, %.1f" [um $x] [um $y]]\n     - $direction\n     - $master\n     - [port_function $port]"
  }
}
close $table
puts "views: [llength $bond_pads] bond pads, [llength [$block getBTerms]] ports"

# Parasitics at the typical corner
# flow/extract.tcl writes the slow and fast corners only, as the kit's
# rules scaled by 1.12 and 0.88. The typical corner takes the same rules
# unscaled. Extraction alters the router's patch wires, so it comes last
# and nothing is written from the database after it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/gregale_typ_1p20V_25C.spef
