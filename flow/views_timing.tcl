# Hand-off timing views of gregale in OpenSTA: the modes' SDC, a Liberty
# model at each corner in func, and SDF at slow and fast

set project_root [file dirname [file dirname [file normalize [info script]]]]
set views_dir $::env(VIEWS_DIR)
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set io_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist

# Mode constraints
# Each mode's file as sign-off sources it, with the files that it sources
# written in place, and the clocks propagated, as sign-off times the
# routed tree.
proc inline_sdc { path } {
  set file [open $path]
  set text {}
  foreach line [split [read $file] \n] {
    if { [regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> name] } {
      append text "# $name\n[inline_sdc [file join [file dirname $path] $name]]\n"
    } else {
      append text $line\n
    }
  }
  close $file
  return [string trimright $text]\n
}
foreach mode {func shift mbist} {
  set sdc [open $views_dir/gregale_$mode.sdc w]
  puts $sdc "# gregale $mode mode, written by flow/views_timing.tcl from constraints/$mode.sdc\n"
  puts -nonewline $sdc [inline_sdc $project_root/constraints/$mode.sdc]
  puts $sdc "\n# Routed clock tree\nset_propagated_clock \[all_clocks\]"
  close $sdc
}

# One corner a session
# With several corners loaded, a generated clock's latency and the model's
# clock-to-output mix them (the fast view gets slow delays, which hides
# hold misses at the board), so views.mk runs this script once a corner.
if { ![info exists ::env(VIEWS_CORNER)] } {
  exit
}
set corner $::env(VIEWS_CORNER)
set corner_files {
  slow_1p08V_125C {slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ_1p20V_25C {typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast_1p32V_m40C {fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if { ![dict exists $corner_files $corner] } {
  error "unknown corner $corner"
}
lassign [dict get $corner_files $corner] io_corner sram_corner
read_liberty $platform_lib/sg13g2_stdcell_$corner.lib
read_liberty $io_lib/sg13g2_io_$io_corner.lib
read_liberty ${sram_lib}_$sram_corner.lib

read_verilog $views_dir/gregale.v
link_design gregale
read_spef $views_dir/gregale_$corner.spef

# The model is written without the board's driving cell on the inputs,
# which write_timing_model would count into every input arc.
set text [inline_sdc $project_root/constraints/func.sdc]
set model_sdc $views_dir/logs/gregale_func_model.sdc
set file [open $model_sdc w]
foreach line [split $text \n] {
  if { ![regexp {^\s*set_driving_cell\s} $line] } {
    puts $file $line
  }
}
puts $file "set_propagated_clock \[all_clocks\]"
close $file
read_sdc $model_sdc

# Die size, from the abstract
set lef [open $views_dir/gregale.lef]
if { ![regexp {\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} [read $lef] -> width height] } {
  error "$views_dir/gregale.lef has no SIZE"
}
close $lef

# Order of the timing groups
# write_timing_model writes a pin's timing() groups in no fixed order: in
# run release-1 the slow model's two out_clk arcs came out in the opposite
# order to rebuild-10's, with the same values, and sign-off's rebuilt
# check, which compares the files entry by entry, failed on them. Each
# pin's timing() groups are therefore written sorted by related pin,
# timing type, timing sense and condition, and then by their whole text.

# Index of the brace that closes the one at index open
proc matching_brace { text open } {
  set depth 0
  set length [string length $text]
  for { set i $open } { $i < $length } { incr i } {
    set char [string index $text $i]
    if { $char eq "\{" } {
      incr depth
    } elseif { $char eq "\}" } {
      incr depth -1
      if { $depth == 0 } {
        return $i
      }
    }
  }
  error "unbalanced braces from index $open"
}

# A pin group's body with its timing() groups in a fixed order: by related
# pin, timing type, timing sense and then their whole text
proc sort_timing_groups { body } {
  set pattern {\n[ \t]*timing\(\)\s*\{}
  set pieces {}
  set groups {}
  set pos 0
  while { [regexp -indices -start $pos $pattern $body match] } {
    lassign $match start open
    set close [matching_brace $body $open]
    lappend pieces [string range $body $pos [expr { $start - 1 }]]
    set group [string range $body $start $close]
    set key {}
    foreach attribute {related_pin timing_type timing_sense when} {
      if { [regexp "\\n\[ \\t\]*$attribute\\s*:\\s*(\[^;\\n\]*);" $group -> value] } {
        lappend key $value
      } else {
        lappend key {}
      }
    }
    lappend groups [list [join $key \t] $group]
    set pos [expr { $close + 1 }]
  }
  set tail [string range $body $pos end]
  set sorted [lsort -command compare_groups $groups]
  set out {}
  foreach piece $pieces group $sorted {
    append out $piece [lindex $group 1]
  }
  return $out$tail
}
proc compare_groups { a b } {
  set order [string compare [lindex $a 0] [lindex $b 0]]
  if { $order == 0 } {
    set order [string compare [lindex $a 1] [lindex $b 1]]
  }
  return $order
}

proc canonical_timing_order { text } {
  set pattern {\n[ \t]*pin\("[^"]*"\)\s*\{}
  set out {}
  set pos 0
  while { [regexp -indices -start $pos $pattern $text match] } {
    lassign $match start open
    set close [matching_brace $text $open]
    append out [string range $text $pos $open]
    append out [sort_timing_groups [string range $text [expr { $open + 1 }] [expr { $close - 1 }]]]
    set pos $close
  }
  append out [string range $text $pos end]
  return $out
}

# Liberty model
# The model's area is the die's, in place of the sum of the cells.
set path $views_dir/gregale_$corner.lib
write_timing_model -library_name gregale_$corner -cell_name gregale $path
set file [open $path]
set text [read $file]
close $file
if { [regsub {\n(\s*)area\s*:\s*[0-9.]+\s*;?\s*\n} $text "\n\\1area : [expr { $width * $height }] ;\n" text] != 1 } {
  error "$path has no cell area to set"
}
set text [canonical_timing_order $text]
set file [open $path w]
puts $file "/* gregale at $corner in func, written by flow/views_timing.tcl (OpenSTA write_timing_model) from 6_final.v and its extracted parasitics, one corner loaded, inputs without a driving cell */"
puts -nonewline $file $text
close $file

# SDF for the netlist simulations
# The typical field holds the mean of the early and late delays, which is
# the field that Icarus annotates. The SDF keeps the SDC's driving cells.
if { $corner ne "typ_1p20V_25C" } {
  read_sdc $views_dir/gregale_func.sdc
  write_sdf -include_typ -no_timestamp -no_version $views_dir/gregale_$corner.sdf
}
