# Slew and capacitance repair at global route keeps under the limits by a margin: on the fourth closure
# run the sign-off command's own extraction read four pins over the 320 ps slew limit at SS (up to 338.8
# ps, u_session/_12544_ into _12545_, and scan_in_1_near/A at 320.8) that this stage's repair had left
# under it at a margin of 10%. In the first 1.1 layout, with the same margin, one session net (a BUFx2,
# already SLVT, into 17 pins, u_session/_13544_/C among them) read 304.8 ps at SS and 328.1 ps at FF in
# sign-off, and the routed-database ECO, which only swaps flavours, had no faster cell to give it. Slew
# now keeps 20% under the limit (256 ps), so that such a driver is sized or buffered while cells can
# still move.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 10

# Timing repair: setup first, then hold with the IFFT multipliers and the through-bus band held
# Hold delay belongs near the receiving pins. Every net that touches a multiplier cell or a cell in
# the band is marked dont_touch for the hold pass, so hold misses there stay visible.

proc ftm_hold_fence {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band_top [expr {[[$block getCoreArea] yMin] + round($::env(FTM_BAND_HEIGHT) * $dbu)}]
  set held {}
  foreach net [$block getNets] {
    if {[$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match u_ifft/*/u_k?/* [$inst getName]] || [[$inst getBBox] yMax] <= $band_top} {
        lappend held $net
        break
      }
    }
  }
  return $held
}

if {[info commands ::ftm_stock_repair_timing] eq ""} {
  rename ::repair_timing_helper ::ftm_stock_repair_timing
}

proc ::repair_timing_helper {args} {
  ftm_stock_repair_timing -setup {*}$args

  set held [ftm_hold_fence]
  puts "Hold repair holds off [llength $held] nets"
  foreach net $held {
    $net setDoNotTouch 1
  }
  ftm_stock_repair_timing -hold {*}$args
  foreach net $held {
    $net setDoNotTouch 0
  }
  if {[catch {ftm_scan_hold} message]} {
    puts "WARNING: scan input hold pass stopped: $message"
  }
}

# Scan inputs still short of hold
# A scan input on a held multiplier net gets no buffer in the hold pass, so each one left gets a
# buffer of its own at the pin, which keeps the delay off the multiplier path. The band takes none.
proc ftm_scan_hold {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band_top [expr {[[$block getCoreArea] yMin] + round($::env(FTM_BAND_HEIGHT) * $dbu)}]
  set margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0}]
  if {![info exists ::ftm_scan_hold_count]} {
    set ::ftm_scan_hold_count 0
  }
  for {set round 0} {$round < 3} {incr round} {
    set short {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
      set pin [get_property $path endpoint]
      if {[$pin is_top_level_port]} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {[[$iterm getMTerm] getName] ne "SI" || [[[$iterm getInst] getBBox] yMax] <= $band_top} {
        continue
      }
      lappend short [list $pin [get_property $path slack]]
    }
    puts "Scan hold round $round: [llength $short] scan inputs"
    if {![llength $short]} {
      break
    }
    # about 12 ps for each BUFx2 at FF
    foreach entry $short {
      lassign $entry pin slack
      set count [expr {min(10, max(1, int(ceil(($margin - $slack) / 12.0))))}]
      for {set i 0} {$i < $count} {incr i} {
        set name scan_hold_$::ftm_scan_hold_count
        incr ::ftm_scan_hold_count
        if {[catch {insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] -buffer_name $name -net_name ${name}_net} message]} {
          puts "Scan hold: [get_full_name $pin] not buffered ($message)"
          break
        }
      }
    }
    estimate_parasitics -$::ftm_parasitics
  }
}
set ::ftm_parasitics global_routing

# Nets named like instances
# Verilog has one name space for nets and instances in a module, so a net that shares its name with
# an instance makes the written netlist illegal. Such nets are renamed.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "Renamed $renamed nets that shared a name with an instance"

# Lockup latches into the band
# A lockup latch that feeds a band flop stands at its launching flop, and repair cannot buffer a net in
# front of a held cell (RSZ-3006). A buffer just above the band takes the band flop's scan input, so
# that repair can buffer the long net ahead of it.
proc ftm_band_lockups {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band_top [expr {[[$block getCoreArea] yMin] + round($::env(FTM_BAND_HEIGHT) * $dbu)}]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  foreach inst [$block getInsts] {
    set output [$inst findITerm Q]
    if {![string match scan_lockup_* [$inst getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || ![$load isDoNotTouch]} {
        continue
      }
      set name [$inst getName]_band
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation [[$load getBBox] xMin] [expr {$band_top + [$master getHeight]}]
      $buffer setPlacementStatus PLACED
      set branch [odb::dbNet_create $block ${name}_net]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $branch
      $load setDoNotTouch 1
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      puts "Lockup [$inst getName] reaches [$load getName] through $name"
    }
  }
}
ftm_band_lockups
global_connect

# Supplies of held cells
# global_connect skips cells marked do-not-touch, so a held cell that was marked before its supply pins
# were joined is joined here, and marked again.
set joined 0
foreach inst [[ord::get_db_block] getInsts] {
  set supply [$inst findITerm VDD]
  if {![$inst isDoNotTouch] || $supply eq "NULL" || [$supply getNet] ne "NULL"} {
    continue
  }
  $inst setDoNotTouch 0
  [$inst findITerm VDD] connect [[ord::get_db_block] findNet VDD]
  [$inst findITerm VSS] connect [[ord::get_db_block] findNet VSS]
  $inst setDoNotTouch 1
  incr joined
}
puts "Joined the supplies of $joined held cells"

# Nets of many loads split at the global-route repair
# The global-route estimate does not rank a net's routed slew: in the third 1.1 run, one session net of
# 85 loads (a BUFx10 at the foot of a 30 um column) read 224 ps here and 344.4 ps at FF in sign-off,
# 114 ps of that on the wire, and a neighbour of 72 loads read 213 ps here and 306 ps there, while
# nets that read 240 to 265 ps here came out under 215 ps. A driver's size does not help such a net;
# only a split does, and the routed-database ECO can only swap flavours. So every net of FTM_SPLIT_LOADS
# loads or more that a buffer drives keeps its nearer half of loads, and the farther half goes behind a
# new buffer of the driver's own cell at those loads' centre (27 nets in that run). The timing repair
# of the stage then sizes both halves. Clock nets, nets with a port, held nets and nets that touch a
# multiplier cell or the band are left as they are.
proc ftm_split_nets {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band_top [expr {[[$block getCoreArea] yMin] + round($::env(FTM_BAND_HEIGHT) * $dbu)}]
  set least $::env(FTM_SPLIT_LOADS)
  set picked {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set loads {}
    set fenced 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match u_ifft/*/u_k?/* [$inst getName]] || [[$inst getBBox] yMax] <= $band_top
          || [$inst isDoNotTouch] || [$iterm isClocked]} {
        set fenced 1
        break
      }
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$fenced || $driver eq "" || [llength $loads] < $least} {
      continue
    }
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lappend picked [list $net $driver $loads]
  }
  set count 0
  foreach entry $picked {
    lassign $entry net driver loads
    set box [[$driver getInst] getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2}]
    set ranked {}
    foreach iterm $loads {
      set load [[$iterm getInst] getBBox]
      lappend ranked [list [expr {abs(([$load xMin] + [$load xMax]) / 2 - $dx) + abs(([$load yMin] + [$load yMax]) / 2 - $dy)}] $iterm]
    }
    set ranked [lsort -real -index 0 $ranked]
    set far [lmap item [lrange $ranked [expr {[llength $ranked] / 2}] end] {lindex $item 1}]
    set x 0.0
    set y 0.0
    foreach iterm $far {
      set load [[$iterm getInst] getBBox]
      set x [expr {$x + ([$load xMin] + [$load xMax]) / 2.0}]
      set y [expr {$y + ([$load yMin] + [$load yMax]) / 2.0}]
    }
    set master [[$driver getInst] getMaster]
    set name ftm_split_$count
    set buffer [odb::dbInst_create $block $master $name]
    set branch [odb::dbNet_create $block ${name}_net]
    $buffer setLocation [expr {round($x / [llength $far])}] [expr {round($y / [llength $far])}]
    $buffer setPlacementStatus PLACED
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $branch
    }
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $branch
      }
    }
    puts [format "Split: %s, %d loads, %d farthest behind %s (%s) at (%.2f, %.2f)" [$net getName] \
      [llength $loads] [llength $far] $name [$master getName] [expr {$x / [llength $far] / $dbu}] [expr {$y / [llength $far] / $dbu}]]
    incr count
  }
  puts "Split $count nets of $least loads or more"
  global_connect
}

# The global-route stage calls repair_design_helper once, on global-route parasitics; the split follows
# it there, legalized and routed in the global router's incremental mode, ahead of the stage's own
# legalization and timing repair. Ahead of repair_design, the split stopped it with EST-0104
# (inconsistent parasitics state). The tree stage sources this file too, but calls no
# repair_design_helper.
if {[info commands ::ftm_stock_repair_design] eq ""} {
  rename ::repair_design_helper ::ftm_stock_repair_design
}
proc ::repair_design_helper {args} {
  ftm_stock_repair_design {*}$args
  global_route -start_incremental
  ftm_split_nets
  detailed_placement
  global_route -end_incremental
}
