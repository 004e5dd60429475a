# MACRO ROW
# The ten SRAMs stand in one row on the south edge of the core, in data-flow
# order from west to east. Facing pairs share a logic channel, and the small
# memories are stacked in pairs. R0 puts the pins on the west edge, MY on
# the east edge.
#
# The SRAM pins are M4 bars whose centres stand 60 nm above a multiple of
# 528 nm from the macro's origin, and the M4 tracks run every 48 nm from
# 12 nm. A macro whose y is a multiple of 48 nm puts every pin on a track;
# one that also stands on a row boundary needs a y that is a multiple of
# 2.16 um (the least common multiple of 48 nm and the 270 nm row).
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $micron}]
set core_left [expr {double([$core xMin]) / $micron}]
set core_bottom [expr {double([$core yMin]) / $micron}]
set channel $::env(MACRO_CHANNEL)

proc on_y_grid { y } {
  set step 2.16
  return [expr {ceil($y / $step - 1e-6) * $step}]
}

proc find_sram { name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [regexp "(^|\[./\])${name}\[./\]u_ram\$" [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 1 "Expected one SRAM instance for $name, found [llength $found]."
  }
  return [lindex $found 0]
}

set row {
  {u_weight MY}
  channel
  {u_feature R0}
  {{u_arrival0 u_arrival1} MY}
  channel
  {{u_sorted0 u_sorted1} R0}
  {u_acc0 MY}
  channel
  {u_acc1 R0}
  {u_acc2 MY}
  channel
  {u_acc3 R0}
}

set x $core_left
foreach slot $row {
  set x [expr {$core_left + ceil(($x - $core_left) / $site_width - 1e-6) * $site_width}]
  if { $slot == "channel" } {
    set x [expr {$x + $channel}]
    continue
  }
  lassign $slot names orientation

  # a stack is filled from the core edge upwards, each macro on the y grid
  set y [on_y_grid $core_bottom]
  foreach name [lreverse $names] {
    set inst [find_sram $name]
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $micron}]
    set height [expr {double([$master getHeight]) / $micron}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    puts [format "Macro %-12s %-3s at %8.3f %8.3f" $name $orientation $x $y]
    set y [on_y_grid [expr {$y + $height}]]
  }
  set x [expr {$x + $width}]
}
