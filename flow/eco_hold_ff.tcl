# Routed-database ECO, fast-corner check of the registers that eco.tcl made faster
# eco.tcl times both corners in one session, where each port budget's reference register is the one
# nearest the mean arrival over both corners, while sign-off loads one corner a session and takes the
# register nearest the mean at that corner. On the second 1.2 layout the two views of the through-bus
# inputs at FF differed by about 5 ps, and two stage-1 flops made faster for their inputs launched scan
# links that then missed hold at FF in shift (-1.8 ps), with those inputs at +0.4 and +1.5 ps in the slower
# flavour. Here the fast corner is loaded alone, and each such register goes back to its flavour where that
# raises the worst hold slack at its inputs and through its outputs.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] eco_common.tcl]

ftm_eco_via_resistance
define_process_corner -ext_model_index 0 X
ftm_eco_extract 5_2_route_eco_ff

# Port budgets at this corner alone, as sign-off takes them
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source [file join [file dirname [info script]] flow_sdc.tcl]

proc ftm_hold_worst {inst} {
  return [expr {min([ftm_hold_at $inst], [ftm_hold_through $inst])}]
}

set block [ord::get_db_block]
set back {}
set handle [open $::env(RESULTS_DIR)/5_2_eco_faster.txt]
set entries [split [string trim [read $handle]] \n]
close $handle
foreach entry $entries {
  if {$entry eq ""} {
    continue
  }
  lassign $entry name old_name
  set inst [$block findInst $name]
  set old [[ord::get_db] findMaster $old_name]
  if {$inst eq "NULL" || $old eq "NULL"} {
    error "ECO: cannot find $name or $old_name"
  }
  set master [$inst getMaster]
  if {[$master getName] eq $old_name} {
    continue
  }
  set before [ftm_hold_worst $inst]
  ftm_swap $inst $old
  set after [ftm_hold_worst $inst]
  if {$after > $before} {
    puts [format "ECO back at FF: %s to %s, worst hold around %.2f ps before, %.2f ps after" \
      $name $old_name $before $after]
    lappend back [list $name $old_name]
  } else {
    ftm_swap $inst $master
  }
}
puts "ECO at FF: [llength $back] of [llength $entries] faster registers back to their flavour"
puts "ECO at FF: worst hold [format %.2f [worst_slack -min]] ps"

# eco_apply.tcl applies the list in order, so these lines override the earlier ones
set list [open $::env(RESULTS_DIR)/5_2_eco_swaps.txt a]
foreach entry $back {
  puts $list $entry
}
close $list
