# A bad floorplan for the floorplan check: u_acc3's SRAM is moved up by half
# an M4 pitch (24 nm), which puts each of its pins between two M4 tracks.
read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [regexp {^u_acc3[./]u_ram$} [$inst getName]] } {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + 24}]
    $inst setPlacementStatus LOCKED
    incr moved
  }
}
if { $moved != 1 } {
  puts "expected one SRAM of u_acc3, found $moved"
  exit 1
}
write_db $::env(OUT_DB)
