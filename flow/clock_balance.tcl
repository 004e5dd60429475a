# LEAF BALANCING
# The builder makes a subtree below each clock gate and balances them only
# coarsely, so registers behind small gates are clocked early and those on
# the long branches of the free-running tree late. An early leaf gets delay
# buffers in front of its registers here.

# Mean slow-corner arrival and the register pins of each leaf net of a clock
proc leaf_nets { clock } {
  lassign [::clock_arrival::measure $clock] name pins means
  set leaves {}
  dict for {pin corners} $pins {
    if { ![dict exists $corners slow] } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    dict lappend leaves [$net getName] [list $iterm [sta::time_sta_ui [dict get $corners slow]] $pin]
  }
  set result {}
  dict for {name sinks} $leaves {
    set sum 0.0
    foreach sink $sinks {
      set sum [expr {$sum + [lindex $sink 1]}]
    }
    dict set result $name [list [expr {$sum / [llength $sinks]}] $sinks]
  }
  return $result
}

proc arrival_spread { clock } {
  set times {}
  dict for {name leaf} [leaf_nets $clock] {
    foreach sink [lindex $leaf 1] {
      lappend times [lindex $sink 1]
    }
  }
  set times [lsort -real $times]
  set count [llength $times]
  return [list [lindex $times 0] [lindex $times [expr {$count / 2}]] [lindex $times end] $count]
}

proc sink_centre { iterms } {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set count [llength $iterms]
  return [list [expr {double($sum_x) / $count / $micron}] [expr {double($sum_y) / $count / $micron}]]
}

# A delay buffer in front of every register of an early leaf
proc delay_leaf { net_name sinks index } {
  set pins {}
  set iterms {}
  foreach sink $sinks {
    lappend iterms [lindex $sink 0]
    lappend pins [lindex $sink 2]
  }
  insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx4_ASAP7_75t_L] 0] -load_pins $pins \
    -location [sink_centre $iterms] \
    -buffer_name "clock_delay_$index" -net_name "clock_delay_${index}_net"
}

# Rounds of balancing towards the median arrival of the built tree. Leaves
# more than the tolerance early get one delay buffer a round. Late leaves are
# left alone: they sit on the long branches of the free-running tree, and a
# buffer there would delay its other leaves too.
proc balance_leaves { clock rounds tolerance_ps } {
  set delayed 0
  estimate_parasitics -placement
  lassign [arrival_spread $clock] low target high count
  puts [format "Clock balance: %s built, %d registers, min %.1f median %.1f max %.1f ps" \
    $clock $count $low $target $high]
  for {set round 0} {$round < $rounds} {incr round} {
    set early {}
    dict for {name leaf} [leaf_nets $clock] {
      lassign $leaf mean sinks
      if { $mean < $target - $tolerance_ps } {
        dict set early $name $sinks
      }
    }
    if { [dict size $early] == 0 } {
      break
    }
    dict for {name sinks} $early {
      delay_leaf $name $sinks "${round}_$delayed"
      incr delayed
    }
    estimate_parasitics -placement
    lassign [arrival_spread $clock] low median high count
    puts [format "Clock balance: %s round %d, %d leaves delayed, min %.1f median %.1f max %.1f ps" \
      $clock $round [dict size $early] $low $median $high]
  }
  return $delayed
}

# GATED NET SLEW
# A clock gate drives its registers without a tree when they are few, and a
# register placed far from its gate then sees a slow edge. Such a net gets a
# buffer at the centre of its registers.
proc buffer_slow_clock_nets { clock limit_ps } {
  set added 0
  dict for {name leaf} [leaf_nets $clock] {
    lassign $leaf mean sinks
    set first [lindex $sinks 0 0]
    set gated 0
    foreach iterm [[$first getNet] getITerms] {
      if { [$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
        set gated 1
      }
    }
    if { !$gated } {
      continue
    }
    set worst 0.0
    set pins {}
    set iterms {}
    foreach sink $sinks {
      lappend iterms [lindex $sink 0]
      lappend pins [lindex $sink 2]
      set slew [sta::time_sta_ui [get_property [lindex $sink 2] slew_max]]
      set worst [expr {max($worst, $slew)}]
    }
    if { $worst > $limit_ps } {
      insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx4_ASAP7_75t_L] 0] -load_pins $pins \
        -location [sink_centre $iterms] \
        -buffer_name "gated_clock_buffer_$added" -net_name "gated_clock_buffer_${added}_net"
      puts [format "Clock slew: %s %.1f ps at %d registers, buffered" $name $worst [llength $pins]]
      incr added
    }
  }
  return $added
}
