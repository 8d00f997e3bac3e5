// Clock and access counts at the SRAM macro pins, bound into the macro models for tools/power/sram_access.sh
`timescale 1ns/1ps

// One clock pin and its access enable, sampled as the macro model samples it
module ftm_access_monitor #(
  parameter string PORT = ""
) (
  input logic clock,
  input logic enable
);

  longint unsigned edges = 0;
  longint unsigned accesses = 0;

  always @(posedge clock) begin
    edges++;
    if (enable === 1'b1) begin
      accesses++;
    end
  end

  final $display("ACCESS %m %s %0d %0d", PORT, edges, accesses);

endmodule

// Rising edges of one clock port of the block
module ftm_clock_counter #(
  parameter string CLOCK = ""
) (
  input logic clock
);

  longint unsigned edges = 0;

  always @(posedge clock) begin
    edges++;
  end

  final $display("CLOCK %s %0d", CLOCK, edges);

endmodule

// macro pins
bind fakeram7_256x32    ftm_access_monitor #("clk")   u_access_clk   (.clock(clk),  .enable(ce_in));
bind fakeram_256x64     ftm_access_monitor #("clk")   u_access_clk   (.clock(clk),  .enable(ce_in));
bind fakeram_256x128    ftm_access_monitor #("clk")   u_access_clk   (.clock(clk),  .enable(ce_in));
bind fakeregfile_128x64 ftm_access_monitor #("write") u_access_write (.clock(wclk), .enable(wen_in));
bind fakeregfile_128x64 ftm_access_monitor #("read")  u_access_read  (.clock(rclk), .enable(ren_in));
bind fakeregfile_64x64  ftm_access_monitor #("write") u_access_write (.clock(wclk), .enable(wen_in));
bind fakeregfile_64x64  ftm_access_monitor #("read")  u_access_read  (.clock(rclk), .enable(ren_in));

// block clocks
bind ftm_top ftm_clock_counter #("core_clk") u_count_core (.clock(core_clk));
bind ftm_top ftm_clock_counter #("ctl_clk")  u_count_ctl  (.clock(ctl_clk));
bind ftm_top ftm_clock_counter #("phy_clk")  u_count_phy  (.clock(phy_clk));
bind ftm_top ftm_clock_counter #("mac_clk")  u_count_mac  (.clock(mac_clk));
bind ftm_top ftm_clock_counter #("fab_clk")  u_count_fab  (.clock(fab_clk));
