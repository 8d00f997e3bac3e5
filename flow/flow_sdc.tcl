# Flow constraints: the functional SDC, with the shift paths timed by the functional clocks
# Port budgets count from the mean clock arrival when the SDC is read, so it is read again whenever the
# tree's timing has changed (after the tree, and on the routed database's extraction).
read_sdc $::env(FTM_SDC)

# Shift paths in the flow
# With scan_en free, the functional clocks time the shift paths too, so that they get hold repair.
# Paths from the scan ports and through the lockup latches then join unrelated clocks at functional
# periods, where no shift happens. They are false here, and the shift mode times them at sign-off.
unset_case_analysis [get_ports scan_en]
# The scan ports keep their hold check against core_clk's mean, as in shift, so that repair delays the
# first and last link of each chain. Their setup means nothing at functional periods.
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports {scan_out[*]}]
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
set_false_path -through [get_pins scan_lockup_*/Q]
