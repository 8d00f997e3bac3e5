# Routed-database ECO: threshold swaps on what detailed routing leaves of setup and hold
# Slack is read on parasitics extracted from the routed wires. An ASAP7 cell has the same outline and
# pins in its RVT, LVT and SLVT flavours, so a swap needs no new wire and the routed database stays as it
# is. Cells on a path short of setup go one flavour faster (RVT to LVT to SLVT) in each round; cells on
# a path short of hold go one flavour slower (SLVT to LVT to RVT) where the setup slack through them
# stays above a margin; on a multiplier this is the remedy that the hold rule leaves, since no delay cell
# goes on its nets. Band cells are held (do-not-touch) against new cells and moves; a swap adds neither,
# so a band cell may go one flavour slower for hold, and faster only as the capture register of a hold
# path (below). Hold is repaired to a margin of FTM_ECO_HOLD_MARGIN ps in this view, since the sign-off
# command extracts the wires on its own: on the fourth closure run, five through-bus inputs that this
# view left met missed hold by up to 1.0 ps at FF in sign-off. Most of that difference was this view's:
# its SPEF was read once for both corners, and its vias had no resistance. On the fifth closure run's
# routed database, reading the SPEF for each corner moved one of those inputs from +1.33 to -0.29 ps at
# FF, and with both fixes this view read the five as sign-off did (-0.27 to -0.32 ps here, -0.16 to
# -0.29 ps there).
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
source [file join [file dirname [info script]] eco_common.tcl]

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
# A band register may go faster as the capture register of a hold path (band_register 1), see below.
proc ftm_flavour {inst step {band_register 0}} {
  if {[[$inst getMaster] isBlock]} {
    return ""
  }
  if {[$inst isDoNotTouch] && (($step > 0 && !$band_register) || ![ftm_in_band $inst])} {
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

ftm_eco_via_resistance
define_process_corner -ext_model_index 0 X
ftm_eco_extract 5_2_route_eco_before

# Port budgets on the extracted tree, as sign-off takes them. The stage's SDC still names the registers
# that were nearest each clock's mean arrival after the tree, and routing moves that mean.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source [file join [file dirname [info script]] flow_sdc.tcl]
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

# Capture registers: a register's faster flavour has a shorter hold time (on the fifth closure run's
# database, SDFHx1 from LVT to SLVT took 2.4 ps off the hold check of five through-bus stage-1 flops at
# FF, whose AND2 and port buffer were already RVT and whose band takes no delay cell). A register at the
# end of a hold path still under the margin goes one flavour faster where that raises the worst hold
# slack over its own data inputs and the paths through its outputs. Its clock-to-output is shorter too,
# so where a register that it drives then falls below that worst, the driven register goes faster with
# it, once, under the same rule; otherwise both keep their flavour.
proc ftm_is_register {inst} {
  return [regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]
}

proc ftm_hold_around {insts} {
  set worst 1e30
  foreach inst $insts {
    set worst [expr {min($worst, [ftm_hold_at $inst], [ftm_hold_through $inst])}]
  }
  return $worst
}

proc ftm_setup_around {insts} {
  set worst 1e30
  foreach inst $insts {
    set worst [expr {min($worst, [ftm_setup_through $inst])}]
  }
  return $worst
}

# Registers that an output of inst drives on a hold path with slack under limit
proc ftm_hold_loads {inst limit} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    foreach path [find_timing_paths -from $pin -path_delay min -slack_max $limit -group_path_count 20 -endpoint_path_count 1] {
      set end [get_property $path endpoint]
      if {[$end is_top_level_port]} {
        continue
      }
      set load [[sta::sta_to_db_pin $end] getInst]
      if {[lsearch -exact $loads $load] < 0 && $load ne $inst} {
        lappend loads $load
      }
    }
  }
  return $loads
}

proc ftm_faster_registers {hold_margin} {
  set captures {}
  foreach path [ftm_eco_paths min $hold_margin] {
    set end [get_property $path endpoint]
    if {[$end is_top_level_port]} {
      continue
    }
    set inst [[sta::sta_to_db_pin $end] getInst]
    if {[ftm_is_register $inst] && [lsearch -exact $captures $inst] < 0} {
      lappend captures $inst
    }
  }
  set swapped 0
  foreach inst $captures {
    set master [ftm_flavour $inst 1 1]
    if {$master eq ""} {
      continue
    }
    set set [list $inst]
    set before [ftm_hold_around $set]
    if {$before >= $hold_margin} {
      continue
    }
    set olds [list [$inst getMaster]]
    ftm_swap $inst $master
    set after [ftm_hold_around $set]
    if {$after <= $before} {
      set loads {}
      set load_masters {}
      foreach load [ftm_hold_loads $inst $before] {
        set load_master [ftm_flavour $load 1 1]
        if {[ftm_is_register $load] && $load_master ne ""} {
          lappend loads $load
          lappend load_masters $load_master
        }
      }
      # the worst before, over the driven registers too, with inst as it was
      ftm_swap $inst [lindex $olds 0]
      set before [ftm_hold_around [concat $set $loads]]
      ftm_swap $inst $master
      foreach load $loads load_master $load_masters {
        lappend set $load
        lappend olds [$load getMaster]
        ftm_swap $load $load_master
      }
      set after [ftm_hold_around $set]
    }
    if {$after <= $before || [ftm_setup_around $set] < $::ftm_setup_keep} {
      foreach member $set old $olds {
        ftm_swap $member $old
      }
      continue
    }
    puts [format "ECO register faster: %s, worst hold around %.2f ps before, %.2f ps after" \
      [join [lmap member $set {$member getName}] " with "] $before $after]
    foreach member $set old $olds {
      lappend ::ftm_eco_faster [list [$member getName] [$old getName]]
    }
    incr swapped [llength $set]
  }
  return $swapped
}

set ::ftm_eco_faster {}
set swapped [ftm_faster_registers $hold_margin]
incr swaps $swapped
ftm_eco_report "capture registers, $swapped faster"

# SLVT recovery: the specification holds SLVT to 28% of the logic cells (Physical design, Threshold
# voltages). The first 1.1 layout ended at 29.74%: synthesis of the 1.1 RTL mapped 36.0% of its cells to
# SLVT against 33.5% for 1.0's, and no stage took any back. Here SLVT cells whose worst setup slack
# (both corners) is at least FTM_ECO_SLVT_SLACK ps go to LVT, most slack first, until the share is
# FTM_ECO_SLVT_SHARE; a slower cell only adds to hold. Registers keep their flavour (a slower one has a
# longer hold time), and so do band cells and the clock tree. After each batch a recovered cell on a
# path now under FTM_ECO_SLVT_KEEP ps of setup slack, or driving a net over 90% of the 320 ps slew limit
# at either corner, goes back to SLVT.
proc ftm_logic_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_TIEHIGH CORE_TIELOW}
    && [regexp {_ASAP7_75t_(L|R|SL|SRAM)$} [$master getName]]}]
}

proc ftm_slvt_count {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[ftm_logic_cell $inst]} {
      incr cells
      if {[string match *_SL [[$inst getMaster] getName]]} {
        incr slvt
      }
    }
  }
  return [list $slvt $cells]
}

proc ftm_slvt_recover {share min_slack keep batch} {
  lassign [ftm_slvt_count] slvt cells
  set need [expr {$slvt - int(floor($share * $cells))}]
  puts [format "ECO SLVT: %d of %d logic cells (%.2f%%), %d to recover for %.1f%%" $slvt $cells \
    [expr {100.0 * $slvt / $cells}] [expr {max($need, 0)}] [expr {100.0 * $share}]]
  if {$need <= 0} {
    return 0
  }
  sta::worst_slack_cmd max
  set ranked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] || [ftm_is_register $inst] || ![string match *_SL [[$inst getMaster] getName]]} {
      continue
    }
    set master [ftm_flavour $inst -1]
    if {$master eq ""} {
      continue
    }
    set slack [ftm_setup_through $inst]
    if {$slack >= $min_slack && $slack < 1e29} {
      lappend ranked [list $slack $inst $master]
    }
  }
  set ranked [lsort -real -decreasing -index 0 $ranked]
  puts "ECO SLVT: [llength $ranked] SLVT cells with $min_slack ps of setup slack or more"
  set recovered {}
  set position 0
  while {[dict size $recovered] < $need && $position < [llength $ranked]} {
    set count [expr {min($batch, $need - [dict size $recovered])}]
    foreach entry [lrange $ranked $position [expr {$position + $count - 1}]] {
      lassign $entry slack inst master
      dict set recovered $inst [$inst getMaster]
      $inst swapMaster $master
    }
    incr position $count
    # back to SLVT: recovered cells on paths under the kept slack, and recovered drivers over the slew bar
    for {set pass 0} {$pass < 4} {incr pass} {
      set back {}
      foreach path [ftm_eco_paths max $keep] {
        foreach inst [ftm_path_cells $path] {
          if {[dict exists $recovered $inst] && [lsearch -exact $back $inst] < 0} {
            lappend back $inst
          }
        }
      }
      foreach inst [ftm_slew_drivers] {
        if {[dict exists $recovered $inst] && [lsearch -exact $back $inst] < 0} {
          lappend back $inst
        }
      }
      if {![llength $back]} {
        break
      }
      foreach inst $back {
        $inst swapMaster [dict get $recovered $inst]
        dict unset recovered $inst
      }
      puts "ECO SLVT: [llength $back] cells back to SLVT"
    }
  }
  lassign [ftm_slvt_count] slvt cells
  puts [format "ECO SLVT: %d cells to LVT, %d of %d logic cells SLVT (%.2f%%)" [dict size $recovered] \
    $slvt $cells [expr {100.0 * $slvt / $cells}]]
  return [dict size $recovered]
}

# Slew: the driver of a net with a pin over 95% of the 320 ps limit goes one flavour faster, where hold
# through it stays above the hold margin. The global-route repair judges slew on its own estimate: on the fourth closure
# run the sign-off command read four pins over the limit at SS (up to 338.8 ps, RVT drivers of 30 um
# nets), which this view had not repaired.

# Each scene (corner) is read on its own and the drivers are joined, so that a net over the bar at FF
# alone counts too.
proc ftm_slew_drivers {{scene ""}} {
  set block [ord::get_db_block]
  set scenes [expr {$scene eq "" ? [sta::scenes] : [list $scene]}]
  set text ""
  foreach name $scenes {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scenes $name
    append text [sta::redirect_string_end] \n
  }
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

set_max_transition [expr {0.9 * 320}] [current_design]
set recovered [ftm_slvt_recover $::env(FTM_ECO_SLVT_SHARE) $::env(FTM_ECO_SLVT_SLACK) $::env(FTM_ECO_SLVT_KEEP) 400]
incr swaps $recovered
ftm_eco_report "SLVT recovery, $recovered cells to LVT"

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
set ::ftm_eco_changed {}
set list [open $::env(RESULTS_DIR)/5_2_eco_swaps.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict get $::ftm_eco_masters $name] ne $master} {
    dict set ::ftm_eco_changed $name $master
    puts $list [list $name $master]
  }
}
close $list
puts "ECO: [llength [dict keys $::ftm_eco_changed]] cells with a new flavour listed, after $swaps swaps"

# The registers made faster, with their flavour before, for the fast-corner check (eco_hold_ff.tcl)
set list [open $::env(RESULTS_DIR)/5_2_eco_faster.txt w]
foreach entry $::ftm_eco_faster {
  puts $list $entry
}
close $list
