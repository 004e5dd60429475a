# TARGETS THAT SIGN-OFF DOES NOT MEASURE
# Run in openroad on the final database, once for each corner (CORNER slow
# or fast). Every miss, and every input that cannot be read, ends the script
# with a non-zero status.
set failures 0
proc report_target { name value limit pass } {
  global failures
  set verdict [expr {$pass ? "PASS" : "FAIL"}]
  puts [format "%s %-22s %s (limit %s)" $verdict $name $value $limit]
  if { !$pass } {
    incr failures
  }
}

proc fail_input { text } {
  puts "FAIL inputs: $text"
  exit 2
}

foreach variable {FINAL_DB FINAL_SPEF SDC CORNER LIB_FILES} {
  if { ![info exists ::env($variable)] || $::env($variable) == "" } {
    fail_input "$variable is not set"
  }
}
foreach path [list $::env(FINAL_DB) $::env(FINAL_SPEF) $::env(SDC) {*}$::env(LIB_FILES)] {
  if { ![file exists $path] } {
    fail_input "$path does not exist"
  }
}

foreach path $::env(LIB_FILES) {
  read_liberty $path
}
read_db $::env(FINAL_DB)
set block [ord::get_db_block]
read_sdc $::env(SDC)
read_spef $::env(FINAL_SPEF)
set_propagated_clock [all_clocks]

# VT MIX
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] != "CORE" } {
    continue
  }
  incr cells
  if { [string match "*_ASAP7_75t_SL" [$master getName]] } {
    incr slvt
  }
}
if { $cells == 0 } {
  fail_input "no standard cells in $::env(FINAL_DB)"
}
set share [expr {100.0 * $slvt / $cells}]
report_target "SLVT share" [format "%.1f%% (%d of %d cells)" $share $slvt $cells] "25%" [expr {$share <= 25.0}]

# HOLD BUFFERS
# Every copy of the block carries them, and they toggle with the flop ahead
# of them, so they are held to 5,000 (12,500 in release 1.0.1). The repair
# names them hold<n>, and the ECO stage's own mending hold_mend_<n>.
set hold_buffers 0
foreach inst [$block getInsts] {
  if { [regexp {(^|/)(hold[0-9]+|hold_mend_)} [$inst getName]] } {
    incr hold_buffers
  }
}
report_target "hold buffers" "$hold_buffers of $cells cells" "5000" [expr {$hold_buffers <= 5000}]

# CLOCK BALANCE
# The CSR crossing paths run between flip-flops of the two clocks and have
# only the difference of the two trees as margin, so the mean insertion
# delays of the flip-flops are held within 30 ps of each other. The SRAM
# clock pins (all on clk) and the clock gates take no part in those paths
# and are left out of the means.
set means {}
foreach clock {clk lite_clk} {
  set total 0.0
  set count 0
  set low 1e9
  set high -1e9
  set left_out 0
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set master [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]
    if { [string match fakeram* $master] || [string match ICG* $master] } {
      incr left_out
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival == "" } {
      continue
    }
    set total [expr {$total + $arrival}]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
    incr count
  }
  if { $count == 0 } {
    fail_input "no flip-flop clock pins with an arrival on $clock"
  }
  dict set means $clock [expr {$total / $count}]
  puts [format "Insertion %-8s %-4s %5d flip-flops  min %6.1f  mean %6.1f  max %6.1f ps  (%d SRAM and clock-gate pins left out)" $clock $::env(CORNER) $count $low [dict get $means $clock] $high $left_out]
}
set difference [expr {abs([dict get $means clk] - [dict get $means lite_clk])}]
report_target "clock balance $::env(CORNER)" [format "%.1f ps between the mean insertions of the flip-flops" $difference] "30 ps" [expr {$difference <= 30.0}]

puts "targets: [expr {$failures ? "FAIL" : "PASS"}] ($failures misses)"
exit [expr {$failures ? 1 : 0}]
