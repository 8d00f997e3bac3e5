# Band chain links and clock slew on the built tree
# Sourced by post_cts.tcl once the tree's edits are done, and usable on its own on a database with the
# tree built: both procedures take the clock arrivals from the timer, with placement parasitics.

# Band chain links in the order of their clocks
# The chains are stitched before the tree, row by row in each end of the band, and no hold buffer goes on
# a band net. A link from a flop on an early leaf to one on a late leaf then misses hold in shift: in the
# second closure run up to -53.9 ps at FF on 146 links. Each run of band flops that a chain passes
# straight, QN to SI, in one end of the band, is put in the order of its flops' clock nets, latest first,
# and the flops of one net by their own arrival. Every link inside the run then launches no earlier than
# it captures, up to the overlap of two nets' arrivals. A net's flops stand within its leaf's reach,
# so the links stay short. The run's first and last links keep their neighbours,
# whose nets are not the band's and take hold buffers. The chain file is written again in the new order.
proc ftm_band_arrival {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise min]
  if {$path eq "" || $path eq "NULL"} {
    error "no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [expr {[$path arrival] * 1e12}]
}

# Scan successor of a flop: the input pins on its QN net that carry the chain on
proc ftm_band_scan_loads {inst} {
  set loads {}
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_* [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Band flop of a record, with its side of the band, or "" when the record is not one
proc ftm_band_side {record band_top middle} {
  lassign $record chain position name kind domain
  if {$kind ne "flop"} {
    return ""
  }
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "chain file names $name, which is not in the database"
  }
  set box [$inst getBBox]
  if {([$box yMin] + [$box yMax]) / 2 >= $band_top} {
    return ""
  }
  return [expr {([$box xMin] + [$box xMax]) / 2 < $middle ? "west" : "east"}]
}

# Manhattan length through the flops' origins, in um
proc ftm_band_length {insts} {
  set length 0
  set previous ""
  foreach inst $insts {
    lassign [$inst getOrigin] x y
    if {$previous ne ""} {
      set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    set previous [list $x $y]
  }
  return [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc ftm_band_later {arrival a b} {
  return [expr {[dict get $arrival $a] < [dict get $arrival $b] ? -1 : [dict get $arrival $a] > [dict get $arrival $b]}]
}

proc ftm_band_restitch {chain_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set band_top [expr {[$core yMin] + round($::env(FTM_BAND_HEIGHT) * $dbu)}]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  estimate_parasitics -placement
  sta::worst_slack_cmd max

  # Chain records
  set stream [open $chain_file]
  set header [gets $stream]
  set records {}
  while {[gets $stream line] >= 0} {
    set line [split $line " "]
    if {[llength $line] != 5} {
      error "chain file line not understood: $line"
    }
    lappend records $line
  }
  close $stream

  # Runs: consecutive records of one chain, band flops of one side, each SI on the previous QN net
  set runs {}
  set run {}
  set run_side ""
  for {set index 0} {$index < [llength $records]} {incr index} {
    set record [lindex $records $index]
    set side [ftm_band_side $record $band_top $middle]
    set joined 0
    if {$side ne "" && [llength $run] && $side eq $run_side} {
      set previous [lindex $records [lindex $run end]]
      set inst [$block findInst [lindex $record 2]]
      set last [$block findInst [lindex $previous 2]]
      if {[lindex $previous 0] == [lindex $record 0] \
          && [[$inst findITerm SI] getNet] eq [[$last findITerm QN] getNet]} {
        lappend run $index
        set joined 1
      }
    }
    if {!$joined} {
      if {[llength $run] > 1} {
        lappend runs $run
      }
      set run [expr {$side ne "" ? [list $index] : {}}]
      set run_side $side
    }
  }
  if {[llength $run] > 1} {
    lappend runs $run
  }

  set moved_links 0
  set length_before 0.0
  set length_after 0.0
  set worst_before 0.0
  set worst_after 0.0
  set changed {}
  foreach run $runs {
    set insts [lmap index $run {$block findInst [lindex $records $index 2]}]
    # Flops by their own clock arrival at the fast corner, where the band's hold is closest
    set arrival {}
    foreach inst $insts {
      dict set arrival $inst [ftm_band_arrival [$inst findITerm CLK]]
    }
    set order [lsort -decreasing -command [list ftm_band_later $arrival] $insts]
    set length_before [expr {$length_before + [ftm_band_length $insts]}]
    set length_after [expr {$length_after + [ftm_band_length $order]}]
    # Worst capture-after-launch step inside the run, before and after
    for {set k 1} {$k < [llength $insts]} {incr k} {
      set worst_before [expr {max($worst_before, [dict get $arrival [lindex $insts $k]] - [dict get $arrival [lindex $insts [expr {$k - 1}]]])}]
      set worst_after [expr {max($worst_after, [dict get $arrival [lindex $order $k]] - [dict get $arrival [lindex $order [expr {$k - 1}]]])}]
    }
    if {$order eq $insts} {
      continue
    }

    # Rewire: the run's input net to the new first flop, each QN net to the next SI, the run's
    # successor to the new last flop's QN net. Band cells and nets are dont_touch, and odb refuses to
    # connect to them, so the marks come off here and go back after.
    set first_net [[[lindex $insts 0] findITerm SI] getNet]
    set successors [ftm_band_scan_loads [lindex $insts end]]
    if {[llength $successors] != 1} {
      error "[[lindex $insts end] getName] drives [llength $successors] scan inputs, not one"
    }
    set marks {}
    foreach inst $insts {
      foreach object [list $inst [[$inst findITerm SI] getNet] [[$inst findITerm QN] getNet]] {
        if {[$object isDoNotTouch]} {
          $object setDoNotTouch 0
          lappend marks $object
        }
      }
    }
    foreach iterm $successors {
      set load [$iterm getInst]
      if {[$load isDoNotTouch]} {
        $load setDoNotTouch 0
        lappend marks $load
      }
    }
    foreach inst $insts {
      [$inst findITerm SI] disconnect
    }
    foreach iterm $successors {
      $iterm disconnect
    }
    set feed $first_net
    foreach inst $order {
      [$inst findITerm SI] connect $feed
      set feed [[$inst findITerm QN] getNet]
    }
    foreach iterm $successors {
      $iterm connect $feed
    }
    foreach object [lsort -unique $marks] {
      $object setDoNotTouch 1
    }
    foreach index $run inst $order {
      lset records $index 2 [$inst getName]
    }
    incr moved_links [llength $insts]
    lappend changed $run
  }

  set stream [open $chain_file w]
  puts $stream $header
  foreach record $records {
    puts $stream [join $record " "]
  }
  close $stream
  puts [format "Band chains: %d runs of band flops, %d put in clock order over %d flops; latest capture after its launch %.1f ps before, %.1f ps after, at FF; %.0f um of links before, %.0f um after" \
    [llength $runs] [llength $changed] $moved_links $worst_before $worst_after $length_before $length_after]
}

# Clock slew on the built fab_clk tree
# The sign-off limit on clock slew is 60 ps. The post-tree moves and the stage-2 buffers change the band's
# leaf loads after the tree builder's own repair; in the first closure run one band flop's clock pin came
# to 76.7 ps at TT, routed. Every buffer of the tree under the given port whose worst sink slew at SS,
# with placement parasitics, is above the limit takes the next larger buffer of its flavour, in up to
# three passes. SS slews run above TT's, which leaves room for the routed wires. The rest of the trees
# keep the builder's sizes.
proc ftm_clock_slew {port limit_ps} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set ladder {BUFx4 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  set total 0
  for {set pass 0} {$pass < 3} {incr pass} {
    estimate_parasitics -placement
    set worst 0.0
    set sized 0
    set stuck 0
    foreach net [ftm_tree_nets [[$block findBTerm $port] getNet]] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      set slew 0.0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
      }
      set worst [expr {max($worst, $slew)}]
      if {$slew <= $limit_ps} {
        continue
      }
      set master [[$inst getMaster] getName]
      set step -1
      if {[regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_\w+)$} $master -> size flavour]} {
        set step [lsearch $ladder $size]
      }
      if {$step < 0 || $step == [llength $ladder] - 1 || [$inst isDoNotTouch]} {
        puts [format "Clock slew: %s (%s) drives %.1f ps and is not sized" [$inst getName] $master $slew]
        incr stuck
        continue
      }
      $inst swapMaster [$db findMaster [lindex $ladder [expr {$step + 1}]]_$flavour]
      incr sized
    }
    puts [format "Clock slew of %s, pass %d: worst %.1f ps at SS, %d buffers sized up, %d left" $port $pass $worst $sized $stuck]
    incr total $sized
    if {!$sized} {
      break
    }
  }
  return $total
}
