# Routed-database ECO, second session: detailed routing of the nets that eco.tcl changed
# Only the nets without wires are routed; the guides come from eco.tcl's incremental global route.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_eco_repaired.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
if {![grt::have_routes]} {
  error "ECO: the repaired database has no global routes"
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -droute_end_iter 20 -verbose 1
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets after detailed routing"
}
write_db $::env(RESULTS_DIR)/5_2_route.odb
puts "ECO: routed database written"
