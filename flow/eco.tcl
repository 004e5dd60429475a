source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(CLOCK_REPORT_TCL)
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The SDC takes its port budgets from the clock arrival, so the SPEF is read
# before it, and again after it because a later set_load is timed wrongly
# until then.
proc read_extracted { name } {
  set spef [file join $::env(OBJECTS_DIR) $name.spef]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

define_process_corner -ext_model_index 0 X
read_extracted eco_before
set ::clock_tree_built 1
read_sdc $::env(RTU_SDC_FILE)
foreach corner {slow fast} {
  read_spef -corner $corner [file join $::env(OBJECTS_DIR) eco_before.spef]
}
report_tree_summary "routed, before the ECO"

# NETLIST BEFORE
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

remove_fillers
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set nets [$net getName] [net_pins $net]
  }
}

# REPAIR
# Pin swaps, cloning and buffer removal are left out, because they move pins
# between nets whose cells stay where they are.
global_route -start_incremental
# The hold margin is smaller than the flow's 15 ps: with 15 ps, repair put
# about 650 buffers at the SRAM data pins, and the incremental global route
# then failed with congestion (GRT-0116). The routed design read hold WNS
# -6.9 ps with a TNS of -19.5 ps at the fast corner.
set eco_hold_margin 5
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $eco_hold_margin \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
source [file join [file dirname [info script]] mend_hold.tcl]
mend_hold 6 $eco_hold_margin 40

# Only new and resized cells may move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $cells $name] && [lindex [dict get $cells $name] 0] == [[$inst getMaster] getName]
       && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires are taken off every net whose pins changed, moved or are new.
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net isSpecial] } {
    continue
  }
  if { ![dict exists $nets $name] || [dict get $nets $name] != [net_pins $net] } {
    dict set touched $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $cells $name] && [dict get $cells $name] == [list [[$inst getMaster] getName] [$inst getLocation]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental

# ROUTE AND FILL
detailed_route -output_drc [file join $::env(REPORTS_DIR) eco_route_drc.rpt] -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db [file join $::env(RESULTS_DIR) 6_1_fill.odb]

# Extraction drops the router's patches, so it follows the database write.
read_extracted eco_after
report_tree_summary "after the ECO"
