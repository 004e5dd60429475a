set failures 0
proc fail { message } {
  global failures
  puts "FAIL $message"
  incr failures
}
proc stop { message } {
  puts "FAIL unreadable: $message"
  exit 2
}
proc read_text { path } {
  if { ![file readable $path] } {
    stop "$path does not exist"
  }
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

foreach name {VIEWS_DIR CORNER LIB_FILES SIGNED_DIR SIGNOFF_DIR TECH_LEF FLOW_SETTINGS} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    stop "$name is not set"
  }
}
set views $::env(VIEWS_DIR)
set corner $::env(CORNER)
set signoff_corner [string toupper $corner]
set signed $::env(SIGNED_DIR)

# VIEWS PRESENT
set missing 0
foreach name {rtu.gds rtu.lef rtu_ss.lib rtu_ff.lib rtu.v rtu_ss.spef rtu_ff.spef
              rtu_func_ss.sdc rtu_func_ff.sdc rtu_shift_ss.sdc rtu_shift_ff.sdc} {
  if { ![file exists $views/$name] || [file size $views/$name] == 0 } {
    fail "view $name is missing from $views"
    incr missing
  }
}
if { $missing } {
  puts "views readback $signoff_corner: FAIL ($failures)"
  exit 1
}

# SIGN-OFF REPORT OF THE SAME DATABASE
# Sign-off's figures count only if its report was made from the signed
# database, and the GDS view must be the stream that its decks judged.
package require json
set report [json::json2dict [read_text $::env(SIGNOFF_DIR)/report.json]]
set hashes {}
dict for {path hash} [dict get $report inputs] {
  dict set hashes [file tail $path] $hash
}
foreach {view signed_file} [list $signed/6_final.odb 6_final.odb $views/rtu.gds 6_final.gds] {
  if { ![dict exists $hashes $signed_file] } {
    stop "sign-off's report lists no $signed_file"
  }
  set hash [lindex [exec sha256sum $view] 0]
  if { $hash != [dict get $hashes $signed_file] } {
    fail "$view is not the $signed_file that sign-off's report judged"
  }
}
set checks [dict get $report checks]
set deck_status [lmap deck {drc lvs} { format "%s %s" $deck [dict get $checks $deck status] }]

# SIGNED DATABASE PINS
set def [open $signed/6_final.def]
set database_pins {}
set database_shapes {}
set die {}
set in_pins 0
set pin ""
while { [gets $def line] >= 0 } {
  if { [regexp {^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> x0 y0 x1 y1] } {
    set die [list $x0 $y0 $x1 $y1]
  } elseif { [regexp {^PINS } $line] } {
    set in_pins 1
  } elseif { [regexp {^END PINS} $line] } {
    break
  } elseif { $in_pins } {
    if { [regexp {^\s*- (\S+) .*\+ DIRECTION (\w+)} $line -> pin direction] } {
      dict set database_pins $pin direction $direction
      set shapes {}
    } elseif { [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1] } {
      lappend shapes [list $layer $x0 $y0 $x1 $y1]
    }
    if { [regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)} $line -> px py orient] } {
      foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        set cx [expr {($x0 + $x1) / 2.0}]
        set cy [expr {($y0 + $y1) / 2.0}]
        set offset [dict get {N {$cx $cy} S {-$cx -$cy} W {-$cy $cx} E {$cy -$cx} FN {-$cx $cy} FS {$cx -$cy} FW {$cy $cx} FE {-$cy -$cx}} $orient]
        lassign [subst $offset] dx dy
        dict lappend database_shapes $pin [list $layer [expr {round($px + $dx)}] [expr {round($py + $dy)}]]
      }
      set shapes {}
    }
  }
}
close $def
if { $die == {} || [dict size $database_pins] == 0 } {
  stop "no die area or pins in $signed/6_final.def"
}

# LEF PINS
set lef_pins {}
set lef_rects {}
set size {}
set pin ""
set in_obstruction 0
foreach line [split [read_text $views/rtu.lef] "\n"] {
  if { [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height] } {
    set size [list $width $height]
  } elseif { [regexp {^\s*PIN\s+(\S+)} $line -> pin] } {
  } elseif { [regexp {^\s*DIRECTION\s+(\w+)} $line -> direction] && $pin != "" } {
    dict set lef_pins $pin direction $direction
  } elseif { [regexp {^\s*USE\s+(\w+)} $line -> use] && $pin != "" } {
    dict set lef_pins $pin use $use
  } elseif { [regexp {^\s*LAYER\s+(\S+)} $line -> layer] } {
  } elseif { [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1] && $pin != "" } {
    dict lappend lef_rects $pin [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * 1000)} }]]
  } elseif { [regexp {^\s*END\s+(\S+)} $line -> name] && $name == $pin } {
    set pin ""
  }
}
if { $size == {} || [dict size $lef_pins] == 0 } {
  stop "no size or pins in $views/rtu.lef"
}

# SIZE
set outline {}
foreach line [split [read_text $::env(FLOW_SETTINGS)] "\n"] {
  if { [regexp {^\s*export\s+DIE_AREA\s*=\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1] } {
    set outline [list [expr {round(($x1 - $x0) * 1000)}] [expr {round(($y1 - $y0) * 1000)}]]
  }
}
if { $outline == {} } {
  stop "no DIE_AREA in $::env(FLOW_SETTINGS)"
}
set lef_size [lmap value $size { expr {round($value * 1000)} }]
set database_size [list [expr {[lindex $die 2] - [lindex $die 0]}] [expr {[lindex $die 3] - [lindex $die 1]}]]
if { $lef_size != $outline || $database_size != $outline } {
  fail "size: LEF [join $size { x }] um, database [join [lmap v $database_size { expr {$v / 1000.0} }] { x }] um, outline [join [lmap v $outline { expr {$v / 1000.0} }] { x }] um"
}
lassign $lef_size width height

# PIN SETS
# The LEF is held to the signed database, and both timing models and the
# netlist to the LEF.
set netlist_pins {}
set netlist [read_text $views/rtu.v]
set netlist_start [string first "\nmodule rtu " "\n$netlist"]
if { $netlist_start < 0 } {
  stop "no module rtu in $views/rtu.v"
}
foreach line [split [string range $netlist $netlist_start end] "\n"] {
  if { [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;} $line -> direction high low name] } {
    if { $high == "" } {
      dict set netlist_pins $name $direction
    } else {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        dict set netlist_pins "$name\[$bit\]" $direction
      }
    }
  } elseif { [regexp {^\s*endmodule} $line] } {
    break
  }
}

proc liberty_pins { path } {
  set pins {}
  set pin ""
  foreach line [split [read_text $path] "\n"] {
    if { [regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin] } {
    } elseif { [regexp {^\s*direction\s*:\s*(\w+)} $line -> direction] && $pin != "" } {
      dict set pins $pin $direction
      set pin ""
    }
  }
  return $pins
}

set signal_pins [lsort [dict keys [dict filter $lef_pins script {name entry} { expr {[dict get $entry use] == "SIGNAL"} }]]]
set supply_pins [lsort [dict keys [dict filter $lef_pins script {name entry} { expr {[dict get $entry use] != "SIGNAL"} }]]]
set pin_failures 0
foreach {label other} [list database [lsort [dict keys $database_pins]] \
                            netlist [lsort [dict keys $netlist_pins]] \
                            rtu_ss.lib [lsort [dict keys [liberty_pins $views/rtu_ss.lib]]] \
                            rtu_ff.lib [lsort [dict keys [liberty_pins $views/rtu_ff.lib]]]] {
  set reference [expr {$label == "database" ? [concat $signal_pins $supply_pins] : $signal_pins}]
  set reference [lsort $reference]
  foreach name $reference {
    if { [lsearch -exact -sorted $other $name] < 0 } {
      fail "pins: $name is in the LEF but not in the $label"
      incr pin_failures
    }
  }
  foreach name $other {
    if { [lsearch -exact -sorted $reference $name] < 0 } {
      fail "pins: $name is in the $label but not in the LEF"
      incr pin_failures
    }
  }
}
foreach {label pins} [list rtu_ss.lib [liberty_pins $views/rtu_ss.lib] rtu_ff.lib [liberty_pins $views/rtu_ff.lib] netlist $netlist_pins] {
  foreach name $signal_pins {
    set direction [string tolower [dict get $lef_pins $name direction]]
    if { [dict exists $pins $name] && [dict get $pins $name] != $direction } {
      fail "pins: $name is $direction in the LEF and [dict get $pins $name] in the $label"
      incr pin_failures
    }
  }
}

# PIN PLACES
# Each LEF shape must stand where the database has it, each signal pin on
# the edge that the specification gives its group, on M2 to M7, and each
# supply pin on M8 or M9.
set sides {edge_* west load_* west acc_* east * north}
set side_count {west 0 east 0 north 0 south 0}
set layer_count {}
foreach name [concat $signal_pins $supply_pins] {
  if { ![dict exists $database_pins $name] } {
    continue
  }
  set shapes [expr {[dict exists $database_shapes $name] ? [dict get $database_shapes $name] : {}}]
  foreach rect [dict get $lef_rects $name] {
    lassign $rect layer x0 y0 x1 y1
    set centre [list $layer [expr {round(($x0 + $x1) / 2.0)}] [expr {round(($y0 + $y1) / 2.0)}]]
    if { [lsearch -exact $shapes $centre] < 0 } {
      fail "pins: $name has a $layer shape at ([expr {[lindex $centre 1] / 1000.0}], [expr {[lindex $centre 2] / 1000.0}]) that the database does not have"
      incr pin_failures
    }
    if { $name in $supply_pins } {
      if { $layer ni {M8 M9} } {
        fail "pins: supply $name has a shape on $layer"
        incr pin_failures
      }
      continue
    }
    set side [expr {$x0 == 0 ? "west" : $x1 == $width ? "east" : $y1 == $height ? "north" : $y0 == 0 ? "south" : "inside"}]
    foreach {pattern wanted} $sides {
      if { [string match $pattern $name] } {
        break
      }
    }
    if { $side != $wanted } {
      fail "pins: $name is on the $side edge, and its group belongs on the $wanted edge"
      incr pin_failures
    }
    if { $layer ni {M2 M3 M4 M5 M6 M7} } {
      fail "pins: $name is on $layer"
      incr pin_failures
    }
    dict incr side_count $side
    dict incr layer_count "$side $layer"
  }
}
if { [llength $signal_pins] + [llength $supply_pins] != [dict size $database_pins] } {
  fail "pins: the LEF has [expr {[llength $signal_pins] + [llength $supply_pins]}] pins and the database [dict size $database_pins]"
  incr pin_failures
}

# EMPTY TOP
# Every pin of the macro goes to a top port of the same name, so that the
# standalone SDC of the corner applies to the top unchanged.
set buses {}
foreach name $signal_pins {
  if { [regexp {^(\w+)\[(\d+)\]$} $name -> bus bit] } {
    dict set buses $bus [expr {[dict exists $buses $bus] ? max([dict get $buses $bus], $bit) : $bit}]
  } else {
    dict set buses $name -1
  }
}
set work [file join $views work]
file mkdir $work
set top_file $work/readback_top_$corner.v
set stream [open $top_file w]
puts $stream "module rtu_top ([join [dict keys $buses] {, }]);"
dict for {bus high} $buses {
  set member [expr {$high < 0 ? $bus : "$bus\[0\]"}]
  set direction [string tolower [dict get $lef_pins $member direction]]
  puts $stream "  $direction [expr {$high < 0 ? "" : "\[$high:0\] "}]$bus;"
}
puts $stream "  rtu u_rtu ([join [lmap bus [dict keys $buses] { format ".%s(%s)" $bus $bus }] {, }]);"
puts $stream "endmodule"
close $stream

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_liberty $views/rtu_$corner.lib
read_lef $::env(TECH_LEF)
read_lef $views/rtu.lef
read_verilog $top_file
link_design rtu_top
read_sdc $views/rtu_func_$corner.sdc

# TIMING AGAINST SIGN-OFF
# Sign-off's worst slack over each bus in mode func at this corner, from
# its table of endpoints, against the slack that the model gives in the
# empty top under the standalone SDC. Both count from the same budgets.
set signoff_slacks {}
set table $::env(SIGNOFF_DIR)/timing/func/$signoff_corner/sta.tsv
foreach line [split [read_text $table] "\n"] {
  set fields [split $line "\t"]
  if { [lindex $fields 0] != "slack" } {
    continue
  }
  lassign $fields - side type - slack endpoint startpoint
  dict lappend signoff_slacks "$side $type" [list $startpoint $endpoint [expr {$slack * 1000.0}]]
}
if { [dict size $signoff_slacks] == 0 } {
  stop "no slack lines in $table"
}

proc signoff_worst { slacks key pattern by_start } {
  set worst ""
  if { ![dict exists $slacks $key] } {
    return ""
  }
  foreach entry [dict get $slacks $key] {
    lassign $entry startpoint endpoint slack
    if { [regexp "^$pattern\\\[\\d+\\\]\$" [expr {$by_start ? $startpoint : $endpoint}]] } {
      set worst [expr {$worst == "" ? $slack : min($worst, $slack)}]
    }
  }
  return $worst
}

proc model_worst { side direction ports } {
  set paths [find_timing_paths -$direction [get_ports $ports] -path_delay $side -group_path_count 1]
  if { [llength $paths] == 0 } {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

set rows {}
foreach {label ports side direction signoff_key by_start} {
  "edge_tdata setup"             {edge_tdata[*]} max from {max setup} 1
  "edge_tdata hold"              {edge_tdata[*]} min from {min hold} 1
  "acc_tdata clock-to-output max" {acc_tdata[*]} max to {max output setup} 0
  "acc_tdata clock-to-output min" {acc_tdata[*]} min to {min output hold} 0
  "csr_rdata clock-to-output max" {csr_rdata[*]} max to {max output setup} 0
  "csr_rdata clock-to-output min" {csr_rdata[*]} min to {min output hold} 0
} {
  set model [model_worst $side $direction $ports]
  set reference [signoff_worst $signoff_slacks $signoff_key [string range $ports 0 end-3] $by_start]
  if { $model == "" || $reference == "" } {
    fail "timing: no $label path in the [expr {$model == "" ? "model" : "sign-off table"}]"
    continue
  }
  lappend rows [list "$label slack" $model $reference]
}

# Insertion delays: the model's clock tree arcs, the arrival that each
# standalone SDC counts from, and sign-off's mean arrival.
set liberty [read_text $views/rtu_$corner.lib]
set figures [dict get $report figures]
foreach clock {clk lite_clk} {
  set pin_start [string first "pin(\"$clock\")" $liberty]
  set pin_text [string range $liberty $pin_start [expr {$pin_start + 1200}]]
  set tree {}
  foreach kind {min max} {
    if { ![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[-0-9.\]+)\"\\)" $pin_text -> value] } {
      stop "no ${kind}_clock_tree_path on $clock in rtu_$corner.lib"
    }
    lappend tree [format %.1f $value]
  }
  foreach mode {func shift} {
    set figure clock_arrival_${clock}_${mode}_${signoff_corner}_ns
    if { ![dict exists $figures $figure] } {
      stop "sign-off's report has no figure $figure"
    }
    set mean [expr {[dict get $figures $figure] * 1000.0}]
    if { $mode == "func" } {
      lappend rows [list "$clock insertion, model min and max" [join $tree " to "] $mean]
    }
    set sdc_text [read_text $views/rtu_${mode}_$corner.sdc]
    if { [regexp -line {^\s*source\s} $sdc_text] || [string first /opt/ $sdc_text] >= 0 } {
      fail "sdc: rtu_${mode}_$corner.sdc sources a file"
    }
    if { ![regexp "# $clock (\[0-9.\]+) ps after its pin" $sdc_text -> resolved] } {
      stop "rtu_${mode}_$corner.sdc states no arrival of $clock"
    }
    lappend rows [list "$clock arrival in rtu_${mode}_$corner.sdc" $resolved $mean]
    if { abs($resolved - $mean) > 0.5 } {
      fail "sdc: rtu_${mode}_$corner.sdc counts $clock from $resolved ps, sign-off from [format %.1f $mean] ps"
    }
  }
}

# REPORT
puts ""
puts "Views readback at $signoff_corner against sign-off ([file tail $::env(SIGNOFF_DIR)], mode func)"
puts [format "%-40s %16s %12s %10s" Item "Views (ps)" "Sign-off" Difference]
foreach row $rows {
  lassign $row label model reference
  if { [string is double -strict $model] } {
    puts [format "%-40s %16.1f %12.1f %+10.1f" $label $model $reference [expr {$model - $reference}]]
  } else {
    puts [format "%-40s %16s %12.1f %10s" $label $model $reference ""]
  }
}
puts [format "%-40s %16s %12s" "Size (um)" [join $size " x "] [join [lmap v $database_size { format %.3f [expr {$v / 1000.0}] }] " x "]]
puts [format "%-40s %16d %12d" "Pins (signal and supply)" [expr {[llength $signal_pins] + [llength $supply_pins]}] [dict size $database_pins]]
dict for {key count} [lsort -stride 2 $layer_count] {
  puts [format "%-40s %16d" "Signal pins, $key" $count]
}
puts [format "%-40s %16s" "GDS and sign-off's decks" [join $deck_status ", "]]
puts "Arcs through the SRAMs rest on their typical-only views and are estimates."
puts "views readback $signoff_corner: [expr {$failures ? "FAIL" : "PASS"}] ($failures failures)"
exit [expr {$failures ? 1 : 0}]
