# CORNER PARASITICS
# The stock report reads the SPEF once for every corner, which leaves the
# fast corner a few ps off. It is read again for each corner on its own.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
source $::env(CLOCK_REPORT_TCL)
report_tree_summary "routed"

# CELLS BY KIND
# Counted from the instance names that each step gives its cells.
set kinds {
  {taps and fill}        {^(TAP|PHY_|FILLER|DECAP)}
  {hold buffers}         {(^|/)(hold[0-9]+|hold_mend_)}
  {clock tree}           {(^|/)(clkbuf_|clkload|delaybuf_|clock_delay_|gated_clock_buffer_|lite_clk_delay_buffer_|.*_clock_buffer$)}
  {scan enable tree}     {^scan_en_(tree|trunk)_|^scan_en_buffer$}
  {port buffers}         {^(input|output)[0-9]+$|^scan_in[0-9]+_buffer$}
  {other repair}         {(^|/)(rebuffer|split|wire|place|load_slew|max_length|fanout|gate_clone)[0-9]*}
}
set counts {}
foreach {kind pattern} $kinds {
  dict set counts $kind 0
}
dict set counts logic 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set found logic
  foreach {kind pattern} $kinds {
    if { [regexp $pattern $name] || ($kind == "taps and fill" && [regexp {^(TAPCELL|FILLCELL|DECAPx)} [[$inst getMaster] getName]]) } {
      set found $kind
      break
    }
  }
  dict incr counts $found
}
dict for {kind count} $counts {
  puts [format "Cells %-18s %6d" $kind $count]
}
