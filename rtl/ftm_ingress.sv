// Ingress FIFO from the PHY stream to the core. The write side follows the frame
// structure from phy_sof, starts writing only at a header word, and when a
// frame is cut (overflow or framing error) asks the read side through a toggle
// handshake to discard it and drain. The read side prefetches into a two-word queue
// and counts header and tones, so every word leaves marked as header or last tone.
module ftm_ingress (
  input  logic        phy_clk,
  input  logic        core_clk,
  input  logic        wr_rst_n,
  input  logic        rd_rst_n,
  input  logic        scan_en,

  input  logic        phy_valid,
  input  logic        phy_sof,
  input  logic [63:0] phy_data,

  output logic        word_valid,
  input  logic        word_ready,
  output logic [63:0] word_data,
  output logic        word_header,
  output logic        word_last,
  /* verilator lint_off SYMRSVDWORD */
  output logic        abort,
  /* verilator lint_on SYMRSVDWORD */
  output logic        ovf_event,
  output logic        framing_event
);

  localparam logic [7:0] TYPE_RX   = 8'h01;
  localparam logic [9:0] LAST_TONE = 10'd1023;

  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // ---------------------------------------------------------------------------
  // Write side, phy_clk
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    WR_SEEK,
    WR_HEADER,
    WR_TONES,
    WR_DRAIN,
    WR_WAIT
  } wr_state_t;

  wr_state_t   wr_state;
  wr_state_t   wr_state_next;
  logic        in_valid;
  logic        in_sof;
  logic [63:0] in_data;
  logic [9:0]  wr_tone_count;
  logic [7:0]  wr_ptr;
  logic [7:0]  wr_gray;
  logic [7:0]  rd_gray;
  logic [7:0]  rd_gray_sync;
  logic        fifo_full;
  logic        write_word;
  logic        overflow;
  logic        framing_error;
  logic        wen;
  logic [6:0]  waddr;
  logic [63:0] wdata;
  logic        drain_req;
  logic        drain_ack;
  logic        drain_ack_sync;
  logic        ovf_toggle;
  logic        framing_toggle;

  // port registers
  always_ff @(posedge phy_clk) begin
    if (!wr_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= phy_valid;
    end
    in_sof  <= phy_sof;
    in_data <= phy_data;
  end

  ftm_sync #(.WIDTH(8), .STAGES(2)) u_rd_gray_sync (
    .clk (phy_clk),
    .d   (rd_gray),
    .q   (rd_gray_sync)
  );

  ftm_sync #(.WIDTH(1), .STAGES(2)) u_drain_ack_sync (
    .clk (phy_clk),
    .d   (drain_ack),
    .q   (drain_ack_sync)
  );

  assign fifo_full = (wr_ptr ^ (wr_ptr >> 1)) == {~rd_gray_sync[7:6], rd_gray_sync[5:0]};

  // frame tracker
  always_comb begin
    wr_state_next = wr_state;
    write_word    = 1'b0;
    overflow      = 1'b0;
    framing_error = 1'b0;
    case (wr_state)
      WR_SEEK,
      WR_HEADER: begin
        if (in_valid && in_sof && fifo_full) begin
          overflow      = 1'b1;
          wr_state_next = WR_DRAIN;
        end else if (in_valid && in_sof) begin
          write_word    = 1'b1;
          wr_state_next = (in_data[63:56] == TYPE_RX) ? WR_TONES : WR_HEADER;
        end else if (in_valid && wr_state == WR_HEADER) begin
          framing_error = 1'b1;
          wr_state_next = WR_SEEK;
        end
      end
      WR_TONES: begin
        if (in_valid && in_sof) begin
          framing_error = 1'b1;
          wr_state_next = WR_DRAIN;
        end else if (in_valid && fifo_full) begin
          overflow      = 1'b1;
          wr_state_next = WR_DRAIN;
        end else if (in_valid) begin
          write_word = 1'b1;
          if (wr_tone_count == LAST_TONE) begin
            wr_state_next = WR_HEADER;
          end
        end
      end
      WR_DRAIN: begin
        wr_state_next = WR_WAIT;
      end
      WR_WAIT: begin
        if (drain_ack_sync == drain_req) begin
          wr_state_next = WR_SEEK;
        end
      end
      default: begin
        wr_state_next = WR_SEEK;
      end
    endcase
  end

  // The drain request toggles one cycle after the state leaves the frame, so the
  // last write pointer is published a whole phy_clk cycle before the request.
  always_ff @(posedge phy_clk) begin
    if (!wr_rst_n) begin
      wr_state       <= WR_SEEK;
      wr_tone_count  <= '0;
      wr_ptr         <= '0;
      wr_gray        <= '0;
      wen            <= 1'b0;
      drain_req      <= 1'b0;
      ovf_toggle     <= 1'b0;
      framing_toggle <= 1'b0;
    end else begin
      wr_state <= wr_state_next;
      if (write_word && in_sof) begin
        wr_tone_count <= '0;
      end else if (write_word) begin
        wr_tone_count <= wr_tone_count + 10'd1;
      end
      if (write_word) begin
        wr_ptr <= wr_ptr + 8'd1;
      end
      wr_gray <= wr_ptr ^ (wr_ptr >> 1);
      wen     <= write_word;
      if (wr_state == WR_DRAIN) begin
        drain_req <= ~drain_req;
      end
      if (overflow) begin
        ovf_toggle <= ~ovf_toggle;
      end
      if (framing_error) begin
        framing_toggle <= ~framing_toggle;
      end
    end
  end

  // register file inputs
  always_ff @(posedge phy_clk) begin
    waddr <= wr_ptr[6:0];
    wdata <= in_data;
  end

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  logic        ren;
  logic [6:0]  raddr;
  logic [63:0] rdata;

  // The read port is clocked only for its reads, since the macro draws its clock power on every edge.
  // The write port stays on phy_clk's root net: its two-level tree has no earlier branch that would
  // keep the port's clock lead behind a gate.
  logic read_clk;

  ftm_clock_gate u_read_gate (
    .clk     (core_clk),
    .en      (ren | ~rd_rst_n),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  ftm_sram_128x64 u_fifo (
    .wclk  (phy_clk),
    .wen   (wen),
    .waddr (waddr),
    .wdata (wdata),
    .rclk  (read_clk),
    .ren   (ren),
    .raddr (raddr),
    .rdata (rdata)
  );

  // ---------------------------------------------------------------------------
  // Read side, core_clk
  // ---------------------------------------------------------------------------

  logic [7:0]  wr_gray_sync;
  logic        drain_req_sync;
  logic [1:0]  event_sync;
  logic [1:0]  event_seen;
  logic [7:0]  rd_ptr;
  logic        fifo_empty;
  logic        drain_pending;
  logic        draining;
  logic        drain_settled;
  logic        drain_clear;
  logic        fetch_valid;
  logic [1:0]  queue_count;
  logic [63:0] queue_data [2];
  logic        push;
  logic        pop;
  logic        issue;
  logic [1:0]  in_flight;
  logic        in_tones;
  logic [9:0]  rd_tone_count;

  ftm_sync #(.WIDTH(8), .STAGES(3)) u_wr_gray_sync (
    .clk (core_clk),
    .d   (wr_gray),
    .q   (wr_gray_sync)
  );

  ftm_sync #(.WIDTH(1), .STAGES(3)) u_drain_req_sync (
    .clk (core_clk),
    .d   (drain_req),
    .q   (drain_req_sync)
  );

  ftm_sync #(.WIDTH(2), .STAGES(3)) u_event_sync (
    .clk (core_clk),
    .d   ({ovf_toggle, framing_toggle}),
    .q   (event_sync)
  );

  assign fifo_empty    = (rd_ptr ^ (rd_ptr >> 1)) == wr_gray_sync;
  assign drain_pending = drain_req_sync ^ drain_ack;

  // prefetch into the queue, at most two words issued and not yet taken
  assign push      = fetch_valid && !drain_pending;
  assign pop       = word_valid && word_ready;
  assign in_flight = {1'b0, ren} + {1'b0, fetch_valid} + queue_count - {1'b0, pop};
  assign issue     = rd_rst_n && !drain_pending && !fifo_empty && in_flight < 2'd2;

  assign word_valid  = rd_rst_n && queue_count != 2'd0 && !drain_pending;
  assign word_data   = queue_data[0];
  assign word_header = !in_tones;
  assign word_last   = in_tones && rd_tone_count == LAST_TONE;

  // A drain is acknowledged only after the read pointer sent back to the write
  // side has held the drained value for two core cycles, longer than the
  // crossing bound, so the write side never resumes on a stale read pointer.
  assign drain_clear = drain_pending && draining && !ren && !fetch_valid &&
                       fifo_empty && rd_gray == wr_gray_sync;

  always_ff @(posedge core_clk) begin
    if (!rd_rst_n) begin
      rd_ptr        <= '0;
      rd_gray       <= '0;
      ren           <= 1'b0;
      fetch_valid   <= 1'b0;
      queue_count   <= '0;
      draining      <= 1'b0;
      drain_settled <= 1'b0;
      drain_ack     <= 1'b0;
      in_tones      <= 1'b0;
      rd_tone_count <= '0;
    end else begin
      ren         <= issue;
      fetch_valid <= ren;
      rd_gray     <= rd_ptr ^ (rd_ptr >> 1);
      draining    <= drain_pending;

      if (drain_pending) begin
        rd_ptr <= gray_to_binary(wr_gray_sync);
      end else if (issue) begin
        rd_ptr <= rd_ptr + 8'd1;
      end

      if (drain_pending) begin
        queue_count <= '0;
      end else begin
        queue_count <= queue_count + {1'b0, push} - {1'b0, pop};
      end

      drain_settled <= drain_clear;
      if (drain_clear && drain_settled) begin
        drain_ack <= ~drain_ack;
      end

      // frame position of the word at the head
      if (drain_pending) begin
        in_tones <= 1'b0;
      end else if (pop && !in_tones) begin
        in_tones      <= word_data[63:56] == TYPE_RX;
        rd_tone_count <= '0;
      end else if (pop) begin
        in_tones      <= rd_tone_count != LAST_TONE;
        rd_tone_count <= rd_tone_count + 10'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    raddr <= rd_ptr[6:0];
  end

  // queue shifts towards entry 0 on a pop
  always_ff @(posedge core_clk) begin
    if (pop) begin
      queue_data[0] <= (push && queue_count == 2'd1) ? rdata : queue_data[1];
    end else if (push && queue_count == 2'd0) begin
      queue_data[0] <= rdata;
    end
    if (push && queue_count - {1'b0, pop} == 2'd1) begin
      queue_data[1] <= rdata;
    end
  end

  // abort and error pulses
  always_ff @(posedge core_clk) begin
    event_seen <= event_sync;
    abort      <= !rd_rst_n || (drain_pending && !draining && in_tones);
    if (!rd_rst_n) begin
      ovf_event     <= 1'b0;
      framing_event <= 1'b0;
    end else begin
      ovf_event     <= event_sync[1] ^ event_seen[1];
      framing_event <= event_sync[0] ^ event_seen[0];
    end
  end

endmodule
