source $::env(CLOCK_REPORT_TCL)
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set ::clock_tree_built 1

# The clock port that a net comes from through buffers and inverters, or
# nothing behind a clock gate.
proc clock_port { net } {
  for {set depth 0} {$depth < 32 && $net != "NULL"} {incr depth} {
    if { [llength [$net getBTerms]] > 0 } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || [$driver findITerm A] == "NULL" } {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# LEAF BALANCE
source [file join [file dirname [info script]] clock_balance.tcl]
set_propagated_clock [all_clocks]
report_tree_summary "tree built by the builder"
balance_leaves clk 4 $::env(CTS_LEAF_TOLERANCE)
foreach clock {clk lite_clk} {
  buffer_slow_clock_nets $clock 60
}

# SRAM CLOCKS
# Each SRAM gets a buffer of its own beside its clock pin, fed from the net
# that feeds the nearest leaf buffer of the free-running clk tree. Its buffer
# then stands in for a leaf buffer, so that it is clocked with the flops
# around it. Fed from the leaf itself, as in run first-pass, it was clocked a
# buffer later than the flops that launch its address and data, and those
# inputs missed hold at FF after routing.
#
# The leaf balancing above has already put delay buffers in front of early
# leaves, and their nets are not the builder's leaves. A register behind one
# counts from the builder's leaf net above it, or the SRAM nearest to it is
# fed one buffer lower than meant (6 of the 10 SRAMs in run closure-1).
proc builder_leaf { net } {
  while { $net != "NULL" } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || ![string match clock_delay_* [$driver getName]] } {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

set leaves {}
set seen {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set net [builder_leaf [[$inst findITerm CLK] getNet]]
  if { $net == "NULL" || [dict exists $seen [$net getName]] } {
    continue
  }
  dict set seen [$net getName] 1
  if { [clock_port $net] != "clk" || [llength [$net getBTerms]] > 0 } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      dict set leaves [$net getName] [[$iterm getInst] getLocation]
    }
  }
}
puts "Clock tree: [dict size $leaves] leaf nets of the free-running clk tree"

set sram_buffer [$db findMaster BUFx4_ASAP7_75t_L]
foreach entry $::sram_clock_pins {
  lassign $entry name old_net
  set sram [$block findInst $name]
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y

  set nearest ""
  set shortest 0
  dict for {leaf location} $leaves {
    lassign $location x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if { $nearest == "" || $distance < $shortest } {
      set nearest $leaf
      set shortest $distance
    }
  }

  set feed [$block findNet $nearest]
  foreach iterm [$feed getITerms] {
    if { [$iterm isOutputSignal] && [[$iterm getInst] findITerm A] != "NULL" } {
      set feed [[[$iterm getInst] findITerm A] getNet]
    }
  }

  set base [string map {/ _ . _ [ _ ] _} $name]
  set net [odb::dbNet_create $block "${base}_clock"]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $sram_buffer "${base}_clock_buffer"]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # the pins face the channel on the side away from the macro centre
  set box [$sram getBBox]
  if { $pin_x < ([$box xMin] + [$box xMax]) / 2 } {
    set x [expr {$pin_x - 2 * $micron}]
  } else {
    set x [expr {$pin_x + $micron / 2}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "Clock tree: %s clocked from %s, beside leaf %s %.1f um away" $name [$feed getName] $nearest [expr {double($shortest) / $micron}]]
}

# LITE_CLK DELAY
# lite_clk reaches its hundred or so CSR registers through a much shallower
# tree than clk, and the core reads those registers directly. Buffers are
# put in series at the lite_clk port to bring its mean insertion to that of
# clk. They are the tree's own BUFx12, so that the chain slows from the fast
# to the slow corner as the tree does, and the count is chosen for the
# smallest gap at either corner, from the gaps measured before and after a
# first few buffers.
#
# The gaps are taken as they will be once routed. In run first-pass the
# routed clk tree came out 34.0 ps (slow) and 20.0 ps (fast) faster than its
# estimate here, and the lite_clk tree 11.2 and 4.8 ps faster, so lite_clk
# stood 37.8 ps after clk at the slow corner where the estimate gave 15.0.
set ::routed_gap_shift {slow 22.8 fast 15.2}

proc insertion_gaps { } {
  estimate_parasitics -placement
  set gaps {}
  foreach corner {slow fast} {
    set estimated [expr {[mean_clock_arrival clk $corner] - [mean_clock_arrival lite_clk $corner]}]
    lappend gaps [expr {$estimated - [dict get $::routed_gap_shift $corner]}]
  }
  puts [format "Clock tree: lite_clk %.1f ps short of clk at the slow corner, %.1f ps at the fast corner, as routed" {*}$gaps]
  return $gaps
}

proc add_delay_buffers { count } {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set port [$block findBTerm lite_clk]
  lassign [$port getFirstPinLocation] found x y
  for {set index 0} {$index < $count} {incr index} {
    set number [incr ::lite_clk_delay_buffers]
    set net [$port getNet]
    set delayed [odb::dbNet_create $block "lite_clk_delay_$number"]
    $delayed setSigType CLOCK
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $delayed
    }
    set buffer [odb::dbInst_create $block $master "lite_clk_delay_buffer_$number"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $buffer setLocation $x [expr {$y - (2 + $number) * $micron}]
    $buffer setPlacementStatus PLACED
  }
}

set ::lite_clk_delay_buffers 0
set trial 4
lassign [insertion_gaps] slow_gap fast_gap
add_delay_buffers $trial
lassign [insertion_gaps] slow_after fast_after
set slow_step [expr {($slow_gap - $slow_after) / $trial}]
set fast_step [expr {($fast_gap - $fast_after) / $trial}]
set best $trial
set best_gap inf
for {set count 0} {$count <= 80} {incr count} {
  set worst [expr {max(abs($slow_gap - $count * $slow_step), abs($fast_gap - $count * $fast_step))}]
  if { $worst < $best_gap } {
    set best $count
    set best_gap $worst
  }
}
if { $best < $trial } {
  utl::error FLW 13 "lite_clk needs $best delay buffers, fewer than the $trial put in to measure one."
}
add_delay_buffers [expr {$best - $trial}]

# The steps are not quite even along the chain, so the count is trimmed one
# buffer at a time while both gaps have the same sign and the worse of them
# narrows.
proc remove_delay_buffer { } {
  set block [ord::get_db_block]
  set number $::lite_clk_delay_buffers
  set buffer [$block findInst "lite_clk_delay_buffer_$number"]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  foreach iterm [$output getITerms] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  incr ::lite_clk_delay_buffers -1
}

lassign [insertion_gaps] slow_gap fast_gap
for {set trim 0} {$trim < 4} {incr trim} {
  set worst [expr {max(abs($slow_gap), abs($fast_gap))}]
  if { $slow_gap < 0 && $fast_gap < 0 } {
    remove_delay_buffer
    lassign [insertion_gaps] slow_next fast_next
    if { max(abs($slow_next), abs($fast_next)) >= $worst } {
      add_delay_buffers 1
      break
    }
  } elseif { $slow_gap > 0 && $fast_gap > 0 } {
    add_delay_buffers 1
    lassign [insertion_gaps] slow_next fast_next
    if { max(abs($slow_next), abs($fast_next)) >= $worst } {
      remove_delay_buffer
      break
    }
  } else {
    break
  }
  set slow_gap $slow_next
  set fast_gap $fast_next
}
insertion_gaps
puts "Clock tree: lite_clk delayed by $::lite_clk_delay_buffers buffers"
detailed_placement

# TIMING AFTER THE TREE
# Port budgets count from the mean clock arrival at the registers, which is
# known only once the tree is built, so the SDC is read again before repair.
read_sdc $::env(RTU_SDC_FILE)
estimate_parasitics -placement
report_tree_summary "tree built"

repair_timing_helper -setup

# HOLD CELLS
# The platform bars every *xp* cell, and with it the HB delay cells, so the
# hold repair strings BUFx2 cells. The HB cells are let in for this repair
# alone, where one of them gives two to three times the delay of a BUFx2
# for 1.4 times its area at FF.
set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
unset_dont_use $hold_cells
repair_timing_helper -hold
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_tree_summary "tree repaired"
