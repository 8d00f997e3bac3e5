// Dalaman-FTM fine timing measurement engine. Channel estimates from the PHY
// pass through the ingress FIFO, the window and a 512-point IFFT; the first-path
// unit finds each chain's earliest tap, the time base turns it into a picosecond
// arrival time, and the session unit pairs it with the MAC's descriptors and
// reports to the MAC. The through bus only passes the block on fab_clk.
module ftm_top (
  input  logic         core_clk,
  input  logic         ctl_clk,
  input  logic         phy_clk,
  input  logic         mac_clk,
  input  logic         fab_clk,
  input  logic         core_rst_n,
  input  logic         ctl_rst_n,
  input  logic         phy_rst_n,
  input  logic         mac_rst_n,
  input  logic         fab_rst_n,

  // PHY stream
  input  logic         phy_valid,
  input  logic         phy_sof,
  input  logic [63:0]  phy_data,

  // MAC descriptors, reports and TSF
  input  logic         mac_desc_valid,
  output logic         mac_desc_ready,
  input  logic [63:0]  mac_desc_data,
  output logic         mac_rpt_valid,
  input  logic         mac_rpt_ready,
  output logic         mac_rpt_last,
  output logic [63:0]  mac_rpt_data,
  input  logic [63:0]  mac_tsf_gray,

  // AXI4-Lite control
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         irq,

  // through bus
  input  logic [287:0] fab_req_in,
  output logic [287:0] fab_req_out,
  input  logic [287:0] fab_rsp_in,
  output logic [287:0] fab_rsp_out,

  // test
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  // reset synchronizers, one per reset and receiving clock
  logic core_rst_n_core;
  logic phy_rst_n_core;
  logic mac_rst_n_core;
  logic ctl_rst_n_ctl;
  logic phy_rst_n_phy;
  logic core_rst_n_phy;
  logic mac_rst_n_mac;
  logic core_rst_n_mac;
  logic fab_rst_n_fab;

  ftm_reset_sync u_rst_core_core (.clk(core_clk), .rst_n_in(core_rst_n), .scan_mode(scan_mode), .rst_n_out(core_rst_n_core));
  ftm_reset_sync u_rst_phy_core  (.clk(core_clk), .rst_n_in(phy_rst_n),  .scan_mode(scan_mode), .rst_n_out(phy_rst_n_core));
  ftm_reset_sync u_rst_mac_core  (.clk(core_clk), .rst_n_in(mac_rst_n),  .scan_mode(scan_mode), .rst_n_out(mac_rst_n_core));
  ftm_reset_sync u_rst_ctl_ctl   (.clk(ctl_clk),  .rst_n_in(ctl_rst_n),  .scan_mode(scan_mode), .rst_n_out(ctl_rst_n_ctl));
  ftm_reset_sync u_rst_phy_phy   (.clk(phy_clk),  .rst_n_in(phy_rst_n),  .scan_mode(scan_mode), .rst_n_out(phy_rst_n_phy));
  ftm_reset_sync u_rst_core_phy  (.clk(phy_clk),  .rst_n_in(core_rst_n), .scan_mode(scan_mode), .rst_n_out(core_rst_n_phy));
  ftm_reset_sync u_rst_mac_mac   (.clk(mac_clk),  .rst_n_in(mac_rst_n),  .scan_mode(scan_mode), .rst_n_out(mac_rst_n_mac));
  ftm_reset_sync u_rst_core_mac  (.clk(mac_clk),  .rst_n_in(core_rst_n), .scan_mode(scan_mode), .rst_n_out(core_rst_n_mac));
  ftm_reset_sync u_rst_fab_fab   (.clk(fab_clk),  .rst_n_in(fab_rst_n),  .scan_mode(scan_mode), .rst_n_out(fab_rst_n_fab));

  // two-clock units reset a side when either domain is in reset
  logic ingress_wr_rst_n;
  logic ingress_rd_rst_n;
  logic mac_side_rst_n;
  logic core_side_rst_n;

  assign ingress_wr_rst_n = phy_rst_n_phy & core_rst_n_phy;
  assign ingress_rd_rst_n = core_rst_n_core & phy_rst_n_core;
  assign mac_side_rst_n   = mac_rst_n_mac & core_rst_n_mac;
  assign core_side_rst_n  = core_rst_n_core & mac_rst_n_core;

  // ingress to window
  logic        word_valid;
  logic        word_ready;
  logic [63:0] word_data;
  logic        word_header;
  logic        word_last;
  logic        ingress_abort;
  logic        ovf_event;
  logic        framing_event;

  // window to time base
  logic        hdr_valid;
  logic        hdr_ready;
  logic        hdr_rx;
  logic [7:0]  hdr_type;
  logic [7:0]  hdr_seq;
  logic [47:0] hdr_count;

  // window to registers
  logic        hdr_late;
  logic        frame_valid;
  logic [15:0] frame_cycles;

  // window to IFFT
  logic        slot_valid;
  logic        slot_start;
  logic [3:0]  slot_tag;
  logic [17:0] slot_re;
  logic [17:0] slot_im;

  // IFFT to first path
  logic        tap_valid;
  logic        tap_start;
  logic [3:0]  tap_tag;
  logic [17:0] tap_re;
  logic [17:0] tap_im;

  // first path to time base
  logic        fp_valid;
  logic        fp_void;
  logic [3:0]  fp_detect;
  logic [39:0] fp_tap;
  logic [35:0] fp_frac;

  // time base to session
  logic        ev_valid;
  logic        ev_ready;
  logic        ev_rx;
  logic [7:0]  ev_seq;
  logic [63:0] ev_time;
  logic [63:0] ev_tsf;
  logic [3:0]  ev_chains;
  logic [1:0]  ev_first;

  // MAC interface, core side
  logic        desc_valid;
  logic        desc_ready;
  logic [63:0] desc_data;
  logic        rpt_space;
  logic        rpt_wvalid;
  logic [63:0] rpt_wdata;
  logic [63:0] tsf_gray_q;

  // register bridge
  logic        wt_req;
  logic        wt_write;
  logic [7:0]  wt_addr;
  logic [31:0] wt_wdata;
  logic        wt_ack;
  logic [31:0] wt_rdata;
  logic        ss_req;
  logic        ss_write;
  logic [10:0] ss_addr;
  logic [31:0] ss_wdata;
  logic [3:0]  ss_wstrb;
  logic        ss_ack;
  logic [31:0] ss_rdata;

  // configuration from ctl_clk registers
  logic [15:0]  thr_scale;
  logic [31:0]  rx_delay_ps;
  logic [31:0]  tx_offset_ps;
  logic [127:0] cal_offset_ps;
  logic [4:0]   kp_shift;
  logic [4:0]   ki_shift;
  logic         loop_enable;
  logic [15:0]  age_limit;

  // status
  logic [63:0] ps_now;
  logic [31:0] loop_err;
  logic [63:0] tsf_now;
  logic        void_event;
  logic        hdr_overrun;
  logic        ev_aged;
  logic        desc_aged;
  logic        rpt_dropped;

  ftm_ingress u_ingress (
    .phy_clk       (phy_clk),
    .core_clk      (core_clk),
    .wr_rst_n      (ingress_wr_rst_n),
    .rd_rst_n      (ingress_rd_rst_n),
    .scan_en       (scan_en),
    .phy_valid     (phy_valid),
    .phy_sof       (phy_sof),
    .phy_data      (phy_data),
    .word_valid    (word_valid),
    .word_ready    (word_ready),
    .word_data     (word_data),
    .word_header   (word_header),
    .word_last     (word_last),
    .abort         (ingress_abort),
    .ovf_event     (ovf_event),
    .framing_event (framing_event)
  );

  ftm_window u_window (
    .clk          (core_clk),
    .rst_n        (core_rst_n_core),
    .scan_en      (scan_en),
    .word_valid   (word_valid),
    .word_ready   (word_ready),
    .word_data    (word_data),
    .word_header  (word_header),
    .word_last    (word_last),
    .abort        (ingress_abort),
    .hdr_valid    (hdr_valid),
    .hdr_ready    (hdr_ready),
    .hdr_rx       (hdr_rx),
    .hdr_type     (hdr_type),
    .hdr_seq      (hdr_seq),
    .hdr_count    (hdr_count),
    .hdr_late     (hdr_late),
    .slot_valid   (slot_valid),
    .slot_start   (slot_start),
    .slot_tag     (slot_tag),
    .slot_re      (slot_re),
    .slot_im      (slot_im),
    .wt_req       (wt_req),
    .wt_write     (wt_write),
    .wt_addr      (wt_addr),
    .wt_wdata     (wt_wdata),
    .wt_ack       (wt_ack),
    .wt_rdata     (wt_rdata),
    .frame_valid  (frame_valid),
    .frame_cycles (frame_cycles)
  );

  ftm_ifft u_ifft (
    .clk        (core_clk),
    .rst_n      (core_rst_n_core),
    .scan_en    (scan_en),
    .slot_valid (slot_valid),
    .slot_start (slot_start),
    .slot_tag   (slot_tag),
    .slot_re    (slot_re),
    .slot_im    (slot_im),
    .out_valid  (tap_valid),
    .out_start  (tap_start),
    .out_tag    (tap_tag),
    .out_re     (tap_re),
    .out_im     (tap_im)
  );

  ftm_firstpath u_firstpath (
    .clk       (core_clk),
    .rst_n     (core_rst_n_core),
    .scan_en   (scan_en),
    .in_valid  (tap_valid),
    .in_start  (tap_start),
    .in_tag    (tap_tag),
    .in_re     (tap_re),
    .in_im     (tap_im),
    .thr_scale (thr_scale),
    .fp_valid  (fp_valid),
    .fp_void   (fp_void),
    .fp_detect (fp_detect),
    .fp_tap    (fp_tap),
    .fp_frac   (fp_frac)
  );

  ftm_timebase u_timebase (
    .clk           (core_clk),
    .rst_n         (core_rst_n_core),
    .hdr_valid     (hdr_valid),
    .hdr_ready     (hdr_ready),
    .hdr_rx        (hdr_rx),
    .hdr_type      (hdr_type),
    .hdr_seq       (hdr_seq),
    .hdr_count     (hdr_count),
    .fp_valid      (fp_valid),
    .fp_void       (fp_void),
    .fp_detect     (fp_detect),
    .fp_tap        (fp_tap),
    .fp_frac       (fp_frac),
    .tsf_gray      (tsf_gray_q),
    .rx_delay_ps   (rx_delay_ps),
    .tx_offset_ps  (tx_offset_ps),
    .cal_offset_ps (cal_offset_ps),
    .kp_shift      (kp_shift),
    .ki_shift      (ki_shift),
    .loop_enable   (loop_enable),
    .ev_valid      (ev_valid),
    .ev_ready      (ev_ready),
    .ev_rx         (ev_rx),
    .ev_seq        (ev_seq),
    .ev_time       (ev_time),
    .ev_tsf        (ev_tsf),
    .ev_chains     (ev_chains),
    .ev_first      (ev_first),
    .ps_now        (ps_now),
    .loop_err      (loop_err),
    .tsf_now       (tsf_now),
    .void_event    (void_event),
    .hdr_overrun   (hdr_overrun)
  );

  ftm_session u_session (
    .clk         (core_clk),
    .rst_n       (core_rst_n_core),
    .scan_en     (scan_en),
    .ev_valid    (ev_valid),
    .ev_ready    (ev_ready),
    .ev_rx       (ev_rx),
    .ev_seq      (ev_seq),
    .ev_time     (ev_time),
    .ev_tsf      (ev_tsf),
    .ev_chains   (ev_chains),
    .ev_first    (ev_first),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_data   (desc_data),
    .rpt_space   (rpt_space),
    .rpt_wvalid  (rpt_wvalid),
    .rpt_wdata   (rpt_wdata),
    .ss_req      (ss_req),
    .ss_write    (ss_write),
    .ss_addr     (ss_addr),
    .ss_wdata    (ss_wdata),
    .ss_wstrb    (ss_wstrb),
    .ss_ack      (ss_ack),
    .ss_rdata    (ss_rdata),
    .age_limit   (age_limit),
    .ev_aged     (ev_aged),
    .desc_aged   (desc_aged),
    .rpt_dropped (rpt_dropped)
  );

  ftm_mac_if u_mac_if (
    .mac_clk         (mac_clk),
    .core_clk        (core_clk),
    .mac_side_rst_n  (mac_side_rst_n),
    .core_side_rst_n (core_side_rst_n),
    .mac_rst_n_mac   (mac_rst_n_mac),
    .scan_en         (scan_en),
    .mac_desc_valid  (mac_desc_valid),
    .mac_desc_ready  (mac_desc_ready),
    .mac_desc_data   (mac_desc_data),
    .mac_rpt_valid   (mac_rpt_valid),
    .mac_rpt_ready   (mac_rpt_ready),
    .mac_rpt_last    (mac_rpt_last),
    .mac_rpt_data    (mac_rpt_data),
    .mac_tsf_gray    (mac_tsf_gray),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_data       (desc_data),
    .rpt_space       (rpt_space),
    .rpt_wvalid      (rpt_wvalid),
    .rpt_wdata       (rpt_wdata),
    .tsf_gray_q      (tsf_gray_q)
  );

  ftm_regs u_regs (
    .ctl_clk       (ctl_clk),
    .core_clk      (core_clk),
    .ctl_rst_n     (ctl_rst_n_ctl),
    .core_rst_n    (core_rst_n_core),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .irq           (irq),
    .thr_scale     (thr_scale),
    .rx_delay_ps   (rx_delay_ps),
    .tx_offset_ps  (tx_offset_ps),
    .cal_offset_ps (cal_offset_ps),
    .kp_shift      (kp_shift),
    .ki_shift      (ki_shift),
    .loop_enable   (loop_enable),
    .age_limit     (age_limit),
    .wt_req        (wt_req),
    .wt_write      (wt_write),
    .wt_addr       (wt_addr),
    .wt_wdata      (wt_wdata),
    .wt_ack        (wt_ack),
    .wt_rdata      (wt_rdata),
    .ss_req        (ss_req),
    .ss_write      (ss_write),
    .ss_addr       (ss_addr),
    .ss_wdata      (ss_wdata),
    .ss_wstrb      (ss_wstrb),
    .ss_ack        (ss_ack),
    .ss_rdata      (ss_rdata),
    .ps_now        (ps_now),
    .loop_err      (loop_err),
    .tsf_now       (tsf_now),
    .ovf_event     (ovf_event),
    .framing_event (framing_event),
    .void_event    (void_event),
    .ev_aged       (ev_aged),
    .desc_aged     (desc_aged),
    .rpt_dropped   (rpt_dropped),
    .hdr_overrun   (hdr_overrun),
    .hdr_late      (hdr_late),
    .frame_valid   (frame_valid),
    .frame_cycles  (frame_cycles)
  );

  ftm_fab_pipe u_fab_pipe (
    .fab_clk     (fab_clk),
    .rst_n       (fab_rst_n_fab),
    .fab_req_in  (fab_req_in),
    .fab_req_out (fab_req_out),
    .fab_rsp_in  (fab_rsp_in),
    .fab_rsp_out (fab_rsp_out)
  );

  // Scan outputs stay low until the chains are stitched in the layout.
  assign scan_out = '0;

endmodule
