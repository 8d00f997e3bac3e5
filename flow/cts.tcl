# Scan chains, stitched by placement
source [file join [file dirname [info script]] scan_stitch.tcl]

# Clock wires on M5
# The platform estimates clock wires at about 51 ohm/um, where M5 has 19, which overbuilds the tree.
set_wire_rc -clock -layer M5

# Timing repair, shared with global route
source [file join [file dirname [info script]] grt.tcl]

# Band flops open to the tree builder
# band.tcl marks the band's cells and nets dont_touch, which stops the builder (ODB-0370). The
# flops stay FIRM, and the marks go back once the tree is built.
set ::ftm_band_marks {}
foreach inst [[ord::get_db_block] getInsts] {
  set clock [$inst findITerm CLK]
  if {![$inst isDoNotTouch] || $clock eq "NULL"} {
    continue
  }
  $inst setDoNotTouch 0
  lappend ::ftm_band_marks $inst
  set net [$clock getNet]
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend ::ftm_band_marks $net
  }
}
set ::ftm_band_marks [lsort -unique $::ftm_band_marks]
puts "Opened [llength $::ftm_band_marks] band flops and clock nets to the tree builder"

proc ftm_close_band {} {
  foreach object $::ftm_band_marks {
    $object setDoNotTouch 1
  }
}

# SRAM clock gates off the tree
# A clock gate whose output reaches macro clock pins and nothing else belongs to its macro. Left on the
# tree, it would get a subtree and be balanced as a register gate, and its macro would lose its clock
# lead to the gate's delay. Its clock pin is taken off here and hung with the macro after the tree.
set ::ftm_sram_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm GCLK]
  set gated [$output getNet]
  if {$gated eq "NULL" || [llength [$gated getBTerms]]} {
    continue
  }
  set macros {}
  set others 0
  foreach iterm [$gated getITerms] {
    if {$iterm eq $output} {
      continue
    }
    set load [$iterm getInst]
    if {[[$load getMaster] isBlock] && [string match *clk [[$iterm getMTerm] getName]]} {
      lappend macros [$load getName]
    } else {
      incr others
    }
  }
  set macros [lsort -unique $macros]
  if {$others || ![llength $macros]} {
    continue
  }
  # the hang gives each gate one buffer and places both at one macro's clock pin
  if {[llength $macros] > 1} {
    error "clock gate [$inst getName] drives the clock pins of [llength $macros] macros: [join $macros {, }]"
  }
  set clock [$inst findITerm CLK]
  if {[$clock getNet] eq "NULL"} {
    error "clock gate [$inst getName] has no clock"
  }
  dict set ::ftm_sram_gates [$gated getName] [list [$inst getName] [[$clock getNet] getName]]
  $clock disconnect
}

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the
# registers, so their clock pins are taken off here and hung on the register tree once it is built.
# A gated pin records its gate and the net of the gate's clock pin.
set ::ftm_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match *clk [[$iterm getMTerm] getName]]} {
      continue
    }
    set root [$net getName]
    set gate ""
    if {[dict exists $::ftm_sram_gates $root]} {
      lassign [dict get $::ftm_sram_gates $root] gate root
    }
    lappend ::ftm_sram_clocks [list [$inst getName] [[$iterm getMTerm] getName] $root $gate]
    $iterm disconnect
  }
}
puts "Took [llength $::ftm_sram_clocks] SRAM clock pins and [dict size $::ftm_sram_gates] SRAM clock gates off the tree"

# Register clock pins under a net, through the tree's buffers
proc ftm_tree_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Distance from an instance to a box, in um
proc ftm_distance {inst box} {
  set cell [$inst getBBox]
  set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
  set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
  set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
  set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
  return [expr {double($dx + $dy) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc ftm_sta_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Clock arrival at a pin in ps, late (max, the slow corner) or early (min, the fast corner)
proc ftm_arrival {iterm side} {
  set pin [ftm_sta_pin $iterm]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "" || $path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

proc ftm_mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

# Clock port above a net, through buffers and clock gates
proc ftm_clock_of {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Register and latch clock pins of a clock, through its gates
proc ftm_clock_sinks {port} {
  set block [ord::get_db_block]
  set sinks {}
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend sinks {*}[ftm_tree_sinks $net]
    foreach tree_net [ftm_tree_nets $net] {
      foreach iterm [$tree_net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [string match ICG* [[[$iterm getInst] getMaster] getName]]
            && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend pending [[[$iterm getInst] findITerm GCLK] getNet]
        }
      }
    }
  }
  return $sinks
}

# Nets of a tree under a net, through its buffers but not through clock gates
proc ftm_tree_nets {net} {
  set nets {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $nets
}

# Loads of each tree net with their places and late arrivals, for ftm_net_by_arrival
proc ftm_tree_loads {nets} {
  sta::worst_slack_cmd max
  set loads {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set arrival [ftm_arrival $iterm max]
      if {$arrival ne ""} {
        lappend loads [list $net [$iterm getInst] $arrival]
      }
    }
  }
  return $loads
}

# Tree net that brings the clock to a pin nearest a target arrival
# Each net is judged by its nearest load, whose arrival stands for the pin's. A load far from the pin
# costs a little per um, so that the pin hangs on a nearby branch with a short stub.
proc ftm_net_by_arrival {loads box target} {
  set best ""
  foreach load $loads {
    lassign $load net inst arrival
    set distance [ftm_distance $inst $box]
    set cost [expr {abs($arrival + 0.1 * $distance - $target) + 0.2 * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best [list $net $inst]
      set best_cost $cost
    }
  }
  return $best
}

# Buffers left without loads once pins move, from the leaves up
proc ftm_remove_idle_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      set input [[$inst findITerm A] getNet]
      if {$output eq "NULL" || $input eq "NULL" || ([$output getSigType] ne "CLOCK" && [$input getSigType] ne "CLOCK")
          || [llength [$output getITerms]] != 1 || [llength [$output getBTerms]]} {
        continue
      }
      [$inst findITerm A] disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set again 1
    }
  }
  return $removed
}

# Clock gates balanced inside the register tree
# Built as ordinary sinks of the register tree, the gates put their registers 80 to 170 ps after the
# free ones. Each gate is fed instead by a tap buffer on the branch of the register tree whose arrival
# puts the mean of its registers on the mean of the free registers. The tap stands at that branch and
# drives the wire to the gate, so the trunk does not see it. Later passes correct for the tap's delay.
proc ftm_balance_gates {root_name} {
  set block [ord::get_db_block]
  set root [$block findNet $root_name]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
  set gates {}
  foreach net [ftm_tree_nets $root] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend gates $inst
      }
    }
  }
  set taps {}
  for {set pass 0} {$pass < 4} {incr pass} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set free {}
    foreach sink [ftm_tree_sinks $root] {
      lappend free [ftm_arrival $sink max]
    }
    set free_mean [ftm_mean $free]
    set loads {}
    foreach load [ftm_tree_loads [ftm_tree_nets $root]] {
      if {![string match ICG* [[[lindex $load 1] getMaster] getName]] && ![dict exists $taps [lindex $load 1]]} {
        lappend loads $load
      }
    }
    set worst 0
    foreach gate $gates {
      set gated {}
      foreach sink [ftm_tree_sinks [[$gate findITerm GCLK] getNet]] {
        lappend gated [ftm_arrival $sink max]
      }
      set offset [expr {[ftm_mean $gated] - $free_mean}]
      set worst [expr {max($worst, abs($offset))}]
      if {$pass > 0 && abs($offset) < 6} {
        continue
      }
      set clock [$gate findITerm CLK]
      set tap_delay 20.0
      set tap [[[$clock getNet] getFirstOutput] getInst]
      if {[dict exists $taps $tap]} {
        set tap_delay [expr {[ftm_arrival $clock max] - [ftm_arrival [$tap findITerm A] max]}]
      } else {
        set name clock_tap_[dict size $taps]
        set tap [odb::dbInst_create $block $master $name]
        set tap_net [odb::dbNet_create $block ${name}_net]
        $tap_net setSigType CLOCK
        set net [$clock getNet]
        $clock disconnect
        $clock connect $tap_net
        [$tap findITerm Y] connect $tap_net
        [$tap findITerm A] connect $net
        $tap setPlacementStatus PLACED
        dict set taps $tap $gate
      }
      set target [expr {[ftm_arrival $clock max] - $offset - $tap_delay}]
      lassign [ftm_net_by_arrival $loads [$gate getBBox] $target] net load
      set input [$tap findITerm A]
      if {$net ne [$input getNet]} {
        $input disconnect
        $input connect $net
      }
      set box [$load getBBox]
      $tap setLocation [$box xMin] [$box yMin]
    }
    puts [format "Clock gates of %s, pass %d: free registers at %.1f ps, gated means up to %.1f ps off" \
      $root_name $pass $free_mean $worst]
    if {$pass > 0 && $worst < 6} {
      break
    }
  }
  puts "Removed [ftm_remove_idle_buffers] idle clock buffers"
}

# SRAM clock pins onto the register tree by arrival
# Each macro hangs on a branch of its own clock net's tree, gated or free, whose arrival puts it 20 ps
# ahead of the mean of that clock's registers, inside the 0 to 40 ps lead. Both pins of a macro on one
# clock share that net. Gate outputs and gate taps are left out. Later passes correct for the stub,
# measured against the load the branch was judged by.
# Each macro's pins hang behind a buffer of their own, placed at its first clock pin: in the second
# closure run
# the two clock pins of IFFT stage 3's g_bank[0].g_64 hung straight on a branch of the stage 3 gated
# tree, 40 um from its driver, and the stub and the pins slowed the branch's seven leaves to 220 ps of
# slew at SS and 30 to 60 ps after the other stage 3 leaves, which set core_clk's skew. With the buffer
# the branch sees the stub's wire and one small input, not 50 fF of macro pins at the wire's far end,
# so a branch farther than the 25 um that bounded the stub before may be taken. A buffer at the load
# instead, tried on the second run's tree, left the macro pins 100 to 177 ps of slew at SS at the end of
# the long wire.
# A macro behind an SRAM clock gate keeps that buffer behind the gate: an ICGx1 driving the 25 fF clock
# pin itself takes about 216 ps at SS with about 430 ps of slew. The gate stands with the buffer at the
# first clock pin, and its clock pin is the one that hangs, so the stub counts the delay of both cells
# and the branch comes out a level or two earlier than for a buffer alone (ftm_sram_hang).
proc ftm_sram_buffer_site {buffer pin_box} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [$buffer getMaster]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  return [list $x [expr {$y - ($y - [$core yMin]) % [$master getHeight]}]]
}

proc ftm_hang_sram_clocks {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
  set macros {}
  foreach entry $::ftm_sram_clocks {
    lassign $entry inst_name pin_name root_name gate_name
    dict lappend macros [list $inst_name $root_name $gate_name] $pin_name
  }
  set drivers {}
  set inputs {}
  dict for {key pins} $macros {
    set gate_name [lindex $key 2]
    set name sram_clock_[dict size $drivers]
    set driver [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$driver findITerm Y] connect $output
    foreach pin_name $pins {
      set iterm [[$block findInst [lindex $key 0]] findITerm $pin_name]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $output
    }
    $driver setPlacementStatus PLACED
    dict set drivers $key $driver
    dict set inputs $key [$driver findITerm A]
    if {$gate_name ne ""} {
      set gate [$block findInst $gate_name]
      set gate_net [[$gate findITerm GCLK] getNet]
      $gate_net setSigType CLOCK
      [$driver findITerm A] connect $gate_net
      set first [[$block findInst [lindex $key 0]] findITerm [lindex $pins 0]]
      $gate setLocation {*}[ftm_sram_buffer_site $gate [$first getBBox]]
      $gate setPlacementStatus PLACED
      dict set inputs $key [$gate findITerm CLK]
    }
  }
  set chosen {}
  set best {}
  set settled {}
  for {set pass 0} {$pass < 4} {incr pass} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set means {}
    set trees {}
    set off 0
    dict for {key pins} $macros {
      lassign $key inst_name root_name gate_name
      set inst [$block findInst $inst_name]
      set root [$block findNet $root_name]
      set clock_name [ftm_clock_of $root]
      if {![dict exists $means $clock_name]} {
        set arrivals {}
        foreach sink [ftm_clock_sinks $clock_name] {
          lappend arrivals [ftm_arrival $sink max]
        }
        dict set means $clock_name [ftm_mean $arrivals]
      }
      set target [expr {[dict get $means $clock_name] - 20}]
      set first [$inst findITerm [lindex $pins 0]]
      # The macro's clock pins lie on one edge, so distances count from the pin, not the macro: from the
      # macro's outline, a branch on its far side was taken with a stub across the macro.
      set pin_box [$first getBBox]
      set buffer [dict get $drivers $key]
      set input [dict get $inputs $key]
      set gated [expr {$gate_name ne ""}]
      # first guess of the stub; a gate's tap and the gate add about 25 and 35 ps at SS
      set stub [expr {$gated ? 90.0 : 20.0}]
      if {$pass > 0} {
        set lead [expr {[dict get $means $clock_name] - [ftm_arrival $first max]}]
        set error [expr {abs($lead - 20)}]
        if {$error < 10 || [dict exists $settled $key]} {
          set off [expr {max($off, $error)}]
          continue
        }
        # A move that made the lead worse is taken back, and the macro stays on its best branch
        if {[dict exists $best $key] && [lindex [dict get $best $key] 0] <= $error} {
          lassign [dict get $best $key] best_error best_net best_load
          ftm_sram_hang $input $best_net [ftm_sram_site [$best_load getInst]]
          dict set settled $key 1
          set off [expr {max($off, $best_error)}]
          continue
        }
        set off [expr {max($off, $error)}]
        dict set best $key [list $error {*}[dict get $chosen $key]]
        # the last pass only measures, and takes back a worse move
        if {$pass == 3} {
          continue
        }
        lassign [dict get $chosen $key] net load
        set stub [expr {[ftm_arrival $first max] - [ftm_arrival $load max]}]
      }
      if {![dict exists $trees [list $root_name $gated]]} {
        dict set trees [list $root_name $gated] [ftm_sram_loads $root_name $gated]
      }
      lassign [ftm_net_by_arrival [dict get $trees [list $root_name $gated]] $pin_box [expr {$target - $stub}]] net load
      ftm_sram_hang $input $net [ftm_sram_site $load]
      $buffer setLocation {*}[ftm_sram_buffer_site $buffer $pin_box]
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $load && [$iterm getIoType] eq "INPUT"} {
          dict set chosen $key [list $net $iterm]
        }
      }
      if {$pass == 0} {
        puts "[join $pins ,] of $inst_name behind [ftm_sram_cells $key $buffer] on [$net getName]"
      }
    }
    if {$pass > 0} {
      puts [format "SRAM clock pins, pass %d: lead up to %.1f ps off 20 ps" $pass $off]
      if {$off < 10} {
        break
      }
    }
  }
  # A macro that still leads by less than 12 ps lacks the buffer's own delay, about 20 ps at SS, on a
  # tree with no earlier branch to take: phy_clk's two levels, or a first-path RAM whose best branch came
  # late. Routing moved such a lead by up to 7 ps (IFFT stage 2's register file, from 1.9 ps at the tree
  # stage to -5.0 ps in the first 1.1 layout), hence 12 ps and not the 8 ps of release 1.0. Its pins then
  # hang straight on the buffer's branch, and the buffer goes, if that brings the lead to 12 ps or more
  # and nearer 20 ps; otherwise the buffer stays and the branches near the target, and those above its
  # own, are each tried (ftm_sram_search).
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set short {}
  set means {}
  dict for {key pins} $macros {
    lassign $key inst_name root_name gate_name
    if {$gate_name ne ""} {
      continue
    }
    set first [[$block findInst $inst_name] findITerm [lindex $pins 0]]
    set clock_name [ftm_clock_of [$block findNet $root_name]]
    if {![dict exists $means $clock_name]} {
      dict set means $clock_name [ftm_sram_mean $clock_name]
    }
    set lead [expr {[dict get $means $clock_name] - [ftm_arrival $first max]}]
    if {$lead < 12} {
      dict set short $key $lead
    }
  }
  dict for {key lead} $short {
    set pins [dict get $macros $key]
    lassign $key inst_name root_name
    set inst [$block findInst $inst_name]
    set first [$inst findITerm [lindex $pins 0]]
    set clock_name [ftm_clock_of [$block findNet $root_name]]
    set buffer [dict get $drivers $key]
    set branch [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach pin_name $pins {
      set iterm [$inst findITerm $pin_name]
      $iterm disconnect
      $iterm connect $branch
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set straight [expr {[ftm_sram_mean $clock_name] - [ftm_arrival $first max]}]
    if {$straight >= 12 && abs($straight - 20) < abs($lead - 20)} {
      puts [format "SRAM %s: %.1f ps ahead behind %s, %.1f ps hung straight on %s; buffer removed" \
        $inst_name $lead [$buffer getName] $straight [$branch getName]]
      [$buffer findITerm A] disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      dict set drivers $key ""
    } else {
      puts [format "SRAM %s: %.1f ps ahead behind %s, %.1f ps hung straight; buffer kept" \
        $inst_name $lead [$buffer getName] $straight]
      foreach pin_name $pins {
        set iterm [$inst findITerm $pin_name]
        $iterm disconnect
        $iterm connect $output
      }
      ftm_sram_search $inst $pins [$buffer findITerm A] $root_name $clock_name 8
    }
  }

  # Gated macros outside 10 to 38 ps
  # A gated macro never hangs straight, since its gate would then drive the macro pins, so one outside
  # that range goes to the branch search. Each search adds a little load to the branch it takes and can
  # move the macros hung below that branch, so the gated macros are measured again after each round.
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set search {}
    set means {}
    dict for {key pins} $macros {
      lassign $key inst_name root_name gate_name
      if {$gate_name eq ""} {
        continue
      }
      set first [[$block findInst $inst_name] findITerm [lindex $pins 0]]
      set clock_name [ftm_clock_of [$block findNet $root_name]]
      if {![dict exists $means $clock_name]} {
        dict set means $clock_name [ftm_sram_mean $clock_name]
      }
      set lead [expr {[dict get $means $clock_name] - [ftm_arrival $first max]}]
      if {$lead < 10 || $lead > 38} {
        dict set search $key $lead
      }
    }
    if {![dict size $search]} {
      break
    }
    dict for {key lead} $search {
      lassign $key inst_name root_name
      puts [format "SRAM %s: %.1f ps ahead behind %s, search round %d" $inst_name $lead \
        [ftm_sram_cells $key [dict get $drivers $key]] $round]
      ftm_sram_search [$block findInst $inst_name] [dict get $macros $key] [dict get $inputs $key] $root_name \
        [ftm_clock_of [$block findNet $root_name]] 8
    }
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  dict for {key pins} $macros {
    lassign $key inst_name root_name
    set first [[$block findInst $inst_name] findITerm [lindex $pins 0]]
    set clock_name [ftm_clock_of [$block findNet $root_name]]
    set driver [dict get $drivers $key]
    if {$driver eq ""} {
      set where "straight on [[$first getNet] getName]"
    } else {
      set where "behind [ftm_sram_cells $key $driver] on [[[ftm_sram_tip [dict get $inputs $key]] getNet] getName]"
    }
    puts [format "SRAM %s %s: %.1f ps ahead of the %s mean at SS, %s" $inst_name [join $pins ,] \
      [expr {[ftm_sram_mean $clock_name] - [ftm_arrival $first max]}] $clock_name $where]
  }
  set ::ftm_sram_hung [list $macros $drivers $inputs]
}

# SRAM leads at the end of the tree stage
# The leads read at the hang fell by the end of the stage in the second 1.1 tree: IFFT stage 2's register
# file from 5.0 to -5.0 ps, the weight RAM from 8.4 to 5.4 ps, after the ctl_clk root pads, the band
# restitch, timing repair and legalization. Which of these moves them is not known. Each macro is read
# again once they are done, and one whose lead lies outside low to high is searched again, unless it hangs
# straight on its branch with no buffer of its own. The caller legalizes after it.
proc ftm_sram_recheck {low high} {
  lassign $::ftm_sram_hung macros drivers inputs
  set block [ord::get_db_block]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set means {}
  set search {}
  dict for {key pins} $macros {
    lassign $key inst_name root_name
    set first [[$block findInst $inst_name] findITerm [lindex $pins 0]]
    set clock_name [ftm_clock_of [$block findNet $root_name]]
    if {![dict exists $means $clock_name]} {
      dict set means $clock_name [ftm_sram_mean $clock_name]
    }
    set lead [expr {[dict get $means $clock_name] - [ftm_arrival $first max]}]
    set searched [expr {($lead < $low || $lead > $high) && [dict get $drivers $key] ne ""}]
    puts [format "SRAM %s: %.1f ps ahead of the %s mean at SS at the end of the tree stage%s" $inst_name \
      $lead $clock_name [expr {$searched ? ", searched again" : ""}]]
    if {$searched} {
      dict set search $key $clock_name
    }
  }
  dict for {key clock_name} $search {
    lassign $key inst_name root_name
    ftm_sram_search [$block findInst $inst_name] [dict get $macros $key] [dict get $inputs $key] $root_name \
      $clock_name 8
  }
  return [dict size $search]
}

# Branch search for one SRAM's buffer or gate, each candidate measured
# The passes judge a branch by its nearest load and the stub measured on the previous branch, which can
# leave a macro a few ps ahead when the stub differs between branches. Here the candidates nearest the
# target by that cost are each tried, with placement parasitics, and the one whose measured lead comes
# nearest 20 ps is kept. The input is the pin that hangs: the buffer's A, or the gate's CLK.
proc ftm_sram_search {inst pins input root_name clock_name count} {
  set block [ord::get_db_block]
  set first [$inst findITerm [lindex $pins 0]]
  set pin_box [$first getBBox]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set mean [ftm_sram_mean $clock_name]
  ftm_sram_unpad [ftm_sram_tip $input]
  set tip [ftm_sram_tip $input]
  set stub [expr {[ftm_arrival $first max] - [ftm_arrival $tip max]}]
  set target [expr {$mean - 20 - $stub}]
  set ranked {}
  set gated [string match ICG* [[[$input getInst] getMaster] getName]]
  foreach load [ftm_sram_loads $root_name $gated] {
    lassign $load net load_inst arrival
    set distance [ftm_distance $load_inst $pin_box]
    lappend ranked [list [expr {abs($arrival + 0.1 * $distance - $target) + 0.2 * $distance}] $net $load_inst]
  }
  set candidates [list [list [$tip getNet] [ftm_sram_site [$tip getInst]]]]
  foreach entry [ftm_sram_ancestors [$tip getNet] $root_name $gated 3] {
    lassign $entry net load_inst
    lappend candidates [list $net [ftm_sram_site $load_inst]]
  }
  set limit [expr {[llength $candidates] - 1 + $count}]
  foreach entry [lsort -real -index 0 $ranked] {
    lassign $entry cost net load_inst
    if {[lsearch -exact -index 0 $candidates $net] < 0} {
      lappend candidates [list $net [ftm_sram_site $load_inst]]
    }
    if {[llength $candidates] > $limit} {
      break
    }
  }
  set best ""
  foreach candidate $candidates {
    lassign $candidate net site
    ftm_sram_unpad [ftm_sram_tip $input]
    ftm_sram_hang $input $net $site
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set lead [expr {[ftm_sram_mean $clock_name] - [ftm_arrival $first max]}]
    if {$best eq "" || [ftm_sram_lead_cost $lead] < [ftm_sram_lead_cost [lindex $best 0]]} {
      set best [list $lead $net $site 0]
    }
    # a branch that comes too early is tried again behind a pad buffer
    if {$lead > 38} {
      ftm_sram_pad [ftm_sram_tip $input] $site
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      set lead [expr {[ftm_sram_mean $clock_name] - [ftm_arrival $first max]}]
      if {[ftm_sram_lead_cost $lead] < [ftm_sram_lead_cost [lindex $best 0]]} {
        set best [list $lead $net $site 1]
      }
      ftm_sram_unpad [ftm_sram_tip $input]
    }
  }
  lassign $best lead net site padded
  ftm_sram_hang $input $net $site
  if {$padded} {
    ftm_sram_pad [ftm_sram_tip $input] $site
  }
  puts [format "SRAM %s: %d branches tried, %.1f ps ahead behind %s on %s%s" [$inst getName] \
    [llength $candidates] $lead [[[ftm_sram_tip $input] getInst] getName] [$net getName] \
    [expr {$padded ? " behind a pad buffer" : ""}]]
  return $lead
}

# Pad buffer in front of an SRAM's clock path
# On a shallow tree the branch one level above a macro's own comes more than 30 ps earlier: in the second
# 1.1 tree IFFT stage 2's register file led by 5.0 ps on its own level and by more than 34.8 ps on every
# branch above, and the weight RAM went from 38.3 to 8.4 ps. The search therefore tries each branch that
# leads by more than 38 ps once more behind a BUFx12 at the branch, which drives the wire to the path's
# first cell and takes about 15 to 20 ps at SS.
set ::ftm_sram_pad_count 0
proc ftm_sram_pad {tip site} {
  set block [ord::get_db_block]
  set net [$tip getNet]
  set name sram_clock_pad_$::ftm_sram_pad_count
  incr ::ftm_sram_pad_count
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL] $name]
  set pad_net [odb::dbNet_create $block ${name}_net]
  $pad_net setSigType CLOCK
  $tip disconnect
  [$pad findITerm A] connect $net
  [$pad findITerm Y] connect $pad_net
  $tip connect $pad_net
  $pad setLocation {*}$site
  $pad setPlacementStatus PLACED
  return $pad
}

# The pad in front of a path's first pin taken out again, where there is one
proc ftm_sram_unpad {tip} {
  set net [$tip getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return
  }
  set pad [[$net getFirstOutput] getInst]
  if {![string match sram_clock_pad_* [$pad getName]]} {
    return
  }
  set input [[$pad findITerm A] getNet]
  $tip disconnect
  [$pad findITerm A] disconnect
  [$pad findITerm Y] disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
  $tip connect $input
}

# Cost of a measured lead at the tree stage
# Routing lowered leads by up to 7 ps: IFFT stage 2's register file went from 1.9 ps at the tree stage to
# -5.0 ps in the first 1.1 layout, and the gated macros from 9.2 to 32.2 ps to 8.9 to 28.7 ps. A lead of
# 10 to 38 ps therefore stays inside 0 to 40 after routing, and any lead in that window is preferred to
# one outside it, nearest 20 ps first: in the second 1.1 tree the search put that register file at 5.2 ps,
# nearer 20 ps than any branch above it, which all led by more than 34.8 ps.
proc ftm_sram_lead_cost {lead} {
  set cost [expr {abs($lead - 20)}]
  if {$lead < 10 || $lead > 38} {
    set cost [expr {$cost + 100}]
  }
  return $cost
}

# Branches above an SRAM's branch, nearest first, each with the tree buffer below it, for the search
# The search ranks branches by their nearest load, and a far branch pays for its distance, so a macro whose
# nearby branches all come late is never offered the one above its own: in the first 1.1 layout IFFT stage
# 2's register file, behind its stage gate, found no branch early enough among the eight nearest and led
# by 1.9 ps at the tree stage and -5.0 ps after routing. The nets above the macro's branch, through the
# tree's buffers up to the top of its tree, are tried as well, each measured like the rest. The top of an
# ungated macro's tree is its gate's output; a gated macro may go up to the clock's own input net.
proc ftm_sram_ancestors {net root_name gated levels} {
  set nets {}
  while {[llength $nets] < $levels && $net ne "NULL" && [$net getName] ne $root_name} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match clock_tap_* [$inst getName]]
        || [string match sram_clock_* [$inst getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || ([$net getFirstOutput] eq "NULL" && !$gated)} {
      break
    }
    # the buffer walked through is a load of the net above, where a gate's tap stands
    lappend nets [list $net $inst]
  }
  return $nets
}

# SRAM clock path onto a branch
# A buffer's input, the pin that hangs for an ungated macro, goes straight onto the branch. A gate's
# clock pin goes behind a tap buffer that stands at the branch's load, at the given site, and drives the
# wire to the gate, as the register gates' taps do. Hung straight on the early branches that they need,
# the gates' wires loaded the trunk: on the first trial of the gated netlist, five gates went onto one
# level-1 net of core_clk, and the later searches took a first-path RAM settled before them from 16.9 to
# -8.1 ps. On the clock's input net, where a shallow tree leaves no earlier branch for the tap's delay,
# the gate hangs straight and the net sees only its wire.
proc ftm_sram_hang {pin net site} {
  set block [ord::get_db_block]
  set inst [$pin getInst]
  set tip [ftm_sram_tip $pin]
  if {[string match ICG* [[$inst getMaster] getName]] && [$net getFirstOutput] ne "NULL"} {
    if {$tip eq $pin} {
      foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          set name [[$iterm getInst] getName]_tap
        }
      }
      set tap [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL] $name]
      set tap_net [odb::dbNet_create $block ${name}_net]
      $tap_net setSigType CLOCK
      if {[$pin getNet] ne "NULL"} {
        $pin disconnect
      }
      [$tap findITerm Y] connect $tap_net
      $pin connect $tap_net
      $tap setPlacementStatus PLACED
      set tip [$tap findITerm A]
    }
    [$tip getInst] setLocation {*}$site
  } elseif {$tip ne $pin} {
    set tap_net [$pin getNet]
    $pin disconnect
    odb::dbInst_destroy [$tip getInst]
    odb::dbNet_destroy $tap_net
    set tip $pin
  }
  if {[$tip getNet] ne $net} {
    if {[$tip getNet] ne "NULL"} {
      $tip disconnect
    }
    $tip connect $net
  }
}

# Pin of an SRAM's clock path that sits on its branch: the input of the gate's tap where it has one
proc ftm_sram_tip {pin} {
  set net [$pin getNet]
  if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {[string match sram_clock_*_tap [$driver getName]]} {
      return [$driver findITerm A]
    }
  }
  return $pin
}

# Lower left corner of an instance, where a tap is put
proc ftm_sram_site {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin]]
}

# Tree loads that stand for the branches an SRAM may take
# Gate outputs, gate taps and the SRAM buffers are left out, and so are clock gates as loads. A gated
# macro may also take the clock's own input net, since the gate's delay can leave no earlier branch on a
# shallow tree: at release 1.0 the report FIFO's mac_clk read port led by 30 ps from the output of
# mac_clk's root buffer, and a gate takes about 30 ps at SS.
proc ftm_sram_loads {root_name gated} {
  set loads {}
  foreach load [ftm_tree_loads [ftm_tree_nets [[ord::get_db_block] findNet $root_name]]] {
    lassign $load net load_inst
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      if {!$gated || ![llength [$net getBTerms]]} {
        continue
      }
    } elseif {[string match ICG* [[[$driver getInst] getMaster] getName]]
        || [string match clock_tap_* [[$driver getInst] getName]] || [string match sram_clock_* [[$driver getInst] getName]]} {
      continue
    }
    if {[[$load_inst getMaster] isBlock] || [string match ICG* [[$load_inst getMaster] getName]]
        || [string match sram_clock_* [$load_inst getName]]} {
      continue
    }
    lappend loads $load
  }
  return $loads
}

# Cells in front of an SRAM's clock pins, for the log
proc ftm_sram_cells {key driver} {
  set gate_name [lindex $key 2]
  if {$gate_name eq ""} {
    return [$driver getName]
  }
  set cells "$gate_name and [$driver getName]"
  set tip [ftm_sram_tip [[[ord::get_db_block] findInst $gate_name] findITerm CLK]]
  if {[[$tip getMTerm] getName] eq "A"} {
    set cells "[[$tip getInst] getName], $cells"
  }
  return $cells
}

# Mean late arrival of a clock's register and latch pins, in ps
proc ftm_sram_mean {clock_name} {
  set arrivals {}
  foreach sink [ftm_clock_sinks $clock_name] {
    lappend arrivals [ftm_arrival $sink max]
  }
  return [ftm_mean $arrivals]
}

# Through-bus stage 2 clocked after stage 1
# Input hold at a stage-1 flop counts from the mean fab_clk arrival, so stage 1 must be clocked ahead of
# that mean. Buffers in front of the stage-2 flops on each leaf clock stage 2 later and move the mean
# with it, which leaves stage 1 early by half the step. A further buffer level goes in until stage 1
# leads the mean by the given time at the fast corner, unless the slow corner's skew would pass the
# limit. Stage 1 to stage 2 gains the whole step for setup.
proc ftm_fab_spread {} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set early {}
  set late {}
  set first {}
  foreach iterm [ftm_tree_sinks [[$block findBTerm fab_clk] getNet]] {
    lappend early [ftm_arrival $iterm min]
    lappend late [ftm_arrival $iterm max]
    if {[regexp {^u_fab_pipe/(req|rsp)_stage} [[$iterm getInst] getName]]} {
      lappend first [ftm_arrival $iterm min]
    }
  }
  return [list [expr {[ftm_mean $early] - [tcl::mathfunc::max {*}$first]}] \
    [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]]
}

proc ftm_delay_stage_two {cell lead skew_limit} {
  set block [ord::get_db_block]
  set count 0
  lassign [ftm_fab_spread] ahead skew
  puts [format "Through bus: latest stage-1 flop %.1f ps ahead of the mean at FF, skew %.1f ps at SS" $ahead $skew]
  set step 0
  for {set round 0} {$round < 3 && $ahead < $lead && $skew + $step <= $skew_limit} {incr round} {
    set nets {}
    foreach iterm [ftm_tree_sinks [[$block findBTerm fab_clk] getNet]] {
      if {[regexp {^u_fab_pipe/fab_(req|rsp)_out} [[$iterm getInst] getName]]} {
        dict lappend nets [$iterm getNet] $iterm
      }
    }
    dict for {net iterms} $nets {
      set name fab_stage2_$count
      insert_buffer -buffer_cell $cell -load_pins [lmap iterm $iterms {ftm_sta_pin $iterm}] \
        -buffer_name $name -net_name ${name}_net
      [[lindex $iterms 0] getNet] setSigType CLOCK
      incr count
    }
    set last $skew
    lassign [ftm_fab_spread] ahead skew
    set step [expr {$skew - $last}]
    puts [format "Through bus, round %d: latest stage-1 flop %.1f ps ahead of the mean at FF, skew %.1f ps at SS" \
      $round $ahead $skew]
  }
  puts "Stage-2 flops of the through bus behind $count buffers"
}


# Registers clustered onto a far leaf
# The tree builder can leave a register on a leaf far from it: in the first tree of the gated netlist,
# IFFT stage 3's tag_pipe[3][1] hung on a leaf buffer 95 um away, 14 um from a leaf of the same gated
# tree, and its clock came 7 ps after the next latest register's, which put core_clk's skew at 82.3 ps
# at SS once the SRAMs hung. A register whose leaf buffer stands farther than the limit moves to the
# nearest leaf below the same clock gate (or of the free tree) that drives five or more registers, if
# that leaf is less than half as far. No leaf takes more than four moved registers.
proc ftm_leaf_strays {port limit} {
  set by_net {}
  foreach iterm [ftm_clock_sinks $port] {
    dict lappend by_net [$iterm getNet] $iterm
  }
  set leaves {}
  dict for {net iterms} $by_net {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match clkbuf_leaf_* [[$driver getInst] getName]] && [llength $iterms] >= 5} {
      dict lappend leaves [ftm_gate_net $net] [list $net [$driver getInst]]
    }
  }
  set moved 0
  set taken {}
  dict for {net iterms} $by_net {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set root [ftm_gate_net $net]
    foreach iterm $iterms {
      set box [[$iterm getInst] getBBox]
      set distance_now [ftm_distance [$driver getInst] $box]
      if {$distance_now <= $limit || ![dict exists $leaves $root]} {
        continue
      }
      set best ""
      foreach leaf [dict get $leaves $root] {
        lassign $leaf leaf_net leaf_driver
        if {$leaf_net eq $net || ([dict exists $taken $leaf_net] && [dict get $taken $leaf_net] >= 4)} {
          continue
        }
        set distance [ftm_distance $leaf_driver $box]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf_net
          set best_distance $distance
        }
      }
      if {$best eq "" || $best_distance >= $distance_now / 2} {
        continue
      }
      dict incr taken $best
      puts [format "Leaf: %s from %s (%.1f um) to %s, %.1f um away" [[$iterm getInst] getName] \
        [[$driver getInst] getName] $distance_now [[[$best getFirstOutput] getInst] getName] $best_distance]
      $iterm disconnect
      $iterm connect $best
      incr moved
    }
  }
  puts "Leaf: $moved $port registers moved to a nearer leaf"
}

# Net at the top of a clock net's subtree: the output of its clock gate, or the clock's own net
proc ftm_gate_net {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Band flops away from their leaf
# The tree builder's clustering can leave a few band flops on a leaf far from them: in one build a leaf
# at the band's west end also drove two stage-1 flops at the east end through a repair buffer, 276 ps at
# SS against a band mean of 196 ps, which gave fab_clk 91 ps of skew and those flops' inputs 70 ps of
# hold miss. A band leaf is a leaf buffer of the tree that drives at least five band flops. A band flop
# whose leaf buffer stands farther than the limit moves to the nearest band leaf if that is less than half
# as far; one on a net with no band leaf moves to the nearest band leaf if that is nearer or within half
# the limit. No band leaf takes more than four moved flops, since each adds load and slew at the leaf.
# The second closure run moved every flop more than 30 um from its leaf: 112 bottom-row flops went to
# leaves as far away as their own, one leaf took about 80 of them, and its clock slew reached 161.8 ps.
# The limit is now 60 um, more than a leaf's reach inside one end of the band (about 18 by 26 um) and
# less than the band's length, so that only flops clocked from across the band move.
proc ftm_band_strays {limit} {
  set block [ord::get_db_block]
  set sinks {}
  foreach iterm [ftm_tree_sinks [[$block findBTerm fab_clk] getNet]] {
    if {[string match u_fab_pipe/* [[$iterm getInst] getName]]} {
      lappend sinks $iterm
    }
  }
  set leaves {}
  foreach iterm $sinks {
    dict lappend leaves [$iterm getNet] $iterm
  }
  set good {}
  dict for {net iterms} $leaves {
    set driver [[$net getFirstOutput] getInst]
    if {[string match clkbuf_leaf_* [$driver getName]] && [llength $iterms] >= 5} {
      lappend good [list $net $driver]
    }
  }
  set moved 0
  set taken {}
  foreach iterm $sinks {
    set net [$iterm getNet]
    set box [[$iterm getInst] getBBox]
    set driver [[$net getFirstOutput] getInst]
    set distance_now [ftm_distance $driver $box]
    set on_band_leaf [expr {[lsearch -index 0 $good $net] >= 0}]
    if {$on_band_leaf && $distance_now <= $limit} {
      continue
    }
    set best ""
    foreach leaf $good {
      if {[dict exists $taken [lindex $leaf 0]] && [dict get $taken [lindex $leaf 0]] >= 4} {
        continue
      }
      set distance [ftm_distance [lindex $leaf 1] $box]
      if {$best eq "" || $distance < $best_distance} {
        set best [lindex $leaf 0]
        set best_distance $distance
      }
    }
    if {$best eq "" || $best eq $net} {
      continue
    }
    if {$on_band_leaf ? $best_distance < $distance_now / 2 : ($best_distance < $distance_now || $best_distance <= $limit / 2)} {
      dict incr taken $best
      puts [format "Band: %s from %s to %s, %.1f um away" [[$iterm getInst] getName] [$driver getName] \
        [[[$best getFirstOutput] getInst] getName] $best_distance]
      $iterm disconnect
      $iterm connect $best
      incr moved
    }
  }
  puts "Band: $moved flops moved to a nearer fab_clk leaf"
  puts "Removed [ftm_remove_idle_buffers] idle clock buffers"
}
