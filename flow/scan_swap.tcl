# Scan flops in place of plain flops
# SI is tied low until the chains are stitched after placement.

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_port
set tie_low [odb::dbNet_create $block scan_in_tie]
set tie [odb::dbInst_create $block [$db findMaster $tie_cell] scan_in_tie]
[$tie findITerm $tie_port] connect $tie_low

# The scan flop has two pins more, so odb cannot swap the master in place: the flop is rebuilt under its own name.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFH${size}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $tie_low
  incr swapped
}
puts "Scan flops swapped in: $swapped"

# Only the reset synchronizers' clear flops have no scan twin
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] && ![string match DFFASRHQN* $master]} {
    error "flop [$inst getName] ($master) has no scan twin"
  }
}

# One tie cell for each scan input, as the floorplan step does for other constants
set tie_lib [get_name [get_property [lindex [get_lib_cell $tie_cell] 0] library]]
repair_tie_fanout -separation $::env(TIE_SEPARATION) $tie_lib/$tie_cell/$tie_port

# scan_en free from here on
# The functional constraints hold scan_en at 0. Left free in the flow, the shift paths from each
# scan flop to the next get hold repair, and repair_design buffers the enable's fan-out.
unset_case_analysis [get_ports scan_en]
