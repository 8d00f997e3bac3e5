# Routed-database ECO, second session: the threshold swaps that eco.tcl listed, applied to the router's
# database without extraction, so that the router's patches stay
read_db $::env(RESULTS_DIR)/5_2_route_router.odb
set db [ord::get_db]
set block [ord::get_db_block]
set list [open $::env(RESULTS_DIR)/5_2_eco_swaps.txt]
set count 0
while {[gets $list line] >= 0} {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "ECO: cannot swap $name to $master_name"
  }
  # a band cell is dont_touch, and odb refuses it a new master until the mark is lifted (ODB-0368)
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {![$inst swapMaster $master]} {
    error "ECO: swap of $name to $master_name refused"
  }
  $inst setDoNotTouch $held
  incr count
}
close $list
if {$count} {
  write_db $::env(RESULTS_DIR)/5_2_route.odb
}
puts "ECO: $count threshold swaps applied"
