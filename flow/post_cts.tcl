source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] band_chains.tcl]
set ::clock_tree_built 1

# Band flops clocked from across the band onto leaves beside them
ftm_band_strays 60

# Through-bus stage 2 behind its own leaf buffers
ftm_delay_stage_two BUFx4_ASAP7_75t_L 12 74

# fab_clk buffers whose sinks see more than 60 ps of slew at SS with placement parasitics
puts "Sized up [ftm_clock_slew fab_clk 60] fab_clk buffers"

# Band flops closed again
ftm_close_band

# core_clk registers clocked from far leaves onto leaves beside them
ftm_leaf_strays core_clk 60

# Clock gates into the register tree
ftm_balance_gates core_clk

# SRAM clock pins and their gates onto the built tree
ftm_hang_sram_clocks

# ctl_clk root padding
# The ctl_clk tree has a tenth of core_clk's sinks and comes out about 240 ps earlier. A chain of
# buffers at its root brings it to core_clk's mean, so that the two clocks time as one domain.
proc ftm_slow_mean {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [expr {[dict get $means slow] * 1e12}]
}

proc ftm_pad_root {port count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  lassign [$bterm getFirstPinLocation] found x y
  set loads [$net getITerms]
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set previous $net
  for {set i 0} {$i < $count} {incr i} {
    set name ${port}_pad_$::ftm_pad_count
    incr ::ftm_pad_count
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output
    lappend ::ftm_pad_buffers $buffer
    set previous $output
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $previous
  }
}

set ::ftm_pad_count 0
set ::ftm_pad_buffers {}
estimate_parasitics -placement
for {set pass 0} {$pass < 3} {incr pass} {
  set core_mean [ftm_slow_mean core_clk]
  set ctl_mean [ftm_slow_mean ctl_clk]
  set gap [expr {$core_mean - $ctl_mean}]
  puts [format "ctl_clk root: core_clk mean %.1f ps, ctl_clk mean %.1f ps at SS, %d pad buffers" $core_mean $ctl_mean $::ftm_pad_count]
  if {$gap < 25} {
    break
  }
  ftm_pad_root ctl_clk [expr {max(1, int($gap / 30))}]
  estimate_parasitics -placement
}
global_connect
foreach buffer $::ftm_pad_buffers {
  $buffer setDoNotTouch 1
}

# Band chain links in clock order, once no clock edit is left (flow/band_chains.tcl)
ftm_band_restitch [file join $::env(RESULTS_DIR) scan_chains.txt]

# Port budgets count from the built tree, so the constraints are read again before repair
source [file join [file dirname [info script]] flow_sdc.tcl]
estimate_parasitics -placement

# scan_mode fan-out
# scan_mode is held by case analysis in both modes, so repair sees no slew on its net: one port buffer
# drove the 18 reset-synchronizer muxes across the die, 0.52 ns at SS in the closure run, which the
# sign-off command's electrical check counts. The case is lifted for one electrical repair.
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
estimate_parasitics -placement

set ::ftm_parasitics placement
repair_timing_helper
detailed_placement

# SRAM leads read again once every edit of the stage is done, since they fell after the hang in the
# second 1.1 tree (flow/cts.tcl, ftm_sram_recheck). A lead of 6 to 37 ps stays inside the 0 to 40 ps
# target after routing, which moved the leads of the first 1.1 layout by up to 3.5 ps from the tree's.
if {[ftm_sram_recheck 6 37]} {
  detailed_placement
  global_connect
  ftm_sram_recheck -1000 1000
}
