// Control registers: AXI4-Lite slave on ctl_clk, interrupt, status counters and the bridge to
// the weight RAM and the session records. ctl_clk and core_clk are edge-aligned and timed as
// one domain, so core registers are read here directly and the bridge is a request toggle with
// fields held in ctl registers until a core-side acknowledge toggle matches it. While the core
// domain is in reset the core side tracks the request toggle and flags an error, so a pending
// access ends with SLVERR and no stale request survives.
module ftm_regs (
  input  logic         ctl_clk,
  input  logic         core_clk,
  input  logic         ctl_rst_n,
  input  logic         core_rst_n,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  // Registers are word-wide, so address bits 1:0 are not decoded.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         irq,

  output logic [15:0]  thr_scale,
  output logic [31:0]  rx_delay_ps,
  output logic [31:0]  tx_offset_ps,
  output logic [127:0] cal_offset_ps,
  output logic [4:0]   kp_shift,
  output logic [4:0]   ki_shift,
  output logic         loop_enable,
  output logic [15:0]  age_limit,

  output logic         wt_req,
  output logic         wt_write,
  output logic [7:0]   wt_addr,
  output logic [31:0]  wt_wdata,
  input  logic         wt_ack,
  input  logic [31:0]  wt_rdata,

  output logic         ss_req,
  output logic         ss_write,
  output logic [10:0]  ss_addr,
  output logic [31:0]  ss_wdata,
  output logic [3:0]   ss_wstrb,
  input  logic         ss_ack,
  input  logic [31:0]  ss_rdata,

  input  logic [63:0]  ps_now,
  input  logic [31:0]  loop_err,
  input  logic [63:0]  tsf_now,
  input  logic         ovf_event,
  input  logic         framing_event,
  input  logic         void_event,
  input  logic         ev_aged,
  input  logic         desc_aged,
  input  logic         rpt_dropped,
  input  logic         hdr_overrun,
  input  logic         hdr_late,
  input  logic         frame_valid,
  input  logic [15:0]  frame_cycles
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int EVENTS = 8;
  localparam int COUNTERS = 7;

  // AXI channel state
  logic        aw_held;
  logic [11:2] aw_addr;
  logic        w_held;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        ar_held;
  logic [11:2] ar_addr;

  // registers
  logic [EVENTS-1:0] irq_status;
  logic [EVENTS-1:0] irq_enable;
  logic [7:0]        session_select;
  logic [31:0]       time_high;
  logic [31:0]       tsf_high;

  // bridge, ctl side
  logic        bridge_toggle;
  logic        bridge_weights;
  logic        bridge_write;
  logic [10:0] bridge_addr;
  logic [31:0] bridge_wdata;
  logic [3:0]  bridge_wstrb;
  logic        bridge_wait;
  logic        bridge_for_read;
  logic        bridge_merge;
  logic        bridge_last_read;

  // bridge, core side
  logic        bridge_seen;
  logic        bridge_busy;
  logic        bridge_ack_toggle;
  logic        bridge_error;
  logic [31:0] bridge_rdata;

  // events and counters, core side
  logic                      side_rst_n;
  logic [EVENTS-1:0]         event_q;
  logic [EVENTS-1:0]         event_held;
  logic [COUNTERS-1:0]       counted;
  logic [COUNTERS-1:0]       clear_toggle;
  logic [COUNTERS-1:0]       clear_seen;
  logic [15:0]               count [COUNTERS];
  logic                      frame_clear_toggle;
  logic                      frame_clear_seen;
  logic [15:0]               frame_longest;

  // access decode
  logic        core_down;
  logic        bridge_done;
  logic        bridge_free;
  logic        rd_pending;
  logic        rd_bridge;
  logic        rd_core;
  logic        rd_error;
  logic        rd_issue;
  logic        wr_pending;
  logic        wr_bridge;
  logic        wr_core;
  logic        wr_error;
  logic        wr_issue;
  logic        wr_local;
  logic [31:0] rd_local_data;
  logic [31:0] bridge_merged;
  logic [31:0] write_old;
  logic [31:0] write_merged;
  logic [EVENTS-1:0] irq_clear;

  function automatic logic in_weights(input logic [11:10] page);
    return page == 2'b01;
  endfunction

  function automatic logic in_session(input logic [11:5] block);
    return block == 7'h05;
  endfunction

  // counters, FRAME_CYCLES and the TIME, LOOP_ERROR and TSF group
  function automatic logic in_core_registers(input logic [11:2] addr);
    if (addr[11:5] == 7'h02) begin
      return 1'b1;
    end
    if (addr[11:5] == 7'h03) begin
      return (addr[4:2] <= 3'd2) || (addr[4:2] == 3'd4) || (addr[4:2] == 3'd5);
    end
    return 1'b0;
  endfunction

  function automatic logic [31:0] merge_bytes(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strb);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++) begin
      merged[8*b +: 8] = strb[b] ? data[8*b +: 8] : old[8*b +: 8];
    end
    return merged;
  endfunction

  assign core_down = !core_rst_n;

  // AXI ready, never while ctl is in reset
  assign axi_awready = !aw_held && ctl_rst_n;
  assign axi_wready = !w_held && ctl_rst_n;
  assign axi_arready = !ar_held && ctl_rst_n;

  // access decode
  assign bridge_done = bridge_wait && (bridge_ack_toggle == bridge_toggle);
  assign bridge_free = !bridge_wait && !bridge_busy;

  assign rd_pending = ar_held && !axi_rvalid && !(bridge_wait && bridge_for_read);
  assign rd_bridge = in_weights(ar_addr[11:10]) || in_session(ar_addr[11:5]);
  assign rd_core = rd_bridge || in_core_registers(ar_addr);
  assign rd_error = rd_pending && rd_core && core_down;

  assign wr_pending = aw_held && w_held && !axi_bvalid && !(bridge_wait && !bridge_for_read);
  assign wr_bridge = in_weights(aw_addr[11:10]) || in_session(aw_addr[11:5]);
  assign wr_core = wr_bridge || in_core_registers(aw_addr);
  assign wr_error = wr_pending && wr_core && core_down;
  assign wr_local = wr_pending && !wr_bridge && !wr_error;

  // bridge turns alternate when both channels wait
  always_comb begin
    rd_issue = rd_pending && rd_bridge && !core_down && bridge_free;
    wr_issue = wr_pending && wr_bridge && !core_down && bridge_free;
    if (rd_issue && wr_issue) begin
      rd_issue = !bridge_last_read;
      wr_issue = bridge_last_read;
    end
  end

  assign bridge_merged = merge_bytes(bridge_rdata, w_data, w_strb);
  assign irq_clear = w_data[EVENTS-1:0] & {EVENTS{w_strb[0]}};

  // old value of a wide register, for byte strobes
  always_comb begin
    case (aw_addr[11:2])
      10'h005: write_old = {16'd0, thr_scale};
      10'h006: write_old = rx_delay_ps;
      10'h007: write_old = tx_offset_ps;
      10'h008: write_old = cal_offset_ps[31:0];
      10'h009: write_old = cal_offset_ps[63:32];
      10'h00A: write_old = cal_offset_ps[95:64];
      10'h00B: write_old = cal_offset_ps[127:96];
      default: write_old = {16'd0, age_limit};
    endcase
  end

  assign write_merged = merge_bytes(write_old, w_data, w_strb);

  // local read data
  always_comb begin
    rd_local_data = '0;
    case (ar_addr[11:2])
      10'h000: rd_local_data = 32'h4654_4D01;
      10'h001: rd_local_data[0] = loop_enable;
      10'h002: rd_local_data[0] = core_down;
      10'h003: rd_local_data[EVENTS-1:0] = irq_status;
      10'h004: rd_local_data[EVENTS-1:0] = irq_enable;
      10'h005: rd_local_data[15:0] = thr_scale;
      10'h006: rd_local_data = rx_delay_ps;
      10'h007: rd_local_data = tx_offset_ps;
      10'h008: rd_local_data = cal_offset_ps[31:0];
      10'h009: rd_local_data = cal_offset_ps[63:32];
      10'h00A: rd_local_data = cal_offset_ps[95:64];
      10'h00B: rd_local_data = cal_offset_ps[127:96];
      10'h00C: rd_local_data = {19'd0, ki_shift, 3'd0, kp_shift};
      10'h00D: rd_local_data[15:0] = age_limit;
      10'h010: rd_local_data[15:0] = count[0];
      10'h011: rd_local_data[15:0] = count[1];
      10'h012: rd_local_data[15:0] = count[2];
      10'h013: rd_local_data[15:0] = count[3];
      10'h014: rd_local_data[15:0] = count[4];
      10'h015: rd_local_data[15:0] = count[5];
      10'h016: rd_local_data[15:0] = count[6];
      10'h017: rd_local_data[15:0] = frame_longest;
      10'h018: rd_local_data = ps_now[31:0];
      10'h019: rd_local_data = time_high;
      10'h01A: rd_local_data = loop_err;
      10'h01C: rd_local_data = tsf_now[31:0];
      10'h01D: rd_local_data = tsf_high;
      10'h020: rd_local_data[7:0] = session_select;
      default: rd_local_data = '0;
    endcase
  end

  // AXI channels
  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= OKAY;
      axi_rvalid <= 1'b0;
      axi_rresp <= OKAY;
    end else begin
      if (axi_awvalid && axi_awready) begin
        aw_held <= 1'b1;
      end
      if (axi_wvalid && axi_wready) begin
        w_held <= 1'b1;
      end
      if (axi_arvalid && axi_arready) begin
        ar_held <= 1'b1;
      end

      // write response
      if (axi_bvalid && axi_bready) begin
        axi_bvalid <= 1'b0;
        aw_held <= 1'b0;
        w_held <= 1'b0;
      end else if (wr_error) begin
        axi_bvalid <= 1'b1;
        axi_bresp <= SLVERR;
      end else if (wr_local) begin
        axi_bvalid <= 1'b1;
        axi_bresp <= OKAY;
      end else if (bridge_done && !bridge_for_read && (bridge_error || !bridge_merge)) begin
        axi_bvalid <= 1'b1;
        axi_bresp <= bridge_error ? SLVERR : OKAY;
      end

      // read response
      if (axi_rvalid && axi_rready) begin
        axi_rvalid <= 1'b0;
        ar_held <= 1'b0;
      end else if (rd_error) begin
        axi_rvalid <= 1'b1;
        axi_rresp <= SLVERR;
      end else if (rd_pending && !rd_bridge) begin
        axi_rvalid <= 1'b1;
        axi_rresp <= OKAY;
      end else if (bridge_done && bridge_for_read) begin
        axi_rvalid <= 1'b1;
        axi_rresp <= bridge_error ? SLVERR : OKAY;
      end
    end
  end

  // AXI address and data
  always_ff @(posedge ctl_clk) begin
    if (axi_awvalid && axi_awready) begin
      aw_addr <= axi_awaddr[11:2];
    end
    if (axi_wvalid && axi_wready) begin
      w_data <= axi_wdata;
      w_strb <= axi_wstrb;
    end
    if (axi_arvalid && axi_arready) begin
      ar_addr <= axi_araddr[11:2];
    end
    if (rd_pending && !rd_bridge) begin
      axi_rdata <= rd_local_data;
    end else if (bridge_done && bridge_for_read) begin
      axi_rdata <= bridge_rdata;
    end
  end

  // bridge requests, ctl side
  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      bridge_toggle <= 1'b0;
      bridge_wait <= 1'b0;
      bridge_for_read <= 1'b0;
      bridge_merge <= 1'b0;
      bridge_last_read <= 1'b0;
    end else begin
      if (rd_issue) begin
        bridge_toggle <= !bridge_toggle;
        bridge_wait <= 1'b1;
        bridge_for_read <= 1'b1;
        bridge_merge <= 1'b0;
        bridge_last_read <= 1'b1;
      end else if (wr_issue) begin
        bridge_toggle <= !bridge_toggle;
        bridge_wait <= 1'b1;
        bridge_for_read <= 1'b0;
        bridge_merge <= in_weights(aw_addr[11:10]) && (w_strb != 4'b1111);
        bridge_last_read <= 1'b0;
      end else if (bridge_done && bridge_merge && !bridge_error) begin
        // partial weight write, second half of its read-modify-write
        bridge_toggle <= !bridge_toggle;
        bridge_merge <= 1'b0;
      end else if (bridge_done) begin
        bridge_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (rd_issue) begin
      bridge_weights <= in_weights(ar_addr[11:10]);
      bridge_write <= 1'b0;
      bridge_addr <= in_weights(ar_addr[11:10]) ? {3'd0, ar_addr[9:2]} : {session_select, ar_addr[4:2]};
    end else if (wr_issue) begin
      bridge_weights <= in_weights(aw_addr[11:10]);
      bridge_write <= !(in_weights(aw_addr[11:10]) && (w_strb != 4'b1111));
      bridge_addr <= in_weights(aw_addr[11:10]) ? {3'd0, aw_addr[9:2]} : {session_select, aw_addr[4:2]};
      bridge_wdata <= w_data;
      bridge_wstrb <= w_strb;
    end else if (bridge_done && bridge_merge) begin
      bridge_write <= 1'b1;
      bridge_wdata <= bridge_merged;
    end
  end

  assign wt_write = bridge_write;
  assign wt_addr = bridge_addr[7:0];
  assign wt_wdata = bridge_wdata;
  assign ss_write = bridge_write;
  assign ss_addr = bridge_addr;
  assign ss_wdata = bridge_wdata;
  assign ss_wstrb = bridge_wstrb;

  // bridge, core side
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bridge_seen <= bridge_toggle;
      bridge_busy <= 1'b0;
      bridge_ack_toggle <= bridge_toggle;
      bridge_error <= 1'b1;
      wt_req <= 1'b0;
      ss_req <= 1'b0;
    end else begin
      wt_req <= 1'b0;
      ss_req <= 1'b0;
      if (!ctl_rst_n) begin
        // An access taken before the ctl reset may still complete and is then ignored.
        bridge_seen <= bridge_toggle;
        bridge_ack_toggle <= bridge_toggle;
      end else if ((bridge_toggle != bridge_seen) && !bridge_busy) begin
        bridge_seen <= bridge_toggle;
        bridge_busy <= 1'b1;
        wt_req <= bridge_weights;
        ss_req <= !bridge_weights;
      end
      if (bridge_busy && (wt_ack || ss_ack)) begin
        bridge_busy <= 1'b0;
        bridge_error <= 1'b0;
        if (ctl_rst_n) begin
          bridge_ack_toggle <= bridge_seen;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (wt_ack) begin
      bridge_rdata <= wt_rdata;
    end else if (ss_ack) begin
      bridge_rdata <= ss_rdata;
    end
  end

  // status events, core side, held two core cycles so that ctl_clk sees each one
  assign side_rst_n = core_rst_n && ctl_rst_n;
  assign counted = {event_q[7], event_q[5], event_q[3], event_q[4], event_q[2], event_q[1], event_q[0]};

  always_ff @(posedge core_clk) begin
    if (!side_rst_n) begin
      event_q <= '0;
      event_held <= '0;
      for (int i = 0; i < COUNTERS; i++) begin
        count[i] <= '0;
      end
    end else begin
      event_q <= {hdr_late, hdr_overrun, void_event, ev_aged, desc_aged, rpt_dropped, framing_event, ovf_event};
      event_held <= event_q;
      for (int i = 0; i < COUNTERS; i++) begin
        if (clear_toggle[i] != clear_seen[i]) begin
          count[i] <= {15'd0, counted[i]};
        end else if (counted[i] && (count[i] != 16'hFFFF)) begin
          count[i] <= count[i] + 16'd1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    clear_seen <= clear_toggle;
    frame_clear_seen <= frame_clear_toggle;
  end

  // longest frame, a frame wins over a clear in the same cycle
  always_ff @(posedge core_clk) begin
    if (!side_rst_n) begin
      frame_longest <= '0;
    end else if (frame_valid && (frame_clear_toggle != frame_clear_seen || frame_cycles > frame_longest)) begin
      frame_longest <= frame_cycles;
    end else if (frame_clear_toggle != frame_clear_seen) begin
      frame_longest <= '0;
    end
  end

  // registers, ctl side
  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      loop_enable <= 1'b0;
      irq_status <= '0;
      irq_enable <= '0;
      thr_scale <= 16'h0800;
      rx_delay_ps <= '0;
      tx_offset_ps <= '0;
      cal_offset_ps <= '0;
      kp_shift <= 5'd1;
      ki_shift <= 5'd22;
      age_limit <= 16'h0040;
      session_select <= '0;
      clear_toggle <= '0;
      frame_clear_toggle <= 1'b0;
      time_high <= '0;
      tsf_high <= '0;
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);

      // a new event wins over a clear in the same cycle
      if (wr_local && (aw_addr[11:2] == 10'h003)) begin
        irq_status <= (irq_status & ~irq_clear) | event_q | event_held;
      end else begin
        irq_status <= irq_status | event_q | event_held;
      end

      if (rd_pending && !rd_error && (ar_addr[11:2] == 10'h018)) begin
        time_high <= ps_now[63:32];
      end
      if (rd_pending && !rd_error && (ar_addr[11:2] == 10'h01C)) begin
        tsf_high <= tsf_now[63:32];
      end

      if (wr_local) begin
        case (aw_addr[11:2])
          10'h001: begin
            if (w_strb[0]) begin
              loop_enable <= w_data[0];
            end
          end
          10'h004: begin
            if (w_strb[0]) begin
              irq_enable <= w_data[EVENTS-1:0];
            end
          end
          10'h005: thr_scale <= write_merged[15:0];
          10'h006: rx_delay_ps <= write_merged;
          10'h007: tx_offset_ps <= write_merged;
          10'h008: cal_offset_ps[31:0] <= write_merged;
          10'h009: cal_offset_ps[63:32] <= write_merged;
          10'h00A: cal_offset_ps[95:64] <= write_merged;
          10'h00B: cal_offset_ps[127:96] <= write_merged;
          10'h00C: begin
            if (w_strb[0]) begin
              kp_shift <= w_data[4:0];
            end
            if (w_strb[1]) begin
              ki_shift <= w_data[12:8];
            end
          end
          10'h00D: age_limit <= write_merged[15:0];
          10'h010: clear_toggle[0] <= !clear_toggle[0];
          10'h011: clear_toggle[1] <= !clear_toggle[1];
          10'h012: clear_toggle[2] <= !clear_toggle[2];
          10'h013: clear_toggle[3] <= !clear_toggle[3];
          10'h014: clear_toggle[4] <= !clear_toggle[4];
          10'h015: clear_toggle[5] <= !clear_toggle[5];
          10'h016: clear_toggle[6] <= !clear_toggle[6];
          10'h017: frame_clear_toggle <= !frame_clear_toggle;
          10'h020: begin
            if (w_strb[0]) begin
              session_select <= w_data[7:0];
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

endmodule
