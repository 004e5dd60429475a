if { ![info exists ::env(CELLS_DB)] || ![file readable $::env(CELLS_DB)] } {
  puts "FAIL count_cells: no readable database in CELLS_DB"
  exit 1
}
if { [catch {read_db $::env(CELLS_DB)} message] || [ord::get_db_block] == "NULL" } {
  puts "FAIL count_cells: $::env(CELLS_DB) is not a database with a block ($message)"
  exit 1
}
set block [ord::get_db_block]

# CELLS BY KIND
# The same name patterns as the final report, from the names that each
# step gives its cells.
set kinds {
  {taps and fill}        {^(TAP|PHY_|FILLER|DECAP)}
  {hold buffers}         {(^|/)(hold[0-9]+|hold_mend_)}
  {clock tree}           {(^|/)(clkbuf_|clkload|delaybuf_|clock_delay_|gated_clock_buffer_|lite_clk_delay_buffer_|.*_clock_buffer$)}
  {scan enable tree}     {^scan_en_(tree|trunk)_|^scan_en_buffer$}
  {port buffers}         {^(input|output)[0-9]+$|^scan_in[0-9]+_buffer$}
  {other repair}         {(^|/)(rebuffer|split|wire|place|load_slew|max_length|fanout|gate_clone)[0-9]*}
}
set hold_pattern [dict get $kinds {hold buffers}]

proc cell_kind { inst } {
  set name [$inst getName]
  foreach {kind pattern} $::kinds {
    if { [regexp $pattern $name] } {
      return $kind
    }
  }
  if { [regexp {^(TAPCELL|FILLCELL|DECAPx)} [[$inst getMaster] getName]] } {
    return {taps and fill}
  }
  return logic
}

# What a hold buffer drives: a buffer with loads of more than one kind
# counts under the first of this list that it drives.
set load_kinds {{hold buffer} {SRAM input} {scan input} {flop D} {port} {logic input}}

proc load_kind { iterm } {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if { [regexp $::hold_pattern [$inst getName]] } {
    return {hold buffer}
  }
  if { [$master isBlock] } {
    return {SRAM input}
  }
  if { [string match SDF* [$master getName]] || [string match DFF* [$master getName]] } {
    switch [[$iterm getMTerm] getName] {
      SI { return {scan input} }
      D { return {flop D} }
    }
  }
  return {logic input}
}

set counts {}
foreach {kind pattern} $kinds {
  dict set counts $kind 0
}
dict set counts logic 0
set driven {}
foreach kind $load_kinds {
  dict set driven $kind 0
}
set mixed 0
set area 0.0
set micron [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set kind [cell_kind $inst]
  dict incr counts $kind
  if { $kind != {hold buffers} } {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]

  set found {}
  foreach output [$inst getITerms] {
    if { ![$output isOutputSignal] || [$output getNet] == "NULL" } {
      continue
    }
    set net [$output getNet]
    if { [llength [$net getBTerms]] > 0 } {
      dict set found port 1
    }
    foreach load [$net getITerms] {
      if { [$load isInputSignal] } {
        dict set found [load_kind $load] 1
      }
    }
  }
  if { [dict size $found] > 1 } {
    incr mixed
  }
  foreach load_kind $load_kinds {
    if { [dict exists $found $load_kind] } {
      dict incr driven $load_kind
      break
    }
  }
}

set total 0
dict for {kind count} $counts {
  puts [format "Cells %-22s %6d" $kind $count]
  incr total $count
}
puts [format "Cells %-22s %6d" total $total]
dict for {kind count} $driven {
  puts [format "Hold buffers driving %-16s %6d" $kind $count]
}
puts [format "Hold buffers with loads of two kinds %6d" $mixed]
puts [format "Hold buffer area %.1f um2" $area]

# hold buffer masters
set masters {}
foreach inst [$block getInsts] {
  if { [regexp $hold_pattern [$inst getName]] } {
    dict incr masters [[$inst getMaster] getName]
  }
}
dict for {name count} $masters {
  puts [format "Hold buffer master %-22s %6d" $name $count]
}
