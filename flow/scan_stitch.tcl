# SCAN CHAINS
# Chain 15 holds the lite_clk flops and chains 0 to 14 the clk flops, which
# are cut into strips from west to east by location. Each strip runs down
# its west half and back up its east half, so both ends are near the north
# edge where the scan pins are. SDFH has only QN, so the data inverts at
# every stage.
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set core_strips [expr {$::env(SCAN_CHAINS) - 1}]
set lite_chain $core_strips

# clock domains
# Each flop takes the clock port that its CLK comes from through clock gates
# and buffers. The timer is not asked, because a gate whose enable is held
# high passes no clock edge there.
proc clock_source { inst } {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
    if { [llength [$net getBTerms]] > 0 } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      return ""
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    if { [$driver findITerm $input] == "NULL" } {
      return ""
    }
    set net [[$driver findITerm $input] getNet]
  }
  return ""
}

set domain {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    dict set domain [$inst getName] [clock_source $inst]
  }
}

set core_flops {}
set lite_flops {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set clock [dict get $domain [$inst getName]]
  if { $clock != "clk" && $clock != "lite_clk" } {
    utl::error FLW 3 "Scan flop [$inst getName] is clocked by neither clk nor lite_clk."
  }
  lassign [$inst getLocation] x y
  set entry [list [$inst getName] $x $y]
  if { $clock == "clk" } {
    lappend core_flops $entry
  } else {
    lappend lite_flops $entry
  }
}

# synchronizer first stages
# A flop whose D comes straight from a flop of the other clock may not end
# a chain.
set first_stages {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm D] getNet]
  if { $net == "NULL" } {
    continue
  }
  foreach driver [$net getITerms] {
    set source [$driver getInst]
    if { [$driver isOutputSignal] && [dict exists $domain [$source getName]]
         && [dict get $domain [$source getName]] != [dict get $domain [$inst getName]] } {
      dict set first_stages [$inst getName] 1
    }
  }
}

# clock gates
# The clock gate that drives each flop, through buffers if there are any.
# Flops that no gate drives are binned by location instead, since the tree
# builder clusters them by location.
proc clock_gate { inst } {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      return ""
    }
    if { [string match ICG* [[$driver getMaster] getName]] } {
      return [$driver getName]
    }
    if { [$driver findITerm A] == "NULL" } {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set free_bin [expr {10 * $micron}]
set ::group_of {}
foreach entry [concat $core_flops $lite_flops] {
  lassign $entry name x y
  set gate [clock_gate [$block findInst $name]]
  if { $gate == "" } {
    set gate "free [expr {$x / $free_bin}] [expr {$y / $free_bin}]"
  }
  dict set ::group_of $name $gate
}

# order
# Consecutive flops of a chain share a clock gate wherever they can, because
# a hop between two gates' subtrees sees their skew and takes hold buffers.
# The groups are sorted west to east by their centres and the strips are cut
# from that order by count, so a group is split only at a strip boundary.
# Each strip runs down its west groups and back up its east groups, taken
# by their northmost flops, so both ends are near the north edge where the
# scan pins are.
proc group_centres { flops } {
  set members {}
  foreach entry $flops {
    dict lappend members [dict get $::group_of [lindex $entry 0]] $entry
  }
  set groups {}
  dict for {gate entries} $members {
    set sum_x 0
    set top 0
    foreach entry $entries {
      incr sum_x [lindex $entry 1]
      set top [expr {max($top, [lindex $entry 2])}]
    }
    lappend groups [list $gate [expr {$sum_x / [llength $entries]}] $top $entries]
  }
  return $groups
}

proc grouped_flops { flops } {
  set ordered {}
  foreach group [lsort -integer -index 1 [group_centres $flops]] {
    lappend ordered {*}[lsort -integer -index 1 [lindex $group 3]]
  }
  return $ordered
}

# Within a group each flop is followed by the nearest one left, starting
# next to where the chain stands.
proc nearest_path { entries x y } {
  set path {}
  while { [llength $entries] > 0 } {
    set best 0
    set shortest -1
    set index 0
    foreach entry $entries {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if { $shortest < 0 || $distance < $shortest } {
        set best $index
        set shortest $distance
      }
      incr index
    }
    set entry [lindex $entries $best]
    set entries [lreplace $entries $best $best]
    lappend path [lindex $entry 0]
    lassign $entry name x y
  }
  return [list $path $x $y]
}

proc strip_order { flops } {
  set groups [lsort -integer -index 1 [group_centres $flops]]
  set half [expr {[llength $flops] / 2}]
  set down {}
  set up {}
  set taken 0
  foreach group $groups {
    if { $taken < $half } {
      lappend down $group
      incr taken [llength [lindex $group 3]]
    } else {
      lappend up $group
    }
  }
  set down [lsort -integer -decreasing -index 2 $down]
  set up [lsort -integer -index 2 $up]
  set x [lindex $down 0 1]
  set y [lindex $down 0 2]
  set names {}
  foreach group [lrange [concat $down $up] 0 end-1] {
    lassign [nearest_path [lindex $group 3] $x $y] path x y
    lappend names {*}$path
  }

  # the last group is walked from its north end and taken backwards
  set last [lindex $up end]
  if { $last == "" } {
    set last [lindex $down end]
  }
  lassign [nearest_path [lindex $last 3] [lindex $last 1] [lindex $last 2]] path
  lappend names {*}[lreverse $path]
  return $names
}

set chains {}
set by_group [grouped_flops $core_flops]
set total [llength $by_group]
for {set strip 0} {$strip < $core_strips} {incr strip} {
  set first [expr {$strip * $total / $core_strips}]
  set last [expr {($strip + 1) * $total / $core_strips - 1}]
  lappend chains [strip_order [lrange $by_group $first $last]]
}
lappend chains [strip_order $lite_flops]

# The scan_in pins of the clk chains are taken from west to east, so that
# each strip starts at the nearest one.
set core_inputs {}
for {set chain 0} {$chain < $core_strips} {incr chain} {
  set pin [$block findBTerm "scan_in\[$chain\]"]
  lassign [$pin getFirstPinLocation] found x y
  lappend core_inputs [list $chain $x]
}
set input_order {}
foreach entry [lsort -integer -index 1 $core_inputs] {
  lappend input_order [lindex $entry 0]
}
lappend input_order $lite_chain

# stitching
set listing [open $::env(SCAN_CHAIN_FILE) w]
puts $listing "# chain port_in port_out clock length, then the flops from scan_in to scan_out"
set all_crossings 0
set all_hop_length 0
for {set strip 0} {$strip < [llength $chains]} {incr strip} {
  set names [lindex $chains $strip]
  set chain [lindex $input_order $strip]

  # a synchronizer first stage at the end changes place with its predecessor
  set end [expr {[llength $names] - 1}]
  while { $end > 0 && [dict exists $first_stages [lindex $names $end]] } {
    incr end -1
  }
  if { $end != [llength $names] - 1 } {
    set names [concat [lrange $names 0 [expr {$end - 1}]] [lrange $names [expr {$end + 1}] end] [list [lindex $names $end]]]
  }

  set scan_input [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_input getNet]
  if { $previous == "NULL" } {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_input connect $previous
  }
  foreach name $names {
    set flop [$block findInst $name]
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "${name}_scan"]
      $output connect $previous
    }
  }

  # scan_out leaves its tie cell for a buffer on the last flop
  set scan_output [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_output getNet]
  $scan_output disconnect
  if { $old_net != "NULL" && [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1 } {
    set tie [[lindex [$old_net getITerms] 0] getInst]
    if { [string match TIE* [[$tie getMaster] getName]] } {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $old_net
  }
  set output_net [odb::dbNet_create $block "scan_out_${chain}_port"]
  $scan_output connect $output_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_${chain}_buffer"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $output_net
  lassign [$scan_output getFirstPinLocation] found x y
  $buffer setLocation $x [expr {$y - 3 * $micron}]
  $buffer setPlacementStatus PLACED

  set clock [expr {$chain == $lite_chain ? "lite_clk" : "clk"}]
  puts $listing "chain $chain scan_in\[$chain\] scan_out\[$chain\] $clock [llength $names]"
  foreach name $names {
    puts $listing $name
  }

  # hops across gates
  set crossings 0
  set hop_length 0
  for {set index 1} {$index < [llength $names]} {incr index} {
    set from [lindex $names [expr {$index - 1}]]
    set to [lindex $names $index]
    if { [dict get $::group_of $from] != [dict get $::group_of $to] } {
      incr crossings
    }
    lassign [[$block findInst $from] getLocation] from_x from_y
    lassign [[$block findInst $to] getLocation] to_x to_y
    incr hop_length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  }
  incr all_crossings $crossings
  incr all_hop_length $hop_length
  puts [format "Scan: chain %d on %s, %d flops, %d hops across clock gates, hops %.0f um" \
    $chain $clock [llength $names] $crossings [expr {double($hop_length) / $micron}]]
}
close $listing
puts [format "Scan: %d hops across clock gates in all, hops %.0f um" $all_crossings [expr {double($all_hop_length) / $micron}]]

# PORT BUFFERS
# buffer_ports skips inputs under case analysis and inputs that drove
# nothing when it ran, so scan_en and scan_in get their buffers here. They
# are made in odb, because insert_buffer refuses a design whose parasitics
# are already estimated (EST-0104).
set ports [list scan_en]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  lappend ports "scan_in\[$chain\]"
}
foreach port $ports {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set name [string map {[ _ ] {}} $port]
  set buffered [odb::dbNet_create $block "${name}_buffered"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation $x [expr {$y - 3 * $micron}]
  $buffer setPlacementStatus PLACED
}

# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate (about 8,000 pins). Both
# modes hold it by case analysis, so timing repair leaves the net alone, and
# the tree is built here: the loads are cut by recursive halving along the
# longer side of their box into groups of at most 32, each driven by a
# buffer at its centre, and the buffers are grouped again the same way until
# one group is left for the port buffer.
proc scan_en_split { items limit } {
  # items: {x y payload} triples; returns a list of groups
  if { [llength $items] <= $limit } {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_en_split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [scan_en_split [lrange $sorted $half end] $limit]]
}

set scan_en_root [[$block findInst scan_en_buffer] findITerm Y]
set scan_en_net [$scan_en_root getNet]
set items {}
foreach iterm [$scan_en_net getITerms] {
  if { [$iterm isInputSignal] } {
    lassign [[$iterm getInst] getLocation] x y
    lappend items [list $x $y $iterm]
  }
}
set tree_masters [list [$db findMaster BUFx4f_ASAP7_75t_L] [$db findMaster BUFx6f_ASAP7_75t_L] [$db findMaster BUFx12f_ASAP7_75t_L]]
set level 0
while { [llength $items] > 16 } {
  set limit [expr {$level == 0 ? 32 : 12}]
  set master [lindex $tree_masters [expr {min($level, 2)}]]
  set next {}
  set index 0
  foreach group [scan_en_split $items $limit] {
    # a Verilog netlist keeps nets and instances in one name space
    set net [odb::dbNet_create $block "scan_en_tree_${level}_${index}"]
    set buffer [odb::dbInst_create $block $master "scan_en_tree_${level}_${index}_buffer"]
    set sum_x 0
    set sum_y 0
    foreach item $group {
      lassign $item x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list $x $y [$buffer findITerm A]]
    incr index
  }
  puts "Scan enable tree: level $level, [llength $next] [$master getName] buffers"
  set items $next
  incr level
}
# The top buffers sit at the centres of their halves of the core, up to
# 150 um from the port buffer on the north edge. Each gets repeaters on the
# way from the port buffer, first down and then across, so that no wire of
# the tree's trunk is longer than the repeater step.
set port_buffer [$block findInst scan_en_buffer]
lassign [$port_buffer getLocation] port_x port_y
set repeater_master [$db findMaster BUFx12f_ASAP7_75t_L]
set step [expr {40 * $micron}]
set repeaters 0
foreach item $items {
  lassign $item x y iterm
  set length [expr {abs($x - $port_x) + abs($y - $port_y)}]
  set count [expr {int($length / $step)}]
  set load $iterm
  for {set index $count} {$index >= 1} {incr index -1} {
    # the point at index steps along the path from the port buffer
    set along [expr {$index * $step}]
    set down [expr {abs($y - $port_y)}]
    if { $along <= $down } {
      set point_x $port_x
      set point_y [expr {$port_y + ($y < $port_y ? -$along : $along)}]
    } else {
      set across [expr {$along - $down}]
      set point_x [expr {$port_x + ($x < $port_x ? -$across : $across)}]
      set point_y $y
    }
    set net [odb::dbNet_create $block "scan_en_trunk_$repeaters"]
    set buffer [odb::dbInst_create $block $repeater_master "scan_en_trunk_${repeaters}_buffer"]
    $load disconnect
    $load connect $net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($point_x)}] [expr {int($point_y)}]
    $buffer setPlacementStatus PLACED
    set load [$buffer findITerm A]
    incr repeaters
  }
  $load disconnect
  $load connect $scan_en_net
}
puts "Scan enable tree: $repeaters repeaters between the port buffer and [llength $items] top buffers"
$port_buffer swapMaster [$db findMaster BUFx12f_ASAP7_75t_L]
puts "Scan enable tree: the port buffer drives [expr {[llength [$scan_en_net getITerms]] - 1}] buffers"

# New cells join the supply nets.
global_connect
