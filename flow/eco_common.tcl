# Routed-database ECO: extraction and slack queries shared by its sessions

# The technology LEF gives the cut layers no resistance, so the extraction would take every via as a short.
# The platform's RC file (SET_RC_TCL) gives each via layer its resistance for the estimates; the same
# values go on the cut layers here, in ohms. On the fifth closure run this view, without them, read five
# through-bus inputs met at FF that the sign-off command read 0.2 to 0.3 ps short: their capture clock
# runs through the fab_clk tree's vias, and the data from the port through few.
proc ftm_eco_via_resistance {} {
  set handle [open $::env(SET_RC_TCL)]
  set text [read $handle]
  close $handle
  set count 0
  foreach line [split $text \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohm]} {
      set layer [[ord::get_db_tech] findLayer $name]
      if {$layer eq "NULL"} {
        error "ECO: via layer $name of $::env(SET_RC_TCL) not in the technology"
      }
      $layer setResistance [expr {$kohm * 1000.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "ECO: no via resistance in $::env(SET_RC_TCL)"
  }
  puts "ECO: resistance of $count via layers from $::env(SET_RC_TCL)"
}

# The SPEF is read for each corner: read once with several corners loaded, it left the fast corner's
# hold off in the flow's final report.
proc ftm_eco_extract {name} {
  set spef $::env(RESULTS_DIR)/$name.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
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

# Worst hold slack of the paths through a cell's outputs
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

# odb refuses a new master for a dont_touch cell (ODB-0368): the mark is lifted for the swap only
proc ftm_swap {inst master} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set done [$inst swapMaster $master]
  $inst setDoNotTouch $held
  return $done
}
