# Scan chains stitched on the placed database
# ORFS sources this inside a procedure, so the procedures below keep their state in ::ftm_scan.

set ::ftm_scan(clocks) {core_clk ctl_clk phy_clk mac_clk fab_clk}
set ::ftm_scan(chains) 24
set ::ftm_scan(lockup_master) DLLx1_ASAP7_75t_R
set ::ftm_scan(port_buffer) BUFx4_ASAP7_75t_R
# A hop into or out of the through-bus band longer than hop_limit gets buffers at most hop_pitch apart
# (um), since the band's nets are held and repair can buffer neither end.
set ::ftm_scan(hop_limit) 40.0
set ::ftm_scan(hop_pitch) 90.0
# The shift constraints time the scan ports against core_clk's mean arrival. A chain that ends in an
# earlier tree (mac_clk about 110 ps ahead at FF) changes scan_out before the tester's hold edge, so its
# port buffer follows a delay line, outside the band. Each BUFx2 adds about 11 ps at FF, and ten cover
# the 52 ps that scan_out[21] missed at sign-off with room for the tree to move. Shift setup at 100 MHz
# leaves them nanoseconds. The cells count as hold buffers (scan_out_hold_*).
set ::ftm_scan(port_clock) core_clk
set ::ftm_scan(delay_cell) BUFx2_ASAP7_75t_R
set ::ftm_scan(delay_cells) 10

# First stages of ftm_sync and the first plain flops of ftm_reset_sync
# A chain must not end on one of these, or its scan_out path starts at a synchronizer input.
set ::ftm_scan(first_stage) {(^|/)u_\w*sync/stage\\\[0\\\]|(^|/)u_rst_\w+/delay\\\[0\\\]}

# Clock port behind a clock net, through clock gates, buffers and inverters
proc ftm_scan_domain {net} {
  set start [$net getName]
  if {[info exists ::ftm_scan(domain,$start)]} {
    return $::ftm_scan(domain,$start)
  }
  set inverted 0
  while {1} {
    foreach bterm [$net getBTerms] {
      set port [$bterm getName]
      if {[$bterm getIoType] ne "INPUT" || $port ni $::ftm_scan(clocks)} {
        error "clock net $start reaches port $port, which is not a clock input"
      }
      if {$inverted} {
        error "clock net $start is an inverted $port, and the lockup latches assume rising-edge flops"
      }
      set ::ftm_scan(domain,$start) $port
      return $port
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net $start has no driver on its way to a clock port ([$net getName])"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master -> kind]} {
      if {$kind eq "INV"} {
        set inverted [expr {!$inverted}]
      }
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock net $start passes [$inst getName] ($master), which is no clock gate, buffer or inverter"
    }
    if {$net eq "NULL"} {
      error "clock net $start ends at an unconnected input of [$inst getName]"
    }
  }
}

# Manhattan length of a path through {name x y} points
proc ftm_scan_length {points} {
  set length 0
  set previous ""
  foreach point $points {
    if {$previous ne ""} {
      set length [expr {$length + abs([lindex $point 1] - [lindex $previous 1]) + abs([lindex $point 2] - [lindex $previous 2])}]
    }
    set previous $point
  }
  return $length
}

# Serpentine over strips along one axis (1 = strips across x, 2 = across y)
proc ftm_scan_serpentine {points axis pitch} {
  set along [expr {3 - $axis}]
  set low [::tcl::mathfunc::min {*}[lmap point $points {lindex $point $axis}]]
  set keyed {}
  foreach point $points {
    set strip [expr {int(([lindex $point $axis] - $low) / $pitch)}]
    set position [lindex $point $along]
    if {$strip % 2} {
      set position [expr {-$position}]
    }
    lappend keyed [list $strip $position $point]
  }
  # lsort is stable, so the order along each strip survives the sort by strip
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap entry $keyed {lindex $entry 2}]
}

# Band flops of one end of the band, row by row with the direction turning at each row
proc ftm_scan_rows {points low pitch upward} {
  set keyed {}
  foreach point $points {
    set row [expr {int(([lindex $point 2] - $low) / $pitch)}]
    set position [lindex $point 1]
    if {$row % 2} {
      set position [expr {-$position}]
    }
    lappend keyed [list [expr {$upward ? $row : -$row}] $position $point]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap entry $keyed {lindex $entry 2}]
}

# Buffers on a long scan hop into or out of the band, returning the net that reaches the scan input
# They stand evenly along the hop, the first at the launching flop when that is in the band and the
# last at the receiving flop when that is. Buffers that would fall inside the band go to the row above
# it, and the step's legalization puts them on a free site.
proc ftm_scan_hop {chain feed from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [ftm_scan_centre $from] x0 y0
  lassign [ftm_scan_centre $to] x1 y1
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  set from_band [expr {$y0 < $::ftm_scan(band_top)}]
  set to_band [expr {$y1 < $::ftm_scan(band_top)}]
  if {$length <= $::ftm_scan(hop_limit) || !($from_band || $to_band)} {
    return $feed
  }
  set master [[ord::get_db] findMaster $::ftm_scan(port_buffer)]
  set segments [expr {int(ceil($length / $::ftm_scan(hop_pitch)))}]
  for {set k [expr {$from_band ? 0 : 1}]} {$k <= ($to_band ? $segments : $segments - 1)} {incr k} {
    set name scan_hop_${chain}_$::ftm_scan(hops)
    incr ::ftm_scan(hops)
    set x [expr {round($x0 + ($x1 - $x0) * $k / double($segments)) - [$master getWidth] / 2}]
    set y [expr {max(round($y0 + ($y1 - $y0) * $k / double($segments)), $::ftm_scan(band_top))}]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x [expr {$y - $y % [$master getHeight]}]
    $buffer setPlacementStatus PLACED
    set feed $net
  }
  return $feed
}

proc ftm_scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Port buffer between two nets, placed on top of a flop
# Each scan port gets a buffer like every other port of the block, but at the chain's end flop rather
# than at the pin. A chain may end in the through-bus band, whose nets stay dont_touch, so the long
# wire to the north pins has to start at a buffer outside it.
proc ftm_scan_port_buffer {name input output flop} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::ftm_scan(port_buffer)] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  lassign [$flop getOrigin] x y
  $buffer setOrient [$flop getOrient]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Port buffer at its pin, inside the core
# A scan_in buffer at the chain's first flop left the port's own wire as long as the way from the north
# pins to that flop: 0.3315 ns of slew at SS on scan_in_19_buffer/A in the second closure run (limit
# 0.32), on the port's own net, which the repair before and after global route left. At the pin, the
# long wire is the buffer's output, an inner net like any other. A second buffer at the first flop
# (ftm_scan_port_buffer) ends that wire: repair cannot put a buffer in front of a band flop, which is
# dont_touch, and stopped on a chain that starts in the band (RSZ-3006) when the wire reached it.
proc ftm_scan_pin_buffer {name input output bterm} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::ftm_scan(port_buffer)]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found} {
    error "port [$bterm getName] has no pin"
  }
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x [expr {$y - ($y - [$core yMin]) % [$master getHeight]}]
  $buffer setPlacementStatus PLACED
}

# Delay line ahead of a scan_out port buffer, beside the last flop and above the band
proc ftm_scan_port_delay {name feed flop} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::ftm_scan(delay_cell)]
  lassign [$flop getOrigin] x y
  set y [expr {max($y, $::ftm_scan(band_top))}]
  for {set k 0} {$k < $::ftm_scan(delay_cells)} {incr k} {
    set buffer [odb::dbInst_create $block $master ${name}_$k]
    set net [odb::dbNet_create $block ${name}_${k}_net]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set feed $net
  }
  return $feed
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set ::ftm_scan(band_top) [expr {[$core yMin] + round($::env(FTM_BAND_HEIGHT) * $dbu)}]
set ::ftm_scan(hops) 0
set start_time [clock milliseconds]

# Scan flops and their domains
foreach clock $::ftm_scan(clocks) {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock port $clock is missing or unconnected"
  }
  set flops($clock) {}
}
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan flop [$inst getName] has no clock"
  }
  set domain [ftm_scan_domain $clock_net]
  set box [$inst getBBox]
  lappend flops($domain) [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set domain_of([$inst getName]) $domain
  incr flop_count
}
if {$flop_count < $::ftm_scan(chains)} {
  error "only $flop_count scan flops for $::ftm_scan(chains) chains"
}

# Order within each domain
# The through-bus flops stand in columns at the two ends of the band. Each end is stitched row by row
# on its own, the end nearer to the chain so far first, so that a chain crosses the band at most once
# and a cut between chains falls inside a column. Each end runs down its stage-2 column and up its
# stage-1 column, so the crossing stays at the band's upper edge, next to the buffers that ftm_scan_hop
# puts on it.
# The strip pitch sqrt(3 A / n) minimizes the expected serpentine length for n flops spread over an
# area A. Strips run along whichever axis gives the shorter path.
set sequence {}
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach clock $::ftm_scan(clocks) {
  set points {}
  set ends {west {} east {}}
  foreach point $flops($clock) {
    if {[lindex $point 2] < $::ftm_scan(band_top)} {
      dict lappend ends [expr {[lindex $point 1] < $middle ? "west" : "east"}] $point
    } else {
      lappend points $point
    }
  }
  set last_x [expr {[llength $sequence] ? [lindex [ftm_scan_centre [$block findInst [lindex $sequence end]]] 0] : [$core xMin]}]
  set sides [expr {abs($last_x - [$core xMin]) <= abs([$core xMax] - $last_x) ? {west east} : {east west}}]
  foreach side $sides {
    set column [dict get $ends $side]
    if {![llength $column]} {
      continue
    }
    # The stage-2 flops hang behind a buffer of the fab_clk tree (post_cts.tcl), so they take the chain
    # first and hand it to the earlier stage-1 flops: no link then launches early and captures late.
    set late {}
    set early {}
    foreach point $column {
      if {[regexp {^u_fab_pipe/fab_(req|rsp)_out} [lindex $point 0]]} {
        lappend late $point
      } else {
        lappend early $point
      }
    }
    set ordered [concat [ftm_scan_rows $late [$core yMin] $row_height 0] [ftm_scan_rows $early [$core yMin] $row_height 1]]
    puts [format "Scan %-8s %6d flops in the band's %s column, %.0f um of chain" $clock [llength $column] $side \
      [expr {[ftm_scan_length $ordered] / double($dbu)}]]
    lappend sequence {*}[lmap point $ordered {lindex $point 0}]
  }
  if {![llength $points]} {
    continue
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {max([::tcl::mathfunc::max {*}$xs] - [::tcl::mathfunc::min {*}$xs], $row_height)}]
  set height [expr {max([::tcl::mathfunc::max {*}$ys] - [::tcl::mathfunc::min {*}$ys], $row_height)}]
  set pitch [expr {max($row_height, sqrt(3.0 * $width * $height / [llength $points]))}]
  set across_y [ftm_scan_serpentine $points 2 $pitch]
  set across_x [ftm_scan_serpentine $points 1 $pitch]
  set length_y [ftm_scan_length $across_y]
  set length_x [ftm_scan_length $across_x]
  if {$length_y <= $length_x} {
    set ordered $across_y
    set strips "horizontal"
  } else {
    set ordered $across_x
    set strips "vertical"
  }
  puts [format "Scan %-8s %6d flops, %s strips of %.2f um, %.0f um of chain" $clock [llength $points] \
    $strips [expr {$pitch / double($dbu)}] [expr {min($length_x, $length_y) / double($dbu)}]]
  lappend sequence {*}[lmap point $ordered {lindex $point 0}]
}

# Cut into chains of equal length
set chains {}
set base [expr {$flop_count / $::ftm_scan(chains)}]
set extra [expr {$flop_count % $::ftm_scan(chains)}]
set first 0
for {set chain 0} {$chain < $::ftm_scan(chains)} {incr chain} {
  set length [expr {$base + ($chain < $extra)}]
  lappend chains [lrange $sequence $first [expr {$first + $length - 1}]]
  incr first $length
}

# No chain ends on a first stage
# The last flop changes place with the nearest earlier flop that is not one, of its own domain if possible.
set swaps 0
for {set chain 0} {$chain < $::ftm_scan(chains)} {incr chain} {
  set members [lindex $chains $chain]
  set last [expr {[llength $members] - 1}]
  set tail [lindex $members $last]
  if {![regexp $::ftm_scan(first_stage) $tail]} {
    continue
  }
  set pick -1
  foreach same_domain {1 0} {
    for {set k [expr {$last - 1}]} {$k >= 0 && $pick < 0} {incr k -1} {
      set name [lindex $members $k]
      if {[regexp $::ftm_scan(first_stage) $name]} {
        continue
      }
      if {!$same_domain || $domain_of($name) eq $domain_of($tail)} {
        set pick $k
      }
    }
  }
  if {$pick < 0} {
    error "chain $chain holds only synchronizer first stages"
  }
  puts "Scan chain $chain would end on $tail, which changes place with [lindex $members $pick]"
  lset members $last [lindex $members $pick]
  lset members $pick $tail
  lset chains $chain $members
  incr swaps
}

# Port buffers between a scan_out port and its tie go, since the chains get port buffers of their own
for {set chain 0} {$chain < $::ftm_scan(chains)} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    continue
  }
  set port_net [$port getNet]
  set driver [$port_net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set buffer [$driver getInst]
  set tie_net [[$buffer findITerm A] getNet]
  set tie [$tie_net getFirstOutput]
  if {$tie eq "NULL" || ![string match TIE* [[[$tie getInst] getMaster] getName]]} {
    continue
  }
  $buffer setDoNotTouch 0
  odb::dbInst_destroy $buffer
  $port disconnect
  $port connect $tie_net
  odb::dbNet_destroy $port_net
}

# Ports free to stitch, checked before anything changes
for {set chain 0} {$chain < $::ftm_scan(chains)} {incr chain} {
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    if {[$block findBTerm $port] eq "NULL"} {
      error "port $port is missing"
    }
  }
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        error "scan_out\[$chain\] is driven by [[$iterm getInst] getName], not a tie cell: chains stitched already?"
      }
    }
  }
  foreach name [list scan_in_${chain}_buffer scan_in_${chain}_near scan_out_${chain}_buffer scan_lockup_${chain}_0] {
    if {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
      error "$name exists already: chains stitched already?"
    }
  }
}

# Band marks off
# flow/band.tcl marks the through-bus flops, their ties and nets dont_touch, and odb refuses to
# connect to them. The marks go back on whatever is left once the chains are stitched.
set marked_insts {}
set marked_nets {}
foreach chain_members $chains {
  foreach name $chain_members {
    set inst [$block findInst $name]
    set objects [list $inst [[$inst findITerm SI] getNet] [[$inst findITerm QN] getNet] [[$inst findITerm CLK] getNet]]
    set tie [[[$inst findITerm SI] getNet] getFirstOutput]
    if {$tie ne "NULL"} {
      lappend objects [$tie getInst]
    }
    foreach object $objects {
      if {$object eq "NULL" || ![$object isDoNotTouch]} {
        continue
      }
      $object setDoNotTouch 0
      if {[string match *dbInst* $object]} {
        lappend marked_insts [$object getName]
      } else {
        lappend marked_nets [$object getName]
      }
    }
  }
}

# Stitching
# The lockup latch is transparent while the launching clock is low, so the receiving flop in the
# other tree sees the launched bit only after that clock's falling edge. It takes the launching
# flop's own clock net and is placed on top of it, and the step's legalization moves it aside.
set lockup_master [$db findMaster $::ftm_scan(lockup_master)]
if {$lockup_master eq "NULL"} {
  error "$::ftm_scan(lockup_master) is not in the database"
}
set old_nets {}
set lockups 0
set delay_lines 0
set ties_removed 0
set records {}
for {set chain 0} {$chain < $::ftm_scan(chains)} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $port_net
  }
  set feed [odb::dbNet_create $block scan_in_${chain}_net]
  ftm_scan_pin_buffer scan_in_${chain}_buffer $port_net $feed $scan_in
  set near [odb::dbNet_create $block scan_in_${chain}_near_net]
  ftm_scan_port_buffer scan_in_${chain}_near $feed $near [$block findInst [lindex $chains $chain 0]]
  set feed $near
  set previous ""
  set position 0
  set chain_lockups 0
  foreach name [lindex $chains $chain] {
    set inst [$block findInst $name]
    set domain $domain_of($name)
    if {$previous ne "" && $domain_of([$previous getName]) ne $domain} {
      set lockup_name scan_lockup_${chain}_$chain_lockups
      set lockup [odb::dbInst_create $block $lockup_master $lockup_name]
      set lockup_net [odb::dbNet_create $block ${lockup_name}_net]
      [$lockup findITerm D] connect $feed
      [$lockup findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$lockup findITerm Q] connect $lockup_net
      lassign [$previous getOrigin] x y
      $lockup setOrient [$previous getOrient]
      $lockup setLocation $x $y
      $lockup setPlacementStatus PLACED
      lappend records [list $chain $position $lockup_name lockup $domain_of([$previous getName])]
      incr position
      incr chain_lockups
      incr lockups
      set feed $lockup_net
    }
    if {$previous ne ""} {
      set feed [ftm_scan_hop $chain $feed $previous $inst]
    }
    set si [$inst findITerm SI]
    set old [$si getNet]
    if {$old ne "NULL"} {
      lappend old_nets [$old getName]
      $si disconnect
    }
    $si connect $feed
    lappend records [list $chain $position $name flop $domain]
    incr position
    set feed [[$inst findITerm QN] getNet]
    set previous $inst
  }

  # scan_out buffered from the last QN net, and its tie goes
  set port_net [$scan_out getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $scan_out connect $port_net
  }
  foreach iterm [$port_net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
    incr ties_removed
  }
  if {$domain_of([$previous getName]) ne $::ftm_scan(port_clock)} {
    set feed [ftm_scan_port_delay scan_out_hold_${chain} $feed $previous]
    incr delay_lines
  }
  ftm_scan_port_buffer scan_out_${chain}_buffer $feed $port_net $previous
}

# Ties left without loads
foreach net_name [lsort -unique $old_nets] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} {
    continue
  }
  foreach driver $drivers {
    if {![string match TIE* [[$driver getMaster] getName]]} {
      error "[$net getName] lost its loads but is driven by [$driver getName], not a tie cell"
    }
    odb::dbInst_destroy $driver
    incr ties_removed
  }
  odb::dbNet_destroy $net
}

# Band marks back on
foreach name $marked_insts {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
  }
}
foreach name $marked_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}

# Supplies of the latches and port buffers
global_connect

# Consistency
set stitched 0
set lengths {}
foreach chain_members $chains {
  lappend lengths [llength $chain_members]
  incr stitched [llength $chain_members]
}
if {$stitched != $flop_count || [llength [lsort -unique $sequence]] != $flop_count} {
  error "stitched $stitched of $flop_count scan flops"
}
foreach name $sequence {
  set si_net [[[$block findInst $name] findITerm SI] getNet]
  set driver [$si_net getFirstOutput]
  if {[llength [$si_net getBTerms]] == 0 && ($driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]])} {
    error "$name has no scan input after stitching"
  }
}

# Chain file
set chain_file [file join $::env(RESULTS_DIR) scan_chains.txt]
set stream [open $chain_file w]
puts $stream "# chain position instance kind domain"
foreach record $records {
  puts $stream [join $record " "]
}
close $stream

set shortest [::tcl::mathfunc::min {*}$lengths]
set longest [::tcl::mathfunc::max {*}$lengths]
puts "Scan chains: [llength $chains] over $flop_count flops, $shortest to $longest long,\
  $lockups lockup latches, [expr {3 * [llength $chains]}] port buffers, $::ftm_scan(hops) hop buffers,\
  $delay_lines scan_out delay lines, $swaps end swaps,\
  $ties_removed tie cells removed,\
  [expr {([clock milliseconds] - $start_time) / 1000.0}] s"
puts "Scan chains written to $chain_file"
