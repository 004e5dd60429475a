set failures 0
set failures_by_check {}
proc fail { check message } {
  global failures failures_by_check
  dict incr failures_by_check $check
  if { [dict get $failures_by_check $check] <= 10 } {
    puts "FAIL $check: $message"
  }
  incr failures
}
proc stop { message } {
  puts "FAIL unreadable: $message"
  exit 2
}

# SETTINGS
foreach name {FLOORPLAN_DB PLACED_DB FLOW_SETTINGS SCAN_CHAIN_LIST} {
  if { ![info exists ::env($name)] || ![file readable $::env($name)] } {
    stop "$name does not name a readable file"
  }
}
set settings {}
set stream [open $::env(FLOW_SETTINGS)]
foreach line [split [read $stream] "\n"] {
  if { [regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value] } {
    dict set settings $key $value
  }
}
close $stream
foreach key {MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y MACRO_CHANNEL SCAN_CHAINS} {
  if { ![dict exists $settings $key] || [string match {*$*} [dict get $settings $key]] } {
    stop "$key has no literal value in $::env(FLOW_SETTINGS)"
  }
}
set target_utilization 56.0
set utilization_tolerance 1.0
set aspect_limit 1.4

# ROUTING LAYERS
if { [dict get $settings MAX_ROUTING_LAYER] != "M7" } {
  fail layers "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not M7"
}

# FLOORPLAN
set floorplan_db [odb::dbDatabase_create]
if { [catch { odb::read_db $floorplan_db $::env(FLOORPLAN_DB) }] } {
  stop "cannot read $::env(FLOORPLAN_DB)"
}
set block [[$floorplan_db getChip] getBlock]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy]}]

set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / $core_area}]
puts [format "Floorplan utilization: %.2f%% (cells, taps and macros over the core)" $utilization]
puts [format "Core: %.3f x %.3f um, die: %.3f x %.3f um" \
  [expr {double([$core dx]) / $micron}] [expr {double([$core dy]) / $micron}] \
  [expr {double([$die dx]) / $micron}] [expr {double([$die dy]) / $micron}]]
if { abs($utilization - $target_utilization) > $utilization_tolerance } {
  fail utilization [format "%.2f%% is more than %.1f points from %.1f%%" $utilization $utilization_tolerance $target_utilization]
}

set aspect [expr {max(double([$die dx]) / [$die dy], double([$die dy]) / [$die dx])}]
puts [format "Die aspect: %.3f" $aspect]
if { $aspect > $aspect_limit } {
  fail aspect [format "%.3f exceeds %.1f" $aspect $aspect_limit]
}

# macro row
set expected {
  {u_weight MY}
  {u_feature R0}
  {{u_arrival0 u_arrival1} MY}
  {{u_sorted0 u_sorted1} R0}
  {u_acc0 MY}
  {u_acc1 R0}
  {u_acc2 MY}
  {u_acc3 R0}
}
set channel [expr {round([dict get $settings MACRO_CHANNEL] * $micron)}]
# Macros snap to the site grid in x, and in y to a grid of 2.16 um that
# puts their M4 pins on tracks (flow/macros.tcl).
set grid_slack [expr {round(0.27 * $micron)}]
set y_slack [expr {round(2.16 * $micron)}]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    if { ![regexp {^(u_\w+)[./]u_ram$} [$inst getName] -> name] } {
      fail macros "unexpected macro [$inst getName]"
      continue
    }
    dict set macros $name $inst
  }
}
if { [dict size $macros] != 10 } {
  fail macros "expected 10 SRAMs, found [dict size $macros]"
}
set previous_right [$core xMin]
set column 0
foreach slot $expected {
  lassign $slot names orientation
  set left {}
  set bottom [$core yMin]
  foreach name [lreverse $names] {
    if { ![dict exists $macros $name] } {
      fail macros "$name is missing"
      continue
    }
    set inst [dict get $macros $name]
    set box [$inst getBBox]
    if { [$inst getOrient] != $orientation } {
      fail orientation "$name is [$inst getOrient], expected $orientation"
    }
    if { $left == "" } {
      set left [$box xMin]
    } elseif { [$box xMin] != $left } {
      fail order "$name is not stacked over [lindex $names end]"
    }
    if { [$box yMin] < $bottom || [$box yMin] - $bottom >= $y_slack } {
      fail order "$name does not sit on [expr {$bottom == [$core yMin] ? {the south core edge} : {the macro below}}]"
    }
    set bottom [$box yMax]
    set right [$box xMax]
  }
  if { $left == "" } {
    continue
  }
  set gap [expr {$left - $previous_right}]
  set wanted [expr {($column % 2 == 1 && $orientation == "R0") ? $channel : 0}]
  if { $gap < $wanted || $gap - $wanted > $grid_slack } {
    fail order [format "%s starts %.3f um after its west neighbour, expected %.3f" [lindex $names 0] [expr {double($gap) / $micron}] [expr {double($wanted) / $micron}]]
  }
  set previous_right $right
  incr column
}
if { $previous_right > [$core xMax] } {
  fail order "the macro row runs past the east core edge"
}

# pins on tracks
# The router reaches an SRAM pin only along a track: every M4 pin of a macro
# must have its centre line on one of the M4 track patterns.
set m4 [[$floorplan_db getTech] findLayer M4]
set m4_grid [$block findTrackGrid $m4]
set m4_patterns {}
if { $m4_grid == "NULL" } {
  fail tracks "the floorplan has no M4 tracks"
} else {
  for {set index 0} {$index < [$m4_grid getNumGridPatternsY]} {incr index} {
    lappend m4_patterns [$m4_grid getGridPatternY $index]
  }
}
dict for {name inst} $macros {
  # R0 and MY keep the master's y, MX and R180 mirror it
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  if { $orientation in {R0 MY} } {
    set mirror 0
  } elseif { $orientation in {MX R180} } {
    set mirror 1
  } else {
    fail tracks "$name has orientation $orientation, which this check does not read"
    continue
  }
  set off_track 0
  set pin_count 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if { [$geometry getTechLayer] != $m4 } {
          continue
        }
        incr pin_count
        set offset [expr {([$geometry yMin] + [$geometry yMax]) / 2}]
        set centre [expr {$mirror ? [$box yMax] - $offset : [$box yMin] + $offset}]
        set on_track 0
        foreach pattern $m4_patterns {
          lassign $pattern start count step
          if { $centre >= $start && ($centre - $start) % $step == 0 && ($centre - $start) / $step < $count } {
            set on_track 1
          }
        }
        if { !$on_track } {
          incr off_track
        }
      }
    }
  }
  if { $pin_count == 0 } {
    fail tracks "$name has no M4 pins"
  } elseif { $off_track > 0 } {
    fail tracks "$name has $off_track of $pin_count M4 pin shapes off the M4 tracks"
  }
}

# keep-outs
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $micron)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $micron)}]
dict for {name inst} $macros {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box xMin] < [$box xMax] + $halo_x && [$box xMin] - $halo_x < [$row_box xMax]
         && [$row_box yMin] < [$box yMax] + $halo_y && [$box yMin] - $halo_y < [$row_box yMax] } {
      fail keepout "row [$row getName] enters the halo of $name"
      break
    }
  }
}

# PLACED DESIGN
set placed_db [odb::dbDatabase_create]
if { [catch { odb::read_db $placed_db $::env(PLACED_DB) }] } {
  stop "cannot read $::env(PLACED_DB)"
}
set block [[$placed_db getChip] getBlock]
set tech [$placed_db getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set placed_used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_used [expr {$placed_used + double([$master getWidth]) * [$master getHeight]}]
}
puts [format "Placed utilization: %.2f%% (after port buffers and scan)" [expr {100.0 * $placed_used / ([$core dx] * double([$core dy]))}]]

# Cells are not legalized yet, so the keep-outs are held by the rows above.
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    fail placement "[$inst getName] is not placed"
  }
}

# pin sides and layers
set max_level [[$tech findLayer [dict get $settings MAX_ROUTING_LAYER]] getRoutingLevel]
set sides {
  west {edge_* load_*}
  east {acc_*}
  north {csr_* scan_* clk rst_n lite_clk lite_rst_n}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if { [llength $boxes] == 0 } {
    fail pins "$name has no pin shape"
    continue
  }
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    foreach box $boxes {
      if { [lsearch {M8 M9} [[$box getTechLayer] getName]] < 0 } {
        fail layers "supply pin $name has a shape on [[$box getTechLayer] getName]"
        break
      }
    }
    dict set supplies [$bterm getSigType] 1
    continue
  }
  set side ""
  dict for {candidate patterns} $sides {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set side $candidate
      }
    }
  }
  if { $side == "" } {
    fail pins "$name belongs to no pin group"
    continue
  }
  foreach box $boxes {
    set layer [$box getTechLayer]
    if { [$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > $max_level } {
      fail layers "$name is on [$layer getName]"
    }
    set on_side [dict get {west 0 east 0 north 0} $side]
    switch $side {
      west { set on_side [expr {[$box xMin] == [$die xMin]}] }
      east { set on_side [expr {[$box xMax] == [$die xMax]}] }
      north { set on_side [expr {[$box yMax] == [$die yMax]}] }
    }
    if { !$on_side } {
      fail pins "$name is not on the $side edge"
    }
  }
}
foreach type {POWER GROUND} {
  if { ![info exists supplies] || ![dict exists $supplies $type] } {
    fail layers "no $type pin"
  }
}

# SCAN CHAINS
# Each chain is traced from its scan_in port through SI and QN to its
# scan_out port, and each flop is given the clock port that its CLK comes
# from through clock gates and buffers.
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}
proc clock_port { inst } {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
    if { [llength [$net getBTerms]] > 0 } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if { $driver == "" } {
      return ""
    }
    set source [$driver getInst]
    set input [expr {[string match ICG* [[$source getMaster] getName]] ? "CLK" : "A"}]
    if { [$source findITerm $input] == "NULL" } {
      return ""
    }
    set net [[$source findITerm $input] getNet]
  }
  return ""
}
proc next_stage { net } {
  set stages {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if { $pin == "SI" } {
      lappend stages $iterm
    } elseif { $pin == "A" && [string match BUF* [[$inst getMaster] getName]] } {
      lappend stages {*}[next_stage [[$inst findITerm Y] getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" } {
      lappend stages $bterm
    }
  }
  return $stages
}

set chain_count [dict get $settings SCAN_CHAINS]
set chained {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if { $port == "NULL" || [$port getNet] == "NULL" } {
    fail scan "scan_in\[$chain\] is missing or open"
    continue
  }
  set net [$port getNet]
  set clocks {}
  set length 0
  set end ""
  while { 1 } {
    set stages [next_stage $net]
    if { [llength $stages] != 1 } {
      fail scan "chain $chain branches or breaks after $length flops"
      break
    }
    set stage [lindex $stages 0]
    if { [string match *dbBTerm* $stage] } {
      set end [$stage getName]
      break
    }
    set flop [$stage getInst]
    if { [dict exists $chained [$flop getName]] } {
      fail scan "chain $chain loops through [$flop getName]"
      break
    }
    dict set chained [$flop getName] $chain
    dict set clocks [clock_port $flop] 1
    set last $flop
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if { $end != "" && $end != "scan_out\[$chain\]" } {
    fail scan "chain $chain ends on $end"
  }
  if { [dict size $clocks] != 1 || [lsearch {clk lite_clk} [lindex [dict keys $clocks] 0]] < 0 } {
    fail scan "chain $chain is clocked by [join [dict keys $clocks] {, }]"
  }
  if { $length > 0 } {
    set d_driver [driver_of [[$last findITerm D] getNet]]
    if { $d_driver != "" && [string match SDFH* [[[$d_driver getInst] getMaster] getName]]
         && [clock_port [$d_driver getInst]] != [clock_port $last] } {
      fail scan "chain $chain ends on [$last getName], the first stage of a crossing"
    }
  }
  puts "Scan chain $chain: $length flops on [join [dict keys $clocks] {, }]"
}
set flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr flops
    if { ![dict exists $chained [$inst getName]] } {
      fail scan "[$inst getName] is in no chain"
    }
  } elseif { [string match DFF* [[$inst getMaster] getName]] } {
    fail scan "[$inst getName] is not a scan flop"
  }
}
puts "Scan flops: $flops, chained: [dict size $chained]"

set listed 0
set stream [open $::env(SCAN_CHAIN_LIST)]
foreach line [split [read $stream] "\n"] {
  if { [string match "chain *" $line] } {
    incr listed
  }
}
close $stream
if { $listed != $chain_count } {
  fail scan "the chain list holds $listed chains, not $chain_count"
}

if { $failures > 0 } {
  dict for {check count} $failures_by_check {
    puts "$check: $count failures"
  }
  puts "Floorplan check: $failures failures"
  exit 1
}
puts "Floorplan check: passed"
