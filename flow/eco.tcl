# Routed-database ECO, first session: what detailed routing leaves of setup and hold
# Slack is read on parasitics extracted from the routed wires. Misses are repaired with the fences of the
# global-route repair, the new and changed cells are legalized with every other cell locked, and only
# the nets on those cells lose their wires and get new global routes. The database is written with those
# guides, and eco_route.tcl routes it in a session of its own: in this one, with the extracted parasitics
# and both corners' timing loaded, the detailed router reached 49 GB at 10 threads.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_router.odb 5_1_grt.sdc

source [file join [file dirname [info script]] grt.tcl]
set_propagated_clock [all_clocks]

proc ftm_eco_extract {name} {
  set spef $::env(RESULTS_DIR)/$name.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

proc ftm_eco_misses {kind} {
  set paths [find_timing_paths -path_delay $kind -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
  set worst 0
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return [list [llength $paths] $worst]
}

proc ftm_eco_report {label} {
  lassign [ftm_eco_misses max] setup_count setup_worst
  lassign [ftm_eco_misses min] hold_count hold_worst
  puts [format "ECO %s: setup %d endpoints, worst %.1f ps; hold %d endpoints, worst %.1f ps" \
    $label $setup_count $setup_worst $hold_count $hold_worst]
  return [list $setup_count $hold_count]
}

proc ftm_eco_route {nets} {
  set unwired 0
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unwired
    }
  }
  puts "ECO: [llength [lsort -unique $nets]] nets to route again, $unwired wires removed"
  global_connect
  global_route -end_incremental -allow_congestion
}

define_process_corner -ext_model_index 0 X
ftm_eco_extract 5_2_route_eco_before
lassign [ftm_eco_report "after detailed routing"] setup_count hold_count
if {$setup_count == 0 && $hold_count == 0} {
  puts "ECO: nothing to repair"
  exit 0
}

# Cells as routed
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
}

global_route -start_incremental
set ::ftm_parasitics placement
if {$setup_count} {
  repair_timing -setup -setup_margin 0 -verbose
}
if {$hold_count} {
  set held [ftm_hold_fence]
  foreach net $held {
    $net setDoNotTouch 1
  }
  repair_timing -hold -hold_margin $::env(FTM_HOLD_MARGIN) -verbose
  foreach net $held {
    $net setDoNotTouch 0
  }
}

# Only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets on every new, resized or moved cell are routed again
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend changed $net
    }
  }
}
ftm_eco_route $changed
write_db $::env(RESULTS_DIR)/5_2_eco_repaired.odb
puts "ECO: repaired database written"
