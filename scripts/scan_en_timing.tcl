# SCAN ENABLE TIMING IN MODE SHIFT
# Run in openroad on the final database, once for each corner (CORNER slow
# or fast), with the shift constraints. It reports the arrival of scan_en at
# every scan-flop and clock-gate SE pin and the window, counted from the
# rising edge of clk at the block's pin, in which scan_en must hold still.
# The script fails when an input cannot be read, when no SE pin is found,
# or when any SE pin has no timed path from scan_en (for example, because
# the constraints hold scan_en by case analysis).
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
set corner $::env(CORNER)

foreach path $::env(LIB_FILES) {
  read_liberty $path
}
read_db $::env(FINAL_DB)
set block [ord::get_db_block]
read_spef $::env(FINAL_SPEF)

# The port budgets count from the mean clock arrival at the registers only
# once the tree is marked as built, as in sign-off.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

if { [get_ports -quiet scan_en] == "" } {
  fail_input "the design has no port scan_en"
}
set period [get_property [get_clocks clk] period]

# The SDC's own budget for scan_en, as sign-off judges it.
report_checks -path_delay max -from [get_ports scan_en] -format end -group_path_count 1
report_checks -path_delay min -from [get_ports scan_en] -format end -group_path_count 1
set budget_setup [get_property [get_ports scan_en] slack_max]
set budget_hold [get_property [get_ports scan_en] slack_min]

# The same paths against the ideal edge of clk at the block's pin: scan_en
# changes at the edge itself, so the setup slack tells how long before an
# edge it must settle and the hold slack how long after an edge it must
# stay.
set_input_delay -clock clk -max 0 [get_ports scan_en]
set_input_delay -clock clk -min 0 [get_ports scan_en]

set pins 0
set untimed {}
set late -1e9
set early 1e9
set worst_setup 1e9
set worst_hold 1e9
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match SDFH* $master] && ![string match ICG* $master] } {
    continue
  }
  set pin [get_pins -quiet [$inst getName]/SE]
  if { $pin == "" } {
    continue
  }
  incr pins
  set arrival_max [get_property $pin arrival_max_rise]
  set arrival_min [get_property $pin arrival_min_fall]
  set slack_max [get_property $pin slack_max]
  set slack_min [get_property $pin slack_min]
  if { $arrival_max == "" || $arrival_min == "" || $slack_max == "" || $slack_min == ""
       || $slack_max > 1e20 || $slack_min > 1e20 } {
    lappend untimed [$inst getName]/SE
    continue
  }
  foreach value [list [get_property $pin arrival_max_fall]] {
    if { $value != "" && $value > $arrival_max } {
      set arrival_max $value
    }
  }
  foreach value [list [get_property $pin arrival_min_rise]] {
    if { $value != "" && $value < $arrival_min } {
      set arrival_min $value
    }
  }
  set late [expr {max($late, $arrival_max)}]
  set early [expr {min($early, $arrival_min)}]
  set worst_setup [expr {min($worst_setup, $slack_max)}]
  set worst_hold [expr {min($worst_hold, $slack_min)}]
}

if { $pins == 0 } {
  fail_input "no SE pin of a scan flop or clock gate in $::env(FINAL_DB)"
}
if { [llength $untimed] > 0 } {
  puts "FAIL scan_en $corner: [llength $untimed] of $pins SE pins have no timed path from scan_en, first [lindex $untimed 0]"
  exit 1
}

puts [format "scan_en %s: %d SE pins; arrival from the clk edge latest %.1f ps, earliest %.1f ps" \
        $corner $pins $late $early]
puts [format "scan_en %s: against the SDC's budget, setup slack %.1f ps, hold slack %.1f ps" \
        $corner $budget_setup $budget_hold]
puts [format "scan_en %s: stable from %.1f ps before to %.1f ps after each rising edge of clk at the pin (period %.0f ps)" \
        $corner [expr {$period - $worst_setup}] [expr {-$worst_hold}] $period]
if { $budget_setup < 0 || $budget_hold < 0 } {
  puts "FAIL scan_en $corner: the SDC's budget is not met"
  exit 1
}
puts "PASS scan_en $corner"
