# M8 strap vias where a rail stack passes, and M8 strap ends beside a macro
#
# An M8 strap lies on a rail of its own net, so the rail's stack already joins it to the M9 strap
# above. pdngen still puts the M8 strap's own V8 array at that crossing, a few nm off the stack's
# cuts, which breaks the V8 width and spacing rules. Those arrays are removed here.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set removed 0
foreach name {VDD VSS} {
  set stacks [dict create]
  set strap_vias {}
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      if {[[$via getBottomLayer] getName] ne "M8"} {
        continue
      }
      lassign [$box getViaXY] x y
      # the strap arrays are the 0.24 um wide ones
      if {[string match *_240_* [$via getName]]} {
        lappend strap_vias [list $box $x $y]
      } else {
        dict lappend stacks $y $x
      }
    }
  }
  foreach entry $strap_vias {
    lassign $entry box x y
    # Where a rail ends beside a macro the stack sits a few nm off the strap's centre line, so a stack
    # within 0.1 um, inside the 0.24 um strap, counts.
    set found 0
    dict for {stack_y xs} $stacks {
      if {abs($stack_y - $y) >= 0.1 * $dbu} {
        continue
      }
      foreach stack_x $xs {
        if {abs($stack_x - $x) < $dbu} {
          set found 1
          break
        }
      }
      if {$found} {
        break
      }
    }
    if {$found} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "Removed $removed M8 strap vias at rail stacks"

# pdngen cuts an M8 strap 2.04 um from a macro, while the rows, and so the rails and their stacks,
# may start 2.02 um from it. The stack's M8 pad and the DRCFILL patch that pdngen lays over it (188 nm
# wide) then stand up to 8 nm past the strap's end, and the outline gets edges shorter than M8's 40 nm
# minimum feature length (M8.L.1). Each strap end is moved out over the M8 shapes of its own net
# that overlap it. A shape that crosses a strap's long side would need another repair: the step stops.
set m8 [[ord::get_db_tech] findLayer M8]
set extended 0
foreach name {VDD VSS} {
  set straps {}
  set pads {}
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        lassign [$box getViaXY] x y
        foreach shape [$via getBoxes] {
          if {[$shape getTechLayer] eq $m8} {
            lappend pads [list [expr {[$shape xMin] + $x}] [expr {[$shape yMin] + $y}] \
              [expr {[$shape xMax] + $x}] [expr {[$shape yMax] + $y}]]
          }
        }
      } elseif {[$box getTechLayer] ne $m8} {
        continue
      } elseif {[$box getWireShapeType] eq "STRIPE"} {
        lappend straps [list $wire $box]
      } else {
        lappend pads [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach entry $straps {
    lassign $entry wire box
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set new_x0 $x0
    set new_x1 $x1
    foreach pad $pads {
      lassign $pad px0 py0 px1 py1
      if {$px1 <= $x0 || $px0 >= $x1 || $py1 <= $y0 || $py0 >= $y1} {
        continue
      }
      if {$py0 < $y0 || $py1 > $y1} {
        error "$name M8 shape $pad crosses the side of the strap at $x0 $y0 $x1 $y1"
      }
      set new_x0 [expr {min($new_x0, $px0)}]
      set new_x1 [expr {max($new_x1, $px1)}]
    }
    if {$new_x0 != $x0 || $new_x1 != $x1} {
      set type [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $wire $m8 $new_x0 $y0 $new_x1 $y1 $type
      incr extended
    }
  }
}
puts "Extended $extended M8 strap ends over the M8 shapes at their ends"
