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

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the
# registers, so their clock pins are taken off here and hung on the register tree once it is built.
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
    lappend ::ftm_sram_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "Took [llength $::ftm_sram_clocks] SRAM clock pins off the tree"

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

# Distance from an instance to a box
proc ftm_distance {inst box} {
  set cell [$inst getBBox]
  set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
  set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
  set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
  set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
  return [expr {$dx + $dy}]
}

# SRAM clock pins onto the register tree
# Each pin goes on the input net of the leaf buffer that clocks its nearest register of the same
# clock, one buffer ahead of the registers that feed it. Both pins of a
# macro on one clock share that net.
proc ftm_hang_sram_clocks {} {
  set block [ord::get_db_block]
  foreach entry $::ftm_sram_clocks {
    lassign $entry inst_name pin_name root_name
    set inst [$block findInst $inst_name]
    set root [$block findNet $root_name]
    set best ""
    foreach sink [ftm_tree_sinks $root] {
      set distance [ftm_distance [$sink getInst] [$inst getBBox]]
      if {$best eq "" || $distance < $best_distance} {
        set best $sink
        set best_distance $distance
      }
    }
    set net $root
    if {$best ne ""} {
      set net [$best getNet]
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set net [[[$driver getInst] findITerm A] getNet]
      }
    }
    [$inst findITerm $pin_name] connect $net
    puts "$inst_name/$pin_name on [$net getName]"
  }
}
