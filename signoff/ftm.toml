include = "signoff/ftm.limits.toml"
design = "design.json"
# ctl_clk comes edge-aligned to core_clk at half its rate, and the two trees are balanced as one domain
related_clocks = [["core_clk", "ctl_clk"]]
# 150,000 cells flat: every tool gets four times its usual time
patience = 4

[files]
synth = "build/flow/results/1_2_yosys.v"
odb = "build/flow/results/6_final.odb"
gds = "build/flow/results/6_final.gds"

# release 1.1: power of the workload at TT, the specification's 4 mW per SRAM included
[[goal]]
figure = "power_mw"
max = 132

[[mode]]
name = "func"
sdc = ["constraints/ftm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ftm_shift.sdc"]

# own models with the LEF's pins; the shipped fakeregfile models have other ports
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout; the RTL ties scan_out low"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next; transparent only while the launching clock is low"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the register file answers OKAY or SLVERR only, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "registers are 32-bit words; the two low address bits select no byte"

[[allow]]
what = "unread_input"
names = ["mac_desc_data[32]", "mac_desc_data[33]", "mac_desc_data[34]", "mac_desc_data[35]", "mac_desc_data[36]", "mac_desc_data[37]", "mac_desc_data[38]", "mac_desc_data[39]", "mac_desc_data[49]", "mac_desc_data[50]", "mac_desc_data[51]"]
reason = "bits [39:32] and [51:49] of a descriptor are defined as 0"

# Crossings
# The scan_out entry comes first: chain 21 ends on a mac_clk register of u_mac_if, and the first entry
# that matches takes a crossing.
[[crossing]]
scheme = "other"
from = ["u_fab_pipe.rsp_stage", "u_mac_if.queue[2][43]", "u_rst_fab_fab.delay[1]"]
to = ["scan_out"]
modes = ["func"]
reason = "the last flops of chains 21 to 23 drive scan_out (chain 21 ends on a mac_clk flop of the report queue and chain 22 on a band flop of rsp_stage, which the chain order after placement and the tree chooses), whose data means something only while scan_en is 1, in shift, where every clock runs at 100 MHz and the port is timed with the chains; the func constraints time scan_out against core_clk only so that the port has a bound"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.wr_gray", "u_ingress.rd_gray", "u_mac_if.freed_gray", "u_mac_if.written_gray"]
reason = "Gray-coded FIFO pointers and report counts, one bit changing per write or read, each bit through ftm_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.drain_req", "u_ingress.drain_ack", "u_ingress.framing_toggle", "u_ingress.ovf_toggle", "u_mac_if.desc_req", "u_mac_if.desc_ack"]
reason = "toggle handshakes and event toggles, held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_mac_if.tsf_gray_q"]
reason = "TSF in Gray code per bit, taken only when two consecutive synchronized samples agree"

[[crossing]]
scheme = "qualified"
from = ["u_mac_if.desc_hold"]
reason = "the descriptor is held in mac_clk from desc_req until desc_ack, and core_clk takes it on the synchronized desc_req toggle"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "phy_rst_n", "mac_rst_n"]
modes = ["func"]
reason = "each raw reset reaches the other clock domains only through their own ftm_reset_sync"

