# Hold slack at the fast corner by class of endpoint, on one database.
#
# HOLD_PHASE=estimate reads HOLD_DB (the global route stage) with the
# platform's layer values and the flow's clock wire setting, and estimates
# parasitics from the global route, as the flow's repair does. HOLD_PHASE=
# routed reads HOLD_DB (a routed stage) with HOLD_SPEF. Either writes one line
# per hold endpoint to HOLD_OUT:
#
#   pin  slack_ps  class  relation  launch_pin  hold_buffers
#
# class: scan (an SI pin), sram (a macro input), d (a flop's D), gate (a
# clock gate's enable), output (an output port), port (launched at an input
# port), other.
# relation, for a path from a register: leaf (launch and capture clock pins
# on the same clock net), gate (different nets below the same clock gate),
# free (different nets, neither behind a gate), apart (the rest); "-" for a
# port. hold_buffers counts the hold buffers (named as scripts/count_cells.tcl
# names them) in the chain of buffers that drives the endpoint.
# scripts/hold_by_class.py compares two such files.
#
# The script stops with exit code 2 on a missing input and when it finds no
# hold endpoint. One corner is loaded, as sign-off does.

proc stop { message } {
  puts "FAIL hold_by_class: $message"
  exit 2
}

foreach name {HOLD_PHASE HOLD_DB HOLD_SDC HOLD_OUT FAST_LIB_FILES} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    stop "$name is not set"
  }
}
set phase $::env(HOLD_PHASE)
if { $phase ni {estimate routed} } {
  stop "HOLD_PHASE is $phase, not estimate or routed"
}
set needed [list HOLD_DB HOLD_SDC]
if { $phase == "routed" } {
  lappend needed HOLD_SPEF
} else {
  lappend needed PLATFORM_RC
}
foreach name $needed {
  if { ![info exists ::env($name)] || ![file readable $::env($name)] } {
    stop "$name does not name a readable file"
  }
}
foreach file $::env(FAST_LIB_FILES) {
  if { ![file readable $file] } {
    stop "FAST_LIB_FILES names $file, which cannot be read"
  }
}

if { [info exists ::env(FLOW_HOME)] } {
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
}
define_corners fast
foreach file $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $file
}
if { [catch {read_db $::env(HOLD_DB)} message] } {
  stop "$::env(HOLD_DB) is not a database: $message"
}
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
if { $phase == "routed" } {
  read_spef -corner fast $::env(HOLD_SPEF)
} else {
  source $::env(PLATFORM_RC)
  set_wire_rc -clock -layer M5
  estimate_parasitics -global_routing
}

# The clock gate above a clock net, through buffers and inverters, or "" at
# the root. Memoised by net name.
set ::gate_of {}
proc gate_above { net } {
  set name [$net getName]
  if { [dict exists $::gate_of $name] } {
    return [dict get $::gate_of $name]
  }
  set gate ""
  set current $net
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [$current getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set gate [$inst getName]
      break
    }
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        set next [$iterm getNet]
        break
      }
    }
    if { $next == "NULL" } {
      break
    }
    set current $next
  }
  dict set ::gate_of $name $gate
  return $gate
}

proc clock_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] == "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk} } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc hold_buffers_before { pin } {
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm == "NULL" } {
    return 0
  }
  set count 0
  set net [$iterm getNet]
  while { $net != "NULL" && $count < 40 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { ![regexp {(^|/)(hold[0-9]+|hold_mend_)} [$inst getName]] } {
      break
    }
    incr count
    set net "NULL"
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] && [$input getNet] != "NULL" } {
        set net [$input getNet]
        break
      }
    }
  }
  return $count
}

set block [ord::get_db_block]
set stream [open $::env(HOLD_OUT).part w]
set count 0
foreach end [find_timing_paths -path_delay min -corner fast \
               -group_path_count 1000000 -endpoint_path_count 1] {
  set pin [$end pin]
  set pin_name [get_full_name $pin]
  set start_pin [[[$end path] start_path] pin]
  set start_name [get_full_name $start_pin]
  set slack [expr {[$end slack] * 1e12}]
  set capture_inst "NULL"
  if { ![$pin is_top_level_port] } {
    set capture_inst [sta::sta_to_db_inst [$pin instance]]
  }
  set mterm [lindex [split $pin_name /] end]
  set class other
  if { [$pin is_top_level_port] } {
    set class output
  } elseif { $capture_inst != "NULL" } {
    set master [[$capture_inst getMaster] getName]
    if { [string match fakeram* $master] } {
      set class sram
    } elseif { $mterm == "SI" } {
      set class scan
    } elseif { $mterm == "D" } {
      set class d
    } elseif { [string match ICG* $master] } {
      set class gate
    }
  }
  set relation "-"
  if { [$start_pin is_top_level_port] } {
    set class port
  } else {
    set launch_inst [sta::sta_to_db_inst [$start_pin instance]]
    if { $launch_inst != "NULL" && $capture_inst != "NULL" } {
      set launch_net [clock_net $launch_inst]
      set capture_net [clock_net $capture_inst]
      if { $launch_net != "NULL" && $capture_net != "NULL" } {
        if { [$launch_net getName] == [$capture_net getName] } {
          set relation leaf
        } else {
          set launch_gate [gate_above $launch_net]
          set capture_gate [gate_above $capture_net]
          if { $launch_gate != "" && $launch_gate == $capture_gate } {
            set relation gate
          } elseif { $launch_gate == "" && $capture_gate == "" } {
            set relation free
          } else {
            set relation apart
          }
        }
      }
    }
  }
  set buffers [expr {$capture_inst == "NULL" ? 0 : [hold_buffers_before $pin]}]
  puts $stream [list $pin_name [format %.2f $slack] $class $relation $start_name $buffers]
  incr count
}
close $stream
if { $count == 0 } {
  stop "no hold endpoints at the fast corner"
}
file rename -force $::env(HOLD_OUT).part $::env(HOLD_OUT)
puts "hold_by_class $phase: $count hold endpoints written to $::env(HOLD_OUT)"
exit 0
