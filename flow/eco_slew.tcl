# Routed-database ECO, third session: nets whose wire alone breaks the slew limit are split
# eco.tcl lists the drivers of nets still over 95% of the 320 ps limit after its flavour rounds
# (5_2_eco_split.txt). Each such net keeps its nearer half of loads; the farther half goes behind a new
# buffer of the driver's own cell, placed at those loads' centre and legalized with every other cell
# locked. The two nets lose their wires, the global router routes them again in its incremental mode,
# and the detailed router, with the flow's own arguments, routes them on the routed database. No
# extraction runs in this session: with extracted parasitics in the same session as a detailed route, an
# earlier repair reached 49 GB.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]

set names {}
set list [open $::env(RESULTS_DIR)/5_2_eco_split.txt]
while {[gets $list line] >= 0} {
  if {[string trim $line] ne ""} {
    lappend names [string trim $line]
  }
}
close $list
puts "ECO split: [llength $names] drivers listed"
if {![llength $names]} {
  exit
}

proc ftm_split_centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {round($x / [llength $iterms])}] [expr {round($y / [llength $iterms])}]]
}

global_route -start_incremental
set changed {}
set added {}
set count 0
foreach name $names {
  set driver [$block findInst $name]
  if {$driver eq "NULL"} {
    error "ECO split: no driver $name"
  }
  set output ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  set box [$driver getBBox]
  set dx [expr {([$box xMin] + [$box xMax]) / 2}]
  set dy [expr {([$box yMin] + [$box yMax]) / 2}]
  set ranked {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set load [[$iterm getInst] getBBox]
      set distance [expr {abs(([$load xMin] + [$load xMax]) / 2 - $dx) + abs(([$load yMin] + [$load yMax]) / 2 - $dy)}]
      lappend ranked [list $distance $iterm]
    }
  }
  if {[llength $ranked] < 4 || [llength [$net getBTerms]]} {
    puts "ECO split: $name drives [llength $ranked] loads, left as it is"
    continue
  }
  set ranked [lsort -real -index 0 $ranked]
  set far {}
  foreach entry [lrange $ranked [expr {[llength $ranked] / 2}] end] {
    lappend far [lindex $entry 1]
  }
  set buffer_name ftm_slew_split_$count
  set buffer [odb::dbInst_create $block [$driver getMaster] $buffer_name]
  set new_net [odb::dbNet_create $block ${buffer_name}_net]
  $buffer setLocation {*}[ftm_split_centre $far]
  $buffer setPlacementStatus PLACED
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $new_net
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $new_net
    }
  }
  lappend changed $net $new_net
  lappend added $buffer
  puts "ECO split: [$net getName], [llength $ranked] loads, [llength $far] farthest behind $buffer_name"
  incr count
}

# Only the new buffers move: every other placed cell is locked around legalization
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach buffer $added {
  set box [$buffer getBBox]
  puts [format "ECO split: %s at (%.2f, %.2f)" [$buffer getName] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}
global_connect

foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set_propagated_clock [all_clocks]
set arguments ""
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append arguments " -verbose 1"
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  set arguments $::env(DETAILED_ROUTE_ARGS)
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_split_drc.rpt {*}$arguments
if {![design_is_routed]} {
  error "ECO split: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
puts "ECO split: $count nets split, routed database written"
