set view $::env(VIEW)
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set source $::env(VIEWS_SOURCE)

# LEF ABSTRACT
# write_abstract_lef gives the size, the signal pins and the M8 and M9
# straps as supply pins, but its obstructions either leave the gaps
# between the block's wires open or cover the pins. Its obstructions are
# replaced by the whole die on M1 to M9, less each pin, and less one
# minimum spacing around each signal pin for its connection.
proc obstruction_rects { die holes } {
  lassign $die die_x0 die_y0 die_x1 die_y1
  set cuts [list $die_y0 $die_y1]
  foreach hole $holes {
    lappend cuts [expr {max($die_y0, [lindex $hole 1])}] [expr {min($die_y1, [lindex $hole 3])}]
  }
  set cuts [lsort -integer -unique $cuts]
  set rects {}
  set open {}
  for {set i 0} {$i < [llength $cuts] - 1} {incr i} {
    set y0 [lindex $cuts $i]
    set y1 [lindex $cuts [expr {$i + 1}]]
    set spans {}
    foreach hole $holes {
      lassign $hole x0 hy0 x1 hy1
      if { $hy0 < $y1 && $hy1 > $y0 } {
        lappend spans [list [expr {max($die_x0, $x0)}] [expr {min($die_x1, $x1)}]]
      }
    }
    set free {}
    set x $die_x0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x0 x1
      if { $x0 > $x } {
        lappend free [list $x $x0]
      }
      set x [expr {max($x, $x1)}]
    }
    if { $x < $die_x1 } {
      lappend free [list $x $die_x1]
    }
    # Stack a span on the one below when both have the same x extent
    set next {}
    foreach span $free {
      if { [dict exists $open $span] } {
        dict set next $span [dict get $open $span]
      } else {
        dict set next $span $y0
      }
    }
    dict for {span start} $open {
      if { ![dict exists $next $span] } {
        lappend rects [list [lindex $span 0] $start [lindex $span 1] $y0]
      }
    }
    set open $next
  }
  dict for {span start} $open {
    lappend rects [list [lindex $span 0] $start [lindex $span 1] $die_y1]
  }
  return $rects
}

if { $view == "lef" } {
  read_db $source/6_final.odb
  set tech [ord::get_db_tech]
  set nm_per_dbu [expr {1000.0 / [$tech getDbUnitsPerMicron]}]
  write_abstract_lef -bloat_occupied_layers $work/abstract.lef

  set stream [open $work/abstract.lef]
  set lines [split [read $stream] "\n"]
  close $stream

  set kept {}
  set holes {}
  set in_obstruction 0
  foreach line $lines {
    if { [regexp {^\s*PIN\s+(\S+)} $line -> pin] } {
      set use SIGNAL
    } elseif { [regexp {^\s*USE\s+(\w+)} $line -> use] } {
    } elseif { [regexp {^\s*LAYER\s+(\S+)} $line -> layer] && !$in_obstruction } {
    } elseif { [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1] && !$in_obstruction } {
      set rect [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * 1000)} }]
      if { $use == "SIGNAL" } {
        set spacing [expr {round([[$tech findLayer $layer] getSpacing] * $nm_per_dbu)}]
        lassign $rect x0 y0 x1 y1
        set rect [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
      }
      dict lappend holes $layer $rect
    }
    if { [regexp {^\s*OBS\s*$} $line] } {
      set in_obstruction 1
    }
    if { $in_obstruction && [regexp {^\s*END\s*$} $line] } {
      set in_obstruction 0
      continue
    }
    if { !$in_obstruction } {
      lappend kept $line
    }
  }

  set die [[ord::get_db_block] getDieArea]
  set die_nm [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {round($value * $nm_per_dbu)} }]
  set obstruction [list "  OBS"]
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    set layer_holes [expr {[dict exists $holes $layer] ? [dict get $holes $layer] : {}}]
    lappend obstruction "    LAYER $layer ;"
    foreach rect [obstruction_rects $die_nm $layer_holes] {
      lappend obstruction [format "      RECT %.3f %.3f %.3f %.3f ;" {*}[lmap value $rect { expr {$value / 1000.0} }]]
    }
  }
  lappend obstruction "  END"

  set end [lsearch -exact $kept "END rtu"]
  if { $end < 0 } {
    error "no END rtu in the abstract"
  }
  set stream [open $views/rtu.lef w]
  puts $stream [join [concat [lrange $kept 0 [expr {$end - 1}]] $obstruction [lrange $kept $end end]] "\n"]
  close $stream
  exit
}

# FAST CORNER PARASITICS
# The platform's extraction rules hold a single model and no minimum RC
# corner, so this extraction uses the model that the flow used for
# 6_final.spef and gives the same values.
if { $view == "spef" } {
  read_db $source/6_final.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views/rtu_ff.spef
  exit
}

# TIMING SESSIONS
# Each corner is loaded alone, because with several corners loaded the
# fast model takes the slow clock-to-output and hides hold at the top.
set corner $::env(VIEW_CORNER)
set libraries [dict get [list ss $::env(SLOW_LIB_FILES) ff $::env(FAST_LIB_FILES)] $corner]
define_corners $corner
foreach library $libraries {
  read_liberty -corner $corner $library
}
read_db $source/6_final.odb
read_spef [expr {$corner == "ss" ? "$source/6_final.spef" : "$views/rtu_ff.spef"}]
set ::clock_tree_built 1

# TIMING MODEL
# write_timing_model counts the driving cell of each input into every arc,
# which the top then counts a second time, so the SDC is read without it.
set stream [open $::env(CONSTRAINTS_DIR)/func.sdc]
set text [read $stream]
close $stream
set model_sdc $work/model_func_$corner.sdc
set stream [open $model_sdc w]
set drivers {}
foreach line [split $text "\n"] {
  if { [string match set_driving_cell* $line] } {
    lappend drivers $line
  } else {
    puts $stream $line
  }
}
close $stream
read_sdc $model_sdc
set model $work/rtu_$corner.raw.lib
write_timing_model -library_name rtu_$corner -cell_name rtu $model

# The model has no header and gives the standard-cell area, so the
# assumptions go in a comment and the area becomes the die's.
set die [[ord::get_db_block] getDieArea]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
set die_area [expr {double([$die dx]) * [$die dy] / $microns / $microns}]
set stream [open $model]
set text [read $stream]
close $stream
if { ![regsub {\n([ \t]*)area[ \t]*:[ \t]*[0-9.]+[ \t]*;?} $text [format "\n\\1area : %.3f;" $die_area] text] } {
  error "no area in $model"
}

# The supply ports come out as signal inputs, so they become pg_pins.
if { ![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage] } {
  error "no nom_voltage in $model"
}
set voltage_maps {}
foreach net [[ord::get_db_block] getNets] {
  set type [$net getSigType]
  if { $type ni {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  set pg_type [expr {$type == "POWER" ? "primary_power" : "primary_ground"}]
  set pin_group "pin\\(\"$name\"\\) \\{\[^\}\]*\\}"
  set pg_pin "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $pg_type;\n    }"
  if { ![regsub $pin_group $text $pg_pin text] } {
    error "no pin $name in $model"
  }
  lappend voltage_maps [format "  voltage_map (%s, %s);" $name [expr {$type == "POWER" ? $voltage : "0.0"}]]
}
regsub {(\n[ \t]*nom_voltage[^\n]*)} $text "\\1\n[join $voltage_maps "\n"]" text
set header [string map [list CORNER [string toupper $corner] LIBRARIES [join [lmap library $libraries { file tail $library }] "\n     "]] {/*
   Timing model of rtu at CORNER, written by flow/views.tcl with OpenSTA's
   write_timing_model from the routed block, its SPEF and constraints/func.sdc.
   write_timing_model has no header option, so the script adds this comment
   to its output, sets the area to the die area and turns the supply ports
   into pg_pins.

   Assumptions:
   - Functional mode only: scan_en is held at 0, so the scan chains are not
     modelled. Shift mode is timed flat with rtu.v, the SPEF and
     rtu_shift_*.sdc.
   - Inputs and clock pins are driven by an ideal edge (no driving cell, no
     input transition). The top adds its own driver delay and slew.
   - Setup and hold of each input are single values: the worst over every
     register that the input reaches, relative to the rising edge at the
     clock pin, with the routed clock tree's insertion delay included.
   - Clock-to-output arcs include the tree's insertion delay and are indexed
     by the output load. clk and lite_clk carry their insertion delay as
     min_clock_tree_path and max_clock_tree_path.
   - No on-chip variation: write_timing_model sets the SDC's 5% derates and
     the 10% derate of the SRAMs aside, and the clock uncertainty is not in
     the arcs. The top applies its own derates and uncertainty.
   - The SRAM views are typical-only, so arcs through the SRAMs are estimates.

   Libraries:
     LIBRARIES
*/
}]
set stream [open $views/rtu_$corner.lib w]
puts -nonewline $stream "$header$text"
close $stream

# STANDALONE SDC
# The project's SDC counts each budget from the register whose clock
# arrival is nearest the mean, named as a reference pin by the sign-off
# helper. Here the arrivals of that register at this corner, late and
# early with the derates as sign-off times them, are added into each
# budget, so the files need nothing but the netlist and the SPEF. Both
# modes take the arrivals of the functional mode, since the trees are the
# same.
foreach line $drivers {
  eval $line
}
set arrivals {}
foreach clock [all_clocks] {
  set name [get_property $clock name]
  set reference [lindex [at_mean_arrival $name] end]
  dict set arrivals $name [list [mean_clock_arrival $name] [get_full_name $reference] \
    [get_property $reference arrival_max_rise] [get_property $reference arrival_min_rise]]
}

foreach mode {func shift} {
  set stream [open $::env(CONSTRAINTS_DIR)/$mode.sdc]
  set lines [split [read $stream] "\n"]
  close $stream

  set references {}
  foreach line $lines {
    if { [regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $line -> variable clock] } {
      dict set references $variable $clock
    }
  }

  set output [list "# Written by flow/views.tcl from constraints/$mode.sdc for the routed block at [string toupper $corner]." ""]
  foreach line $lines {
    if { [regexp {^\s*source\s} $line] } {
      lappend output "# The routed clock trees are in the netlist and the SPEF. Every port"
      lappend output "# budget counts from the register nearest the mean arrival of its"
      lappend output "# clock, late for input setup and output hold, early for the others."
      dict for {variable clock} $references {
        lassign [dict get $arrivals $clock] mean pin late early
        lappend output [format "# %s %.1f ps after its pin." $clock $mean]
        lappend output [format "# %s counts from %s, %.1f ps late and %.1f ps early." $clock $pin $late $early]
      }
      lappend output "set_propagated_clock \[all_clocks\]"
    } elseif { [regexp {^\s*set\s+\w+\s+\[at_mean_arrival} $line] } {
    } elseif { [regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.*)$} $line -> indent command variable side budget ports] } {
      lassign [dict get $arrivals [dict get $references $variable]] mean pin late early
      set clock [dict get $references $variable]
      set arrival [expr {($command == "set_input_delay") == ($side == "max") ? $late : $early}]
      set delay [expr {$command == "set_input_delay" ? $budget + $arrival : $budget - $arrival}]
      lappend output [format "%s%s -clock %s -%s %.1f %s" $indent $command $clock $side $delay $ports]
    } else {
      lappend output $line
    }
  }
  set text [join $output "\n"]
  foreach word {at_mean_arrival mean_clock_arrival /opt/ {{*}$}} {
    if { [string first $word $text] >= 0 } {
      error "the standalone $mode SDC still holds $word"
    }
  }
  set stream [open $views/rtu_${mode}_$corner.sdc w]
  puts -nonewline $stream $text
  close $stream
}
