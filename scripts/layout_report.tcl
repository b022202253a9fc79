# Hand-off decap and spare-cell reports of the final gregale database
#   LAYOUT_DB=FILE LAYOUT_CHECKS=LOG REPORT_DIR=DIR RUN=NAME \
#     openroad -no_init -threads 2 -exit scripts/layout_report.tcl
# writes DIR/decap_report.txt and DIR/spare_cell_report.txt. The share and
# the reach, with their verdicts, are the lines of scripts/layout_checks.tcl
# in LOG, from the same database.

set database $::env(LAYOUT_DB)
set report_dir $::env(REPORT_DIR)
set run $::env(RUN)
if { ![file exists $database] } {
  puts "FAIL layout-report: database $database does not exist"
  exit 1
}
if { ![file exists $::env(LAYOUT_CHECKS)] } {
  puts "FAIL layout-report: $::env(LAYOUT_CHECKS) does not exist"
  exit 1
}
set file [open $::env(LAYOUT_CHECKS)]
set checks [read $file]
close $file
foreach name {decap_share spare_reach} {
  if { ![regexp -line "^((?:PASS|FAIL) $name: .*)$" $checks -> verdict($name)] } {
    puts "FAIL layout-report: $::env(LAYOUT_CHECKS) has no $name line"
    exit 1
  }
}
if { ![regexp -line {^database (.*)$} $checks -> checked] || [file normalize $checked] ne [file normalize $database] } {
  puts "FAIL layout-report: $::env(LAYOUT_CHECKS) is not of $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um { value } {
  return [expr { $value / double($::dbu) }]
}

# Cells in the rows by kind, as layout_checks.tcl counts them: decaps, and
# every other cell except fillers and well taps
set spare_pattern {^spare_([0-9]+)_}
set decap_masters [dict create]
set other_area 0.0
set other_cells 0
set spares [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if { ![string match CORE* $type] } {
    continue
  }
  set name [$master getName]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [string match *decap* $name] } {
    dict update decap_masters $name entry {
      lassign [expr { [info exists entry] ? $entry : {0 0.0} }] count total
      set entry [list [expr { $count + 1 }] [expr { $total + $area }]]
    }
    continue
  }
  if { $type eq "CORE_SPACER" || $type eq "CORE_WELLTAP" } {
    continue
  }
  set other_area [expr { $other_area + $area }]
  incr other_cells
  if { [regexp $spare_pattern [$inst getName] -> group] } {
    dict lappend spares $group $inst
  }
}
if { [dict size $decap_masters] == 0 || $other_cells == 0 } {
  puts "FAIL layout-report: no decap or no other standard cells in $database"
  exit 1
}
if { [dict size $spares] == 0 } {
  puts "FAIL layout-report: no spare cells matching $spare_pattern in $database"
  exit 1
}

# Decap cells
set decap_area 0.0
set decap_cells 0
set report [open $report_dir/decap_report.txt w]
puts $report "Decap cells of gregale, run $run, [file tail $database]\n"
puts $report "The share is the decap cells' area over the standard-cell area, which counts"
puts $report "every cell in the rows except fillers and well taps, the decaps included."
puts $report "The limit is at least 5%.\n"
puts $report [format "%-20s %8s %12s" Cell Count "Area (um2)"]
foreach name [lsort [dict keys $decap_masters]] {
  lassign [dict get $decap_masters $name] count area
  puts $report [format "%-20s %8d %12.0f" $name $count $area]
  incr decap_cells $count
  set decap_area [expr { $decap_area + $area }]
}
puts $report [format "%-20s %8d %12.0f" total $decap_cells $decap_area]
puts $report [format "\nOther standard cells: %d, %.0f um2 (fillers and well taps not counted)" $other_cells $other_area]
puts $report [format "Decap share of the standard-cell area (decaps included): %.2f%%" \
  [expr { 100.0 * $decap_area / ($decap_area + $other_area) }]]
puts $report [format "Decap area over the other standard cells: %.2f%%" [expr { 100.0 * $decap_area / $other_area }]]
puts $report "\nscripts/layout_checks.tcl:\n  $verdict(decap_share)"
close $report

# Spare-cell groups: bounding box, centre and cells
set report [open $report_dir/spare_cell_report.txt w]
puts $report "Spare-cell groups of gregale, run $run, [file tail $database]\n"
puts $report "Every cell must lie within 200 um of a group. The distance runs from the"
puts $report "cell's centre to the nearest point of a group's bounding box.\n"
puts $report "scripts/layout_checks.tcl:\n  $verdict(spare_reach)\n"
puts $report [format "%-6s %-26s %-22s %5s  %s" Group "Box (um)" "Centre (um)" Cells Masters]
foreach group [lsort -integer [dict keys $spares]] {
  set insts [dict get $spares $group]
  set x0 inf
  set y0 inf
  set x1 -inf
  set y1 -inf
  set masters [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr { min($x0, [$box xMin]) }]
    set y0 [expr { min($y0, [$box yMin]) }]
    set x1 [expr { max($x1, [$box xMax]) }]
    set y1 [expr { max($y1, [$box yMax]) }]
    dict incr masters [[$inst getMaster] getName]
  }
  set kinds [lmap name [lsort [dict keys $masters]] { format "%s x%d" $name [dict get $masters $name] }]
  puts $report [format "%-6s %-26s %-22s %5d  %s" $group \
    [format "%.1f %.1f %.1f %.1f" [um $x0] [um $y0] [um $x1] [um $y1]] \
    [format "%.1f, %.1f" [um [expr { ($x0 + $x1) / 2.0 }]] [um [expr { ($y0 + $y1) / 2.0 }]]] \
    [llength $insts] [join $kinds {, }]]
}
close $report
puts "layout-report: [dict size $decap_masters] decap masters, [dict size $spares] spare groups"

if { [string match FAIL* $verdict(decap_share)] || [string match FAIL* $verdict(spare_reach)] } {
  puts "FAIL layout-report: a decap or spare-cell check failed"
  exit 1
}
