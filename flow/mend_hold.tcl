# HOLD MENDING
# repair_timing -hold leaves an endpoint alone when a buffer at its driver
# would cost setup elsewhere on the net (RSZ-0064). Such endpoints are mostly
# scan inputs fed from a flop whose output also drives critical logic. Each
# one left with a hold miss at either corner, and with setup slack to spare,
# gets a buffer in front of its own pin only. A round is repeated until no
# endpoint is left or the rounds run out. Times are in the Liberty's unit (ps).
proc mend_hold { rounds margin_ps setup_reserve_ps } {
  set block [ord::get_db_block]
  set buffer_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_L] 0]
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    set endpoints {}
    foreach corner {slow fast} {
      # the paths are read before any other query, which frees them
      set names {}
      foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin_ps \
                      -group_path_count 10000 -endpoint_path_count 1] {
        lappend names [get_full_name [get_property $path endpoint]]
      }
      foreach name $names {
        set pins [get_pins -quiet $name]
        if { [llength $pins] == 1 } {
          dict set endpoints $name $pins
        }
      }
    }
    if { [dict size $endpoints] == 0 } {
      break
    }
    set mended 0
    dict for {name pin} $endpoints {
      set setup [get_property $pin slack_max]
      if { [string is double -strict $setup] && $setup < $setup_reserve_ps } {
        puts "Hold mend: $name left alone, setup slack $setup ps"
        continue
      }
      set inst [[sta::sta_to_db_pin $pin] getInst]
      lassign [$inst getLocation] x y
      set micron [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] \
        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
        -buffer_name "hold_mend_${round}_$mended" -net_name "hold_mend_${round}_${mended}_net"
      incr mended
    }
    puts "Hold mend: round $round, [dict size $endpoints] endpoints under $margin_ps ps, $mended buffers"
    incr added $mended
    if { $mended == 0 } {
      break
    }
  }
  return $added
}
