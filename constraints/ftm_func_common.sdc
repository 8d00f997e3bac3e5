# ftm_top functional clocks, ports and crossings (ps, fF), read by the flow and by ftm_func.sdc

# core_clk, ctl_clk
create_clock -name core_clk -period 888.889 [get_ports core_clk]
set_clock_uncertainty -setup 26.667 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ctl_clk is core_clk divided by two outside the block. It gets a clock of its own on its port,
# edge-aligned with core_clk, so that core-to-ctl paths are timed as synchronous.
create_clock -name ctl_clk -period 1777.778 -waveform {0 888.889} [get_ports ctl_clk]
set_clock_uncertainty -setup 53.333 [get_clocks ctl_clk]
set_clock_uncertainty -hold 8 [get_clocks ctl_clk]

# phy_clk
create_clock -name phy_clk -period 1562.5 [get_ports phy_clk]
set_clock_uncertainty -setup 46.875 [get_clocks phy_clk]
set_clock_uncertainty -hold 8 [get_clocks phy_clk]

# mac_clk
create_clock -name mac_clk -period 2083.333 [get_ports mac_clk]
set_clock_uncertainty -setup 62.5 [get_clocks mac_clk]
set_clock_uncertainty -hold 8 [get_clocks mac_clk]

# fab_clk
create_clock -name fab_clk -period 1000 [get_ports fab_clk]
set_clock_uncertainty -setup 30 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# Test pins
# Scan shift and the reset bypass are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# scan_mode selects the raw resets in the reset synchronizers; functional resets come from their flops.
set_case_analysis 0 [get_ports scan_mode]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their own delays and checks carry twice the margin,
# each in the direction that makes the check harder.
set sram_cells [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64 */fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells
set_timing_derate -cell_check -early 1.10 $sram_cells
set_timing_derate -cell_check -late 1.10 $sram_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]
set_load 10.0 [get_ports {fab_req_out[*] fab_rsp_out[*]}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# PHY stream
set phy_inputs [get_ports {phy_valid phy_sof phy_data[*]}]
set_input_delay {*}[at_mean_arrival phy_clk] -max 700 $phy_inputs
set_input_delay {*}[at_mean_arrival phy_clk] -min 0 $phy_inputs

# MAC descriptors, reports and TSF
set mac_inputs [get_ports {mac_desc_valid mac_desc_data[*] mac_rpt_ready mac_tsf_gray[*]}]
set mac_outputs [get_ports {mac_desc_ready mac_rpt_valid mac_rpt_last mac_rpt_data[*]}]
set_input_delay {*}[at_mean_arrival mac_clk] -max 830 $mac_inputs
set_input_delay {*}[at_mean_arrival mac_clk] -min 0 $mac_inputs
set_output_delay {*}[at_mean_arrival mac_clk] -max 830 $mac_outputs
set_output_delay {*}[at_mean_arrival mac_clk] -min 0 $mac_outputs

# AXI4-Lite and interrupt
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] irq}]
set_input_delay {*}[at_mean_arrival ctl_clk] -max 890 $axi_inputs
set_input_delay {*}[at_mean_arrival ctl_clk] -min 0 $axi_inputs
set_output_delay {*}[at_mean_arrival ctl_clk] -max 890 $axi_outputs
set_output_delay {*}[at_mean_arrival ctl_clk] -min 0 $axi_outputs

# Resets, asynchronous, each against the clock of its own domain. The bound that counts is the
# set_max_delay to the reset synchronizers below.
set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival ctl_clk] 0 [get_ports ctl_rst_n]
set_input_delay {*}[at_mean_arrival phy_clk] 0 [get_ports phy_rst_n]
set_input_delay {*}[at_mean_arrival mac_clk] 0 [get_ports mac_rst_n]
set_input_delay {*}[at_mean_arrival fab_clk] 0 [get_ports fab_rst_n]

# Through bus
set fab_inputs [get_ports {fab_req_in[*] fab_rsp_in[*]}]
set fab_outputs [get_ports {fab_req_out[*] fab_rsp_out[*]}]
set_input_delay {*}[at_mean_arrival fab_clk] -max 550 $fab_inputs
set_input_delay {*}[at_mean_arrival fab_clk] -min 0 $fab_inputs
set_output_delay {*}[at_mean_arrival fab_clk] -max 550 $fab_outputs
set_output_delay {*}[at_mean_arrival fab_clk] -min 0 $fab_outputs

# Crossings
# Every crossing ends on the first stage of a synchronizer, or on a register that a handshake
# guards, so only its data-path delay matters. Each is bounded by set_max_delay, no longer than
# the capture clock's period and no longer than the shortest time between two changes at the source,
# and its hold check is cut because the two clocks have no phase relation. The exceptions name the nets into
# those registers, found from the registers' names: the flow rebuilds every flop as a scan flop
# after floorplan, which would drop an exception that named the flop itself.

# Nets into the first stage of a unit's synchronizers clocked by one clock
proc synchronizer_inputs {clock units} {
  set nets {}
  foreach cell [all_registers -clock $clock -cells] {
    set name [get_full_name $cell]
    foreach unit $units {
      if {[string match $unit/* $name] && [string first _sync/stage\[0\] $name] >= 0} {
        foreach pin [get_pins -of_objects $cell] {
          if {[get_property $pin lib_pin_name] eq "D"} {
            lappend nets [get_nets -of_objects $pin]
          }
        }
      }
    }
  }
  if {![llength $nets]} {
    error "no synchronizer of $units on $clock"
  }
  return $nets
}

# Clear pins of the reset synchronizers clocked by one clock
proc reset_synchronizer_clears {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -async_pins] {
    if {[string match {u_rst_*} [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "no reset synchronizer on $clock"
  }
  return $pins
}

# Ingress and report FIFO pointers and handshake toggles into core_clk, one core period
set core_synchronizers [synchronizer_inputs core_clk {u_ingress u_mac_if}]
set_max_delay -ignore_clock_latency 888.889 -through $core_synchronizers -to [get_clocks core_clk]
# No phase relation to the launching clock, so the hold check means nothing
set_false_path -hold -through $core_synchronizers -to [get_clocks core_clk]

# TSF, sampled bit by bit in core_clk. Half a core period, so that capture skew cannot make two
# samples of a changing TSF agree on a mixed value.
set tsf_synchronizers [synchronizer_inputs core_clk u_timebase]
set_max_delay -ignore_clock_latency 444 -through $tsf_synchronizers -to [get_clocks core_clk]
# No phase relation to mac_clk, so the hold check means nothing
set_false_path -hold -through $tsf_synchronizers -to [get_clocks core_clk]

# Ingress read pointer and drain acknowledge into phy_clk. The read pointer can step in every core cycle,
# so its bits must settle within one core period, not one phy period, or a skewed sample could mix two
# pointer values into one that was never sent.
set phy_synchronizers [synchronizer_inputs phy_clk u_ingress]
set_max_delay -ignore_clock_latency 888.889 -through $phy_synchronizers -to [get_clocks phy_clk]
# No phase relation to core_clk, so the hold check means nothing
set_false_path -hold -through $phy_synchronizers -to [get_clocks phy_clk]

# Report FIFO pointers and the descriptor acknowledge into mac_clk, one mac period
set mac_synchronizers [synchronizer_inputs mac_clk u_mac_if]
set_max_delay -ignore_clock_latency 2083.333 -through $mac_synchronizers -to [get_clocks mac_clk]
# No phase relation to core_clk, so the hold check means nothing
set_false_path -hold -through $mac_synchronizers -to [get_clocks mac_clk]

# Descriptor hold register, mac_clk, taken into core_clk a handshake later, one core period
set descriptor_hold {}
foreach cell [all_registers -clock mac_clk -cells] {
  if {[string match {u_mac_if/desc_hold*} [get_full_name $cell]]} {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] eq "output"} {
        lappend descriptor_hold [get_nets -of_objects $pin]
      }
    }
  }
}
set_max_delay -ignore_clock_latency 888.889 -through $descriptor_hold -to [get_clocks core_clk]
# The register is stable for two core cycles when it is taken, so the hold check means nothing
set_false_path -hold -through $descriptor_hold -to [get_clocks core_clk]

set core_resets [reset_synchronizer_clears core_clk]
# Reset assertion into the core_clk synchronizers, one core_clk period
set_max_delay -ignore_clock_latency 888.889 -to $core_resets
# Assertion is asynchronous, so the removal check means nothing
set_false_path -hold -to $core_resets

set ctl_resets [reset_synchronizer_clears ctl_clk]
# Reset assertion into the ctl_clk synchronizers, one ctl_clk period
set_max_delay -ignore_clock_latency 1777.778 -to $ctl_resets
# Assertion is asynchronous, so the removal check means nothing
set_false_path -hold -to $ctl_resets

set phy_resets [reset_synchronizer_clears phy_clk]
# Reset assertion into the phy_clk synchronizers, one phy_clk period
set_max_delay -ignore_clock_latency 1562.5 -to $phy_resets
# Assertion is asynchronous, so the removal check means nothing
set_false_path -hold -to $phy_resets

set mac_resets [reset_synchronizer_clears mac_clk]
# Reset assertion into the mac_clk synchronizers, one mac_clk period
set_max_delay -ignore_clock_latency 2083.333 -to $mac_resets
# Assertion is asynchronous, so the removal check means nothing
set_false_path -hold -to $mac_resets

set fab_resets [reset_synchronizer_clears fab_clk]
# Reset assertion into the fab_clk synchronizers, one fab_clk period
set_max_delay -ignore_clock_latency 1000 -to $fab_resets
# Assertion is asynchronous, so the removal check means nothing
set_false_path -hold -to $fab_resets
