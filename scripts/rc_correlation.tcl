proc stop { message } {
  puts "FAIL rc_correlation: $message"
  exit 2
}

# SETTINGS
set phase [expr {[info exists ::env(RC_PHASE)] ? $::env(RC_PHASE) : "estimate"}]
foreach name {FLOW_HOME GRT_DB FINAL_DB FINAL_SPEF GRT_SDC FINAL_SDC PLATFORM_RC RC_WORK_DIR} {
  if { ![info exists ::env($name)] || ![file exists $::env($name)] } {
    stop "$name does not name an existing file or folder"
  }
}
foreach name {SLOW_LIB_FILES FAST_LIB_FILES} {
  if { ![info exists ::env($name)] || [llength $::env($name)] == 0 } {
    stop "$name is empty"
  }
  foreach file $::env($name) {
    if { ![file readable $file] } {
      stop "$name names $file, which cannot be read"
    }
  }
}
set calibration ""
if { [info exists ::env(RC_CALIBRATION)] && $::env(RC_CALIBRATION) != "" } {
  set calibration $::env(RC_CALIBRATION)
  if { ![file readable $calibration] } {
    stop "RC_CALIBRATION names $calibration, which cannot be read"
  }
}
set endpoint_count [expr {[info exists ::env(RC_ENDPOINTS)] ? $::env(RC_ENDPOINTS) : 200}]
set layers {M1 M2 M3 M4 M5 M6 M7}
set routed_data [file join $::env(RC_WORK_DIR) routed.data]

# LIBRARIES
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
define_corners slow fast
foreach corner {slow fast} {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}

# Per net: class, sorted pin names, wire capacitance (F) and the wire delay
# (s) from the driver to each load at the slow corner.
proc net_records {} {
  set records {}
  set slow [sta::find_scene slow]
  sta::worst_slack_cmd max
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set sta_net [sta::find_net [$net getName]]
    if { $sta_net == "NULL" } {
      continue
    }
    set names {}
    set drivers {}
    set loads {}
    set pins [$sta_net pin_iterator]
    while { [$pins has_next] } {
      set pin [$pins next]
      lappend names [get_full_name $pin]
      if { [$pin is_driver] } {
        lappend drivers $pin
      } elseif { [$pin is_load] } {
        lappend loads $pin
      }
    }
    $pins finish
    if { [llength $drivers] != 1 || [llength $loads] == 0 } {
      continue
    }
    set delays {}
    set driver_path [sta::vertex_worst_arrival_path_rf [lindex [[lindex $drivers 0] vertices] 0] rise max]
    if { $driver_path != "NULL" } {
      set driver_arrival [$driver_path arrival]
      foreach load $loads {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$load vertices] 0] rise max]
        if { $path != "NULL" } {
          lappend delays [get_full_name $load] [expr {[$path arrival] - $driver_arrival}]
        }
      }
    }
    set class [expr {[$net getSigType] == "CLOCK" ? "clock" : "signal"}]
    dict set records [$net getName] [list $class [join [lsort $names] " "] \
      [$sta_net wire_capacitance $slow max] $delays]
  }
  return $records
}

# Per endpoint of the worst paths: slack, launch arrival at the start point
# (clock edge, insertion and clock to output), capture insertion and the
# delay from the start point to the endpoint (s).
proc endpoint_records { corner side } {
  set records {}
  foreach end [find_timing_paths -path_delay $side -corner $corner \
                 -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set launch [[[$end path] start_path] arrival]
    dict set records [get_full_name [$end pin]] [list [$end slack] $launch \
      [$end target_clk_delay] [expr {[$end data_arrival_time] - $launch}]]
  }
  if { [dict size $records] == 0 } {
    stop "no $side paths at the $corner corner"
  }
  return $records
}

# Clock arrival at every register pin, by clock and corner (s).
proc insertion_records {} {
  set records {}
  foreach clock {clk lite_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    if { [dict size $pins] == 0 } {
      stop "$clock reaches no register"
    }
    dict for {pin corners} $pins {
      dict set records $clock [get_full_name $pin] $corners
    }
  }
  return $records
}

proc timing_records {} {
  return [list [endpoint_records slow max] [endpoint_records fast min] [insertion_records]]
}

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1

# ROUTED PHASE
if { $phase == "routed" } {
  read_db $::env(FINAL_DB)
  read_sdc $::env(FINAL_SDC)
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(FINAL_SPEF)
  }
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]

  # routed length per layer
  set decoder [odb::dbWireDecoder]
  set lengths {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { $wire == "NULL" } {
      continue
    }
    set per_layer [dict create {*}[concat {*}[lmap layer $::layers {list $layer 0.0}]]]
    $decoder begin $wire
    set previous ""
    while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
      if { $opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT } {
        set point [lrange [$decoder getPoint] 0 1]
        set layer [[$decoder getLayer] getName]
        if { $previous != "" && [dict exists $per_layer $layer] } {
          lassign $previous x0 y0
          lassign $point x1 y1
          dict set per_layer $layer [expr {[dict get $per_layer $layer] \
            + double(abs($x1 - $x0) + abs($y1 - $y0)) / $micron}]
        }
        set previous $point
      } elseif { $opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                               $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE] } {
        set previous ""
      }
    }
    dict set lengths [$net getName] [dict values $per_layer]
  }
  if { [dict size $lengths] == 0 } {
    stop "$::env(FINAL_DB) has no routed wires"
  }

  set nets [net_records]
  lassign [timing_records] setup hold insertion
  set stream [open $routed_data.part w]
  set unannotated 0
  dict for {name record} $nets {
    set sta_net [sta::find_net $name]
    set resistance [rsz::sum_parasitic_network_resist $sta_net]
    set length [expr {[dict exists $lengths $name] ? [dict get $lengths $name] : {}}]
    if { $length != "" && $resistance <= 0 } {
      incr unannotated
    }
    puts $stream [list net $name {*}$record $length $resistance]
  }
  if { $unannotated > 0.01 * [dict size $nets] } {
    stop "$unannotated routed nets have no resistance in $::env(FINAL_SPEF)"
  }
  puts $stream [list setup $setup]
  puts $stream [list hold $hold]
  puts $stream [list insertion $insertion]
  close $stream
  file rename -force $routed_data.part $routed_data
  exit 0
}

# ESTIMATE PHASE
# The routed design is read by a second openroad, one thread each, while
# this one estimates.
file delete -force $routed_data
set routed_log [file join $::env(RC_WORK_DIR) routed.log]
set routed_job [open "|env RC_PHASE=routed [info nameofexecutable] -threads 1 -no_init -exit [info script] >& $routed_log" w]

read_db $::env(GRT_DB)
read_sdc $::env(GRT_SDC)

proc platform_rc {} {
  source $::env(PLATFORM_RC)
  set_wire_rc -clock -layer M5
}
platform_rc
set slow [sta::find_scene slow]
set platform_r {}
set platform_c {}
foreach layer $layers {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  lappend platform_r [expr {[est::layer_resistance $tech_layer $slow] * 1e-6}]
  lappend platform_c [expr {[est::layer_capacitance $tech_layer $slow] * 1e9}]
}
estimate_parasitics -global_routing
set estimated_nets [net_records]
lassign [timing_records] estimated_setup estimated_hold estimated_insertion

# global-route length per layer
# Each layer in turn is given 1 fF/um and the others next to nothing, so the
# estimated wire capacitance of a net reads as its length on that layer.
set grt_lengths {}
foreach layer $layers {
  foreach other $layers {
    set_layer_rc -layer $other -capacitance [expr {$other == $layer ? 1.0 : 1e-9}]
  }
  estimate_parasitics -global_routing
  dict for {name record} $estimated_nets {
    dict lappend grt_lengths $name [expr {[[sta::find_net $name] wire_capacitance $slow max] * 1e15}]
  }
}

# calibrated estimate
if { $calibration != "" } {
  platform_rc
  source $calibration
  estimate_parasitics -global_routing
  set calibrated_nets [net_records]
  lassign [timing_records] calibrated_setup calibrated_hold calibrated_insertion
}

if { [catch {close $routed_job}] || ![file exists $routed_data] } {
  stop "the routed phase failed, see $routed_log"
}

# READ ROUTED DATA
set routed_nets {}
set stream [open $routed_data]
while { [gets $stream line] >= 0 } {
  if { [catch {llength $line} size] || $size < 2 } {
    stop "unparsed line in $routed_data: [string range $line 0 80]"
  }
  switch [lindex $line 0] {
    net {
      if { $size != 8 } {
        stop "unparsed net line in $routed_data: [string range $line 0 80]"
      }
      dict set routed_nets [lindex $line 1] [lrange $line 2 end]
    }
    setup { set routed_setup [lindex $line 1] }
    hold { set routed_hold [lindex $line 1] }
    insertion { set routed_insertion [lindex $line 1] }
    default { stop "unparsed line in $routed_data: [string range $line 0 80]" }
  }
}
close $stream
foreach name {routed_setup routed_hold routed_insertion} {
  if { ![info exists $name] } {
    stop "$routed_data has no [lindex [split $name _] 1] section"
  }
}

# STATISTICS
proc mean { values } {
  if { [llength $values] == 0 } {
    return 0.0
  }
  return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
}

proc deviation { values } {
  if { [llength $values] < 2 } {
    return 0.0
  }
  set average [mean $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + ($value - $average) ** 2}]
  }
  return [expr {sqrt($sum / ([llength $values] - 1))}]
}

proc percentile { values fraction } {
  set sorted [lsort -real $values]
  if { [llength $sorted] == 0 } {
    return 0.0
  }
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

# Least squares without intercept, by Gaussian elimination. Columns whose
# total is below floor are fitted as zero.
proc fit { rows targets floor } {
  set columns [llength [lindex $rows 0]]
  set used {}
  for {set j 0} {$j < $columns} {incr j} {
    set total 0.0
    foreach row $rows {
      set total [expr {$total + [lindex $row $j]}]
    }
    if { $total >= $floor } {
      lappend used $j
    }
  }
  set size [llength $used]
  set matrix {}
  foreach a $used {
    set line {}
    foreach b $used {
      set sum 0.0
      foreach row $rows {
        set sum [expr {$sum + [lindex $row $a] * [lindex $row $b]}]
      }
      lappend line $sum
    }
    set sum 0.0
    foreach row $rows target $targets {
      set sum [expr {$sum + [lindex $row $a] * $target}]
    }
    lappend line $sum
    lappend matrix $line
  }
  for {set k 0} {$k < $size} {incr k} {
    set pivot [lindex $matrix $k $k]
    if { abs($pivot) < 1e-30 } {
      stop "singular fit"
    }
    for {set i 0} {$i < $size} {incr i} {
      if { $i == $k } {
        continue
      }
      set factor [expr {[lindex $matrix $i $k] / $pivot}]
      for {set j $k} {$j <= $size} {incr j} {
        lset matrix $i $j [expr {[lindex $matrix $i $j] - $factor * [lindex $matrix $k $j]}]
      }
    }
  }
  set result [lrepeat $columns 0.0]
  set k 0
  foreach a $used {
    lset result $a [expr {[lindex $matrix $k $size] / [lindex $matrix $k $k]}]
    incr k
  }
  return $result
}

# COMMON NETS
# A net is compared only where the routed design has the same pins on it,
# so nets that hold buffers split are left out.
set common {}
dict for {name record} $estimated_nets {
  if { [dict exists $routed_nets $name] \
         && [lindex [dict get $routed_nets $name] 1] == [lindex $record 1] } {
    lappend common $name
  }
}
if { [llength $common] < 1000 } {
  stop "only [llength $common] nets are common to both designs"
}


puts ""
puts "RC CORRELATION (nets with 2 fF or more of extracted wire capacitance in the ratios)"
set per_class {}
foreach name $common {
  lassign [dict get $estimated_nets $name] class pins estimated_cap estimated_delays
  lassign [dict get $routed_nets $name] - - extracted_cap extracted_delays routed_length extracted_r
  if { [llength $routed_length] != [llength $layers] } {
    continue
  }
  set grt_length [dict get $grt_lengths $name]
  set estimated_r 0.0
  foreach length $grt_length r $platform_r {
    set estimated_r [expr {$estimated_r + $length * $r}]
  }
  dict lappend per_class $class [list $name $estimated_cap $extracted_cap $estimated_r $extracted_r \
                                   $grt_length $routed_length $estimated_delays $extracted_delays]
}

set fitted {}
foreach class {signal clock} {
  if { ![dict exists $per_class $class] } {
    stop "no common $class nets"
  }
  set rows {}
  set cap_targets {}
  set r_targets {}
  set routed_rows {}
  set cap_ratios {}
  set r_ratios {}
  set delay_ratios {}
  set sums [lrepeat 6 0.0]
  set grt_totals [lrepeat [llength $layers] 0.0]
  set routed_totals [lrepeat [llength $layers] 0.0]
  foreach entry [dict get $per_class $class] {
    lassign $entry name estimated_cap extracted_cap estimated_r extracted_r grt_length routed_length \
      estimated_delays extracted_delays
    lappend rows $grt_length
    lappend routed_rows $routed_length
    lappend cap_targets [expr {$extracted_cap * 1e15}]
    lappend r_targets $extracted_r
    foreach j {0 1 2 3 4 5 6} {
      lset grt_totals $j [expr {[lindex $grt_totals $j] + [lindex $grt_length $j]}]
      lset routed_totals $j [expr {[lindex $routed_totals $j] + [lindex $routed_length $j]}]
    }
    lset sums 0 [expr {[lindex $sums 0] + $estimated_cap}]
    lset sums 1 [expr {[lindex $sums 1] + $extracted_cap}]
    lset sums 2 [expr {[lindex $sums 2] + $estimated_r}]
    lset sums 3 [expr {[lindex $sums 3] + $extracted_r}]
    if { $extracted_cap >= 2e-15 && $estimated_cap > 0 } {
      lappend cap_ratios [expr {$extracted_cap / $estimated_cap}]
      if { $estimated_r > 0 } {
        lappend r_ratios [expr {$extracted_r / $estimated_r}]
      }
    }
    foreach {load delay} $estimated_delays {
      if { [dict exists $extracted_delays $load] } {
        set routed_delay [dict get $extracted_delays $load]
        lset sums 4 [expr {[lindex $sums 4] + $delay}]
        lset sums 5 [expr {[lindex $sums 5] + $routed_delay}]
        if { $delay >= 1e-12 } {
          lappend delay_ratios [expr {$routed_delay / $delay}]
        }
      }
    }
  }
  set count [llength $rows]
  puts ""
  puts [format "%s nets compared: %d" $class $count]
  puts [format "  %-28s %10s %10s %8s %8s %8s %8s" quantity estimated extracted ratio median p10 p90]
  foreach {label a b ratios unit} [list \
      "wire capacitance (pF)" [expr {[lindex $sums 0] * 1e12}] [expr {[lindex $sums 1] * 1e12}] $cap_ratios "" \
      "wire resistance (kohm)" [expr {[lindex $sums 2] / 1e3}] [expr {[lindex $sums 3] / 1e3}] $r_ratios "" \
      "wire delay to loads (ns)" [expr {[lindex $sums 4] * 1e9}] [expr {[lindex $sums 5] * 1e9}] $delay_ratios ""] {
    if { $a <= 0 || [llength $ratios] == 0 } {
      stop "$class: no data for $label"
    }
    puts [format "  %-28s %10.2f %10.2f %8.3f %8.3f %8.3f %8.3f" $label $a $b [expr {$b / $a}] \
            [percentile $ratios 0.5] [percentile $ratios 0.1] [percentile $ratios 0.9]]
  }

  set cap_fit [fit $rows $cap_targets 100.0]
  set r_fit [fit $rows $r_targets 100.0]

  # same fit on each net's relative error, so that short nets count as much
  # as long ones
  set relative_rows {}
  set relative_cap_rows {}
  set relative_r_rows {}
  foreach row $rows cap $cap_targets r $r_targets {
    if { $cap >= 0.5 && $r > 0 } {
      lappend relative_cap_rows [lmap length $row {expr {$length / $cap}}]
      lappend relative_r_rows [lmap length $row {expr {$length / $r}}]
    }
  }
  set ones [lrepeat [llength $relative_cap_rows] 1.0]
  set relative_cap_fit [fit $relative_cap_rows $ones 1.0]
  set relative_r_fit [fit $relative_r_rows $ones 0.1]
  puts "  relative fit c: [lmap value $relative_cap_fit {format %.4f $value}]"
  puts "  relative fit r: [lmap value $relative_r_fit {format %.2f $value}]"
  set routed_cap_fit [fit $routed_rows $cap_targets 100.0]
  set routed_r_fit [fit $routed_rows $r_targets 100.0]
  dict set fitted $class [list $cap_fit $r_fit]
  puts [format "  %-5s %9s %9s %7s %9s %9s %9s %9s %9s %9s" layer "grt um" "route um" ratio \
          "c set" "c grt" "c route" "r set" "r grt" "r route"]
  foreach layer $layers j {0 1 2 3 4 5 6} {
    set grt_total [lindex $grt_totals $j]
    set routed_total [lindex $routed_totals $j]
    puts [format "  %-5s %9.0f %9.0f %7.3f %9.4f %9.4f %9.4f %9.4f %9.4f %9.4f" $layer $grt_total $routed_total \
            [expr {$grt_total > 0 ? $routed_total / $grt_total : 0.0}] \
            [lindex $platform_c $j] \
            [lindex $cap_fit $j] [lindex $routed_cap_fit $j] \
            [lindex $platform_r $j] [lindex $r_fit $j] [lindex $routed_r_fit $j]]
  }
  set residuals {}
  foreach row $rows target $cap_targets {
    set predicted 0.0
    foreach length $row c $cap_fit {
      set predicted [expr {$predicted + $length * $c}]
    }
    if { $target >= 2.0 } {
      lappend residuals [expr {$target / max($predicted, 1e-3)}]
    }
  }
  puts [format "  capacitance after the grt fit: extracted / fitted median %.3f p10 %.3f p90 %.3f" \
          [percentile $residuals 0.5] [percentile $residuals 0.1] [percentile $residuals 0.9]]
}

# CALIBRATED ESTIMATE
# wire capacitance and load delay against extraction, before and after
proc compare_nets { label nets } {
  global common routed_nets
  foreach class {signal clock} {
    set sums {0.0 0.0 0.0 0.0}
    set cap_ratios {}
    set delay_ratios {}
    foreach name $common {
      lassign [dict get $nets $name] net_class - estimated_cap estimated_delays
      if { $net_class != $class } {
        continue
      }
      lassign [dict get $routed_nets $name] - - extracted_cap extracted_delays
      lset sums 0 [expr {[lindex $sums 0] + $estimated_cap}]
      lset sums 1 [expr {[lindex $sums 1] + $extracted_cap}]
      if { $extracted_cap >= 2e-15 && $estimated_cap > 0 } {
        lappend cap_ratios [expr {$extracted_cap / $estimated_cap}]
      }
      foreach {load delay} $estimated_delays {
        if { [dict exists $extracted_delays $load] } {
          set routed_delay [dict get $extracted_delays $load]
          lset sums 2 [expr {[lindex $sums 2] + $delay}]
          lset sums 3 [expr {[lindex $sums 3] + $routed_delay}]
          if { $delay >= 1e-12 } {
            lappend delay_ratios [expr {$routed_delay / $delay}]
          }
        }
      }
    }
    if { [llength $cap_ratios] == 0 || [llength $delay_ratios] == 0 } {
      stop "$label: no $class nets to compare"
    }
    puts [format "  %-12s %-7s %8.3f %8.3f %8.3f %8.3f   %8.3f %8.3f %8.3f %8.3f" $label $class \
            [expr {[lindex $sums 1] / [lindex $sums 0]}] [percentile $cap_ratios 0.5] \
            [percentile $cap_ratios 0.1] [percentile $cap_ratios 0.9] \
            [expr {[lindex $sums 3] / [lindex $sums 2]}] [percentile $delay_ratios 0.5] \
            [percentile $delay_ratios 0.1] [percentile $delay_ratios 0.9]]
  }
}

puts ""
puts "EXTRACTED / ESTIMATED: wire capacitance (total, median, p10, p90), then wire delay to loads"
compare_nets platform $estimated_nets
if { $calibration != "" } {
  compare_nets calibrated $calibrated_nets
}

# TIMING
proc compare_endpoints { label estimated routed count side } {
  set order {}
  dict for {pin record} $routed {
    if { [dict exists $estimated $pin] } {
      lappend order [list $pin [lindex $record 0]]
    }
  }
  set order [lrange [lsort -real -index 1 $order] 0 [expr {$count - 1}]]
  if { [llength $order] == 0 } {
    stop "$label: no endpoint common to both designs"
  }
  set moves {}
  set clock_moves {}
  set data_moves {}
  set estimated_slacks {}
  set routed_slacks {}
  set sign [expr {$side == "max" ? 1 : -1}]
  foreach entry $order {
    set pin [lindex $entry 0]
    lassign [dict get $estimated $pin] slack_a launch_a capture_a data_a
    lassign [dict get $routed $pin] slack_b launch_b capture_b data_b
    lappend estimated_slacks [expr {$slack_a * 1e12}]
    lappend routed_slacks [expr {$slack_b * 1e12}]
    lappend moves [expr {($slack_b - $slack_a) * 1e12}]
    lappend clock_moves [expr {$sign * (($capture_b - $launch_b) - ($capture_a - $launch_a)) * 1e12}]
    lappend data_moves [expr {-$sign * ($data_b - $data_a) * 1e12}]
  }
  puts [format "  %-22s %4d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $label [llength $order] \
          [tcl::mathfunc::min {*}$estimated_slacks] [tcl::mathfunc::min {*}$routed_slacks] \
          [mean $moves] [deviation $moves] [percentile $moves 0.05] [mean $clock_moves] [mean $data_moves]]
  return $moves
}

proc compare_insertion { label estimated routed } {
  foreach clock {clk lite_clk} {
    foreach corner {slow fast} {
      set a {}
      set b {}
      set moves {}
      dict for {pin corners} [dict get $routed $clock] {
        if { [dict exists $estimated $clock $pin $corner] && [dict exists $corners $corner] } {
          set before [expr {[dict get $estimated $clock $pin $corner] * 1e12}]
          set after [expr {[dict get $corners $corner] * 1e12}]
          lappend a $before
          lappend b $after
          lappend moves [expr {$after - $before}]
        }
      }
      if { [llength $moves] == 0 } {
        stop "$label: no register of $clock common to both designs at $corner"
      }
      puts [format "  %-12s %-8s %-4s %5d %7.1f %6.1f %7.1f %6.1f %7.1f %6.1f" $label $clock $corner [llength $moves] \
              [mean $a] [deviation $a] [mean $b] [deviation $b] [mean $moves] [deviation $moves]]
    }
  }
}

set runs [list "platform" $estimated_setup $estimated_hold $estimated_insertion]
if { $calibration != "" } {
  lappend runs "calibrated" $calibrated_setup $calibrated_hold $calibrated_insertion
}

puts ""
puts "CLOCK INSERTION (ps): estimated mean and sigma, routed mean and sigma, routed - estimated per register"
foreach {label setup hold insertion} $runs {
  compare_insertion $label $insertion $routed_insertion
}

puts ""
puts "WORST $endpoint_count ROUTED ENDPOINTS (ps): worst slack estimated and routed, slack move (routed - estimated)"
puts "mean, sigma and 5th percentile, and the mean move from clock and from data delay"
puts [format "  %-22s %4s %9s %9s %9s %9s %9s %9s %9s" "" count est rout move sigma p5 clock data]
foreach {label setup hold insertion} $runs {
  compare_endpoints "$label setup slow" $setup $routed_setup $endpoint_count max
  compare_endpoints "$label hold fast" $hold $routed_hold $endpoint_count min
}
exit 0
