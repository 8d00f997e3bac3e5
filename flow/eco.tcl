# Routed-database ECO: threshold swaps on what detailed routing leaves of setup and hold
# Slack is read on parasitics extracted from the routed wires. An ASAP7 cell has the same outline and
# pins in its RVT, LVT and SLVT flavours, so a swap needs no new wire and the routed database stays as it
# is. Cells on a path short of setup go one flavour faster (RVT to LVT to SLVT) in each round; cells on
# a path short of hold go one flavour slower (SLVT to LVT to RVT) where the setup slack through them
# stays above a margin; on a multiplier this is the remedy that the hold rule leaves, since no delay cell
# goes on its nets. Band cells are held (do-not-touch) against new cells and moves; a swap adds neither,
# so a band cell may go one flavour slower for hold, and never faster. Hold is repaired to a margin of
# FTM_ECO_HOLD_MARGIN ps in this view, since the sign-off command extracts the wires on its own: on the
# fourth closure run, five through-bus inputs that this view left met missed hold by up to 1.0 ps at
# FF in sign-off, and one band chain link left at -3.7 ps here read -3.9 ps there.
#
# A repair with new or moved cells was tried first. Its detailed route, in one session with the extracted
# parasitics, reached 49 GB; in the global router's incremental mode the resizer stopped on guides short
# of a pin (RSZ-0074), and without that mode it stopped the session (signal 11) on the first pin swap.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_router.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# ps, the SDC's unit
set ::ftm_setup_keep 5.0
set ::ftm_flavours {R L SL}

proc ftm_eco_extract {name} {
  set spef $::env(RESULTS_DIR)/$name.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

proc ftm_eco_paths {kind {limit 0}} {
  return [find_timing_paths -path_delay $kind -slack_max $limit -group_path_count 100000 -endpoint_path_count 1]
}

# Band: the rows below the band's top edge
set ::ftm_band_top [expr {[[[ord::get_db_block] getCoreArea] yMin] \
  + round($::env(FTM_BAND_HEIGHT) * [[ord::get_db_block] getDbUnitsPerMicron])}]
proc ftm_in_band {inst} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2 < $::ftm_band_top}]
}

proc ftm_eco_report {label} {
  set result {}
  foreach kind {max min} {
    set paths [ftm_eco_paths $kind]
    set worst 0
    foreach path $paths {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    lappend result [llength $paths] $worst
  }
  puts [format "ECO %s: setup %d endpoints, worst %.1f ps; hold %d endpoints, worst %.1f ps" $label {*}$result]
  return $result
}

# The next flavour of a cell, faster (+1) or slower (-1), or "" where there is none
proc ftm_flavour {inst step} {
  if {[[$inst getMaster] isBlock]} {
    return ""
  }
  if {[$inst isDoNotTouch] && ($step > 0 || ![ftm_in_band $inst])} {
    return ""
  }
  # clock tree cells stay as built
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return ""
    }
  }
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> base flavour] || [string match ICG* $name]} {
    return ""
  }
  set index [expr {[lsearch $::ftm_flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::ftm_flavours]} {
    return ""
  }
  set master [[ord::get_db] findMaster $base[lindex $::ftm_flavours $index]]
  if {$master eq "NULL" || [llength [get_lib_cells -quiet [$master getName]]] == 0} {
    return ""
  }
  return $master
}

# Worst hold slack at a cell's own data inputs. A register's slower flavour has a longer hold time: on
# the release run, stage-1 through-bus flops went to RVT for their chain links, and their inputs from
# fab_req_in then missed hold by 1.8 ps at FF in sign-off, although the AND2 before them went slower too.
proc ftm_hold_at {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "CLOCK"} {
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack ne "INF"} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return $worst
}

# odb refuses a new master for a dont_touch cell (ODB-0368): the mark is lifted for the swap only
proc ftm_swap {inst master} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set done [$inst swapMaster $master]
  $inst setDoNotTouch $held
  return $done
}

# Cells on a path's data part, launching register included
proc ftm_path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  return $cells
}

proc ftm_setup_through {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack ne "INF"} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return $worst
}

set ::ftm_eco_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set ::ftm_eco_masters [$inst getName] [[$inst getMaster] getName]
}

define_process_corner -ext_model_index 0 X
ftm_eco_extract 5_2_route_eco_before
lassign [ftm_eco_report "after detailed routing"] setup_count setup_worst hold_count hold_worst

set swaps 0
for {set round 0} {$round < 4 && $setup_count} {incr round} {
  set cells {}
  foreach path [ftm_eco_paths max] {
    foreach inst [ftm_path_cells $path] {
      if {[lsearch -exact $cells $inst] < 0} {
        lappend cells $inst
      }
    }
  }
  set swapped 0
  foreach inst $cells {
    set master [ftm_flavour $inst 1]
    if {$master ne ""} {
      $inst swapMaster $master
      incr swapped
    }
  }
  incr swaps $swapped
  lassign [ftm_eco_report "setup round $round, $swapped cells faster"] setup_count setup_worst hold_count hold_worst
  if {!$swapped} {
    break
  }
}

set hold_margin $::env(FTM_ECO_HOLD_MARGIN)
for {set round 0} {$round < 3} {incr round} {
  set paths [ftm_eco_paths min $hold_margin]
  if {[llength $paths] == 0} {
    break
  }
  set cells {}
  foreach path $paths {
    foreach inst [ftm_path_cells $path] {
      if {[lsearch -exact $cells $inst] < 0} {
        lappend cells $inst
      }
    }
  }
  set swapped 0
  foreach inst $cells {
    set master [ftm_flavour $inst -1]
    if {$master eq ""} {
      continue
    }
    set old [$inst getMaster]
    set hold_before [ftm_hold_at $inst]
    ftm_swap $inst $master
    set hold_after [ftm_hold_at $inst]
    if {[ftm_setup_through $inst] < $::ftm_setup_keep || ($hold_after < $hold_margin && $hold_after < $hold_before)} {
      ftm_swap $inst $old
    } else {
      incr swapped
    }
  }
  incr swaps $swapped
  puts "ECO hold round $round: [llength $paths] endpoints under the $hold_margin ps margin before it"
  lassign [ftm_eco_report "hold round $round, $swapped cells slower"] setup_count setup_worst hold_count hold_worst
  if {!$swapped} {
    break
  }
}

# Slew: the driver of a net with a pin over 95% of the 320 ps limit goes one flavour faster, where hold
# through it stays above the hold margin. The global-route repair judges slew on its own estimate: on the fourth closure
# run the sign-off command read four pins over the limit at SS (up to 338.8 ps, RVT drivers of 30 um
# nets), which this view had not repaired.
proc ftm_hold_through {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack ne "INF"} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return $worst
}

proc ftm_slew_drivers {} {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text \n] {
    if {[llength $line] < 5 || [lindex $line end] ne "(VIOLATED)"} {
      continue
    }
    set pin [sta::find_pin [lindex $line 0]]
    if {$pin eq "" || [$pin is_top_level_port]} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [lsearch -exact $drivers [$iterm getInst]] < 0} {
        lappend drivers [$iterm getInst]
      }
    }
  }
  return $drivers
}

set_max_transition [expr {0.95 * 320}] [current_design]
for {set round 0} {$round < 2} {incr round} {
  set drivers [ftm_slew_drivers]
  set swapped 0
  foreach inst $drivers {
    set master [ftm_flavour $inst 1]
    if {$master eq ""} {
      continue
    }
    set old [$inst getMaster]
    $inst swapMaster $master
    if {[ftm_hold_through $inst] < $hold_margin} {
      $inst swapMaster $old
    } else {
      incr swapped
    }
  }
  incr swaps $swapped
  puts "ECO slew round $round: [llength $drivers] drivers of nets over 304 ps, $swapped cells faster"
  if {!$swapped} {
    break
  }
}
puts "ECO slew: [llength [ftm_slew_drivers]] drivers of nets over 304 ps left"
ftm_eco_report "after the slew rounds"

# The swaps go to a list that eco_apply.tcl applies to the router's database in a session of its own:
# extract_parasitics drops the router's patches from the database in memory, and a database written
# after it lost 15 M2 shapes against its GDS (the sign-off command's lvs, gds/wires).
set list [open $::env(RESULTS_DIR)/5_2_eco_swaps.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict get $::ftm_eco_masters $name] ne $master} {
    puts $list [list $name $master]
  }
}
close $list
puts "ECO: $swaps threshold swaps listed"
