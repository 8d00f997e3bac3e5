// Weight RAM enable of ftm_window: which writes the enable holds off, and which reads are used
module window_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        word_valid,
  output logic        word_ready,
  input  logic [63:0] word_data,
  input  logic        word_header,
  input  logic        word_last,
  input  logic        abort,
  output logic        hdr_valid,
  input  logic        hdr_ready,
  output logic        hdr_rx,
  output logic [7:0]  hdr_type,
  output logic [7:0]  hdr_seq,
  output logic [47:0] hdr_count,
  output logic        hdr_late,
  output logic        slot_valid,
  output logic        slot_start,
  output logic [3:0]  slot_tag,
  output logic [17:0] slot_re,
  output logic [17:0] slot_im,
  input  logic        wt_req,
  input  logic        wt_write,
  input  logic [7:0]  wt_addr,
  input  logic [31:0] wt_wdata,
  output logic        wt_ack,
  output logic [31:0] wt_rdata,
  output logic        void_event,
  output logic        frame_valid,
  output logic [15:0] frame_cycles
);

  ftm_window u_window (.*);

  // reset in the first two cycles, from any state
  logic [1:0] cycle = 2'd0;
  logic       ce_before;
  logic       rst_n_before;

  always_ff @(posedge clk) begin
    if (cycle != 2'd3) begin
      cycle <= cycle + 2'd1;
    end
    ce_before    <= u_window.ram_ce;
    rst_n_before <= rst_n;
  end

  always_comb begin
    if (cycle < 2'd2) begin
      assume (!rst_n);
    end
  end

  always_comb begin
    if (cycle >= 2'd2) begin
      // a write held off by the enable is the pending software write, in the cycle after a reset cycle
      if (u_window.ram_we && !u_window.ram_ce) begin
        assert (!rst_n_before);
        assert (u_window.ram_addr == u_window.wt_pending_addr);
      end

      // the three users of the RAM output take it only in the cycle after an enabled one
      if (u_window.software_done || u_window.frame_read_done || (u_window.select_data && !u_window.select_odd)) begin
        assert (ce_before);
      end
    end
  end

endmodule
