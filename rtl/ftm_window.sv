// Window between the ingress FIFO and the IFFT. Headers go to the time base
// through a one-word register, one a cycle. Each tone word of a received frame gives
// two slots, even bin first, and every tone is scaled by its weight from the weight RAM,
// which is read once per word; after the last tone a block of 512 zero slots drains the
// IFFT. Software reaches the weight RAM in the cycles that the frame leaves free.
module ftm_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        word_valid,
  output logic        word_ready,
  input  logic [63:0] word_data,
  input  logic        word_header,
  input  logic        word_last,
  /* verilator lint_off SYMRSVDWORD */
  input  logic        abort,
  /* verilator lint_on SYMRSVDWORD */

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

  localparam logic [7:0] TYPE_RX    = 8'h01;
  localparam logic [1:0] KIND_DATA  = 2'd0;
  localparam logic [1:0] KIND_FLUSH = 2'd1;
  localparam logic [1:0] KIND_ABORT = 2'd2;

  typedef enum logic [1:0] {
    IDLE,
    FRAME,
    FLUSH
  } state_t;

  state_t      state;
  logic        take_header;
  logic        take_tone;
  logic        tone_busy;
  logic        tone_odd;
  logic        tone_last;
  logic [63:0] tone_word;
  logic [9:0]  tone_index;
  logic [9:0]  tone_count;
  logic [8:0]  flush_count;
  logic        abort_frame;
  logic        last_slot;
  logic        header_waited;
  logic        tone_first;
  logic [15:0] frame_timer;

  // ---------------------------------------------------------------------------
  // Word intake
  // ---------------------------------------------------------------------------

  // A received-frame header waits until the previous flush block has gone in.
  assign take_header = rst_n && word_valid && word_header && !abort && (!hdr_valid || hdr_ready) &&
                       (word_data[63:56] != TYPE_RX || state == IDLE);
  assign take_tone   = rst_n && word_valid && !word_header && !abort && state == FRAME &&
                       (!tone_busy || (tone_odd && !tone_last));
  assign word_ready  = take_header || take_tone;

  assign abort_frame = abort && state == FRAME;
  assign last_slot   = tone_busy && tone_odd && tone_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_valid <= 1'b0;
    end else if (take_header) begin
      hdr_valid <= 1'b1;
    end else if (hdr_ready) begin
      hdr_valid <= 1'b0;
    end
  end

  // Late headers
  // A header word that is not taken in its first cycle at the input is late. The flag follows the
  // word at the input, so a header that a drain discards leaves no late pulse behind.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_waited <= 1'b0;
      hdr_late      <= 1'b0;
    end else begin
      header_waited <= word_valid && word_header && !take_header;
      hdr_late      <= take_header && header_waited;
    end
  end

  always_ff @(posedge clk) begin
    if (take_header) begin
      hdr_rx    <= word_data[63:56] == TYPE_RX;
      hdr_type  <= word_data[63:56];
      hdr_seq   <= word_data[55:48];
      hdr_count <= word_data[47:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      tone_busy   <= 1'b0;
      tone_odd    <= 1'b0;
      tone_count  <= '0;
      flush_count <= '0;
      void_event  <= 1'b0;
    end else begin
      void_event <= abort_frame;
      case (state)
        IDLE: begin
          if (take_header && word_data[63:56] == TYPE_RX) begin
            state      <= FRAME;
            tone_count <= '0;
          end
        end
        FRAME: begin
          if (abort_frame) begin
            state <= IDLE;
          end else if (last_slot) begin
            state       <= FLUSH;
            flush_count <= '0;
          end
        end
        FLUSH: begin
          flush_count <= flush_count + 9'd1;
          if (flush_count == 9'd511) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase

      if (abort_frame) begin
        tone_busy <= 1'b0;
      end else if (take_tone) begin
        tone_busy  <= 1'b1;
        tone_odd   <= 1'b0;
        tone_count <= tone_count + 10'd1;
      end else if (tone_busy && tone_odd) begin
        tone_busy <= 1'b0;
      end else if (tone_busy) begin
        tone_odd <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_tone) begin
      tone_word  <= word_data;
      tone_index <= tone_count;
      tone_last  <= word_last;
    end
  end

  // Frame time
  // Cycles from taking tone 0 to taking the last tone, saturating. A frame whose last tone is taken
  // is complete, because the ingress aborts only a frame that still has tones to come.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tone_first  <= 1'b0;
      frame_valid <= 1'b0;
    end else begin
      frame_valid <= take_tone && word_last;
      if (take_header && word_data[63:56] == TYPE_RX) begin
        tone_first <= 1'b1;
      end else if (take_tone) begin
        tone_first <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_tone && tone_first) begin
      frame_timer <= 16'd1;
    end else if (state == FRAME && frame_timer != 16'hFFFF) begin
      frame_timer <= frame_timer + 16'd1;
    end
    if (take_tone && word_last) begin
      frame_cycles <= frame_timer;
    end
  end

  // ---------------------------------------------------------------------------
  // Weight RAM
  // ---------------------------------------------------------------------------

  // Frame reads take the RAM on the cycle a tone word is taken, at most every
  // other cycle, and a software request goes into the next free cycle.
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [31:0] ram_rdata;
  logic        ram_software;
  logic        frame_read_done;
  logic        software_done;
  logic        wt_pending;
  logic        wt_pending_write;
  logic [7:0]  wt_pending_addr;
  logic [31:0] wt_pending_wdata;
  logic [15:0] weight_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wt_pending      <= 1'b0;
      ram_ce          <= 1'b0;
      ram_software    <= 1'b0;
      frame_read_done <= 1'b0;
      software_done   <= 1'b0;
      wt_ack          <= 1'b0;
    end else begin
      if (wt_req && !wt_pending) begin
        wt_pending <= 1'b1;
      end else if (!take_tone) begin
        wt_pending <= 1'b0;
      end
      ram_ce          <= take_tone || wt_pending;
      ram_software    <= !take_tone && wt_pending;
      frame_read_done <= ram_ce && !ram_software;
      software_done   <= ram_ce && ram_software;
      wt_ack          <= software_done;
    end
  end

  always_ff @(posedge clk) begin
    if (wt_req && !wt_pending) begin
      wt_pending_write <= wt_write;
      wt_pending_addr  <= wt_addr;
      wt_pending_wdata <= wt_wdata;
    end
    ram_we   <= !take_tone && wt_pending && wt_pending_write;
    ram_addr <= take_tone ? tone_count[7:0] : wt_pending_addr;
    if (software_done) begin
      wt_rdata <= ram_rdata;
    end
    if (frame_read_done) begin
      weight_odd <= ram_rdata[31:16];
    end
  end

  // The macro draws its clock power on every edge, enabled or not, so it is clocked only for its
  // accesses. Like every gate, this one is open in reset and in shift.
  logic ram_clk;

  ftm_clock_gate u_weights_gate (
    .clk     (clk),
    .en      (ram_ce | ~rst_n),
    .test_en (scan_en),
    .gclk    (ram_clk)
  );

  ftm_sram_256x32 u_weights (
    .clk   (ram_clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (wt_pending_wdata),
    .rdata (ram_rdata)
  );

  // ---------------------------------------------------------------------------
  // Slot pipeline
  // ---------------------------------------------------------------------------

  logic               select_valid;
  logic               select_start;
  logic [3:0]         select_tag;
  logic               select_data;
  logic               select_odd;
  logic signed [15:0] select_i;
  logic signed [15:0] select_q;

  // slot selection, one slot a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= abort_frame || tone_busy || state == FLUSH;
    end
    select_data <= !abort_frame && tone_busy;
    select_odd  <= tone_odd;
    if (abort_frame) begin
      select_start <= 1'b1;
      select_tag   <= {KIND_ABORT, 2'd0};
    end else if (tone_busy) begin
      select_start <= tone_index[7:0] == 8'd0 && !tone_odd;
      select_tag   <= {KIND_DATA, tone_index[9:8]};
    end else begin
      select_start <= flush_count == 9'd0;
      select_tag   <= {KIND_FLUSH, 2'd0};
    end
    if (!abort_frame && tone_busy && tone_odd) begin
      select_i <= tone_word[47:32];
      select_q <= tone_word[63:48];
    end else if (!abort_frame && tone_busy) begin
      select_i <= tone_word[15:0];
      select_q <= tone_word[31:16];
    end else begin
      select_i <= '0;
      select_q <= '0;
    end
  end

  // Operands. The even weight is taken straight from the RAM output, which is
  // valid in exactly this cycle; the odd weight was held from it.
  logic               operand_valid;
  logic               operand_start;
  logic [3:0]         operand_tag;
  logic signed [15:0] operand_i;
  logic signed [15:0] operand_q;
  logic [15:0]        operand_weight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= select_valid;
    end
    operand_start <= select_start;
    operand_tag   <= select_tag;
    operand_i     <= select_i;
    operand_q     <= select_q;
    if (!select_data) begin
      operand_weight <= '0;
    end else if (select_odd) begin
      operand_weight <= weight_odd;
    end else begin
      operand_weight <= ram_rdata[15:0];
    end
  end

  // Booth multipliers, carry-save and carry-propagate stages. The tone is the
  // Booth-coded operand, which gives eight rows instead of nine.
  logic               booth_valid;
  logic               booth_start;
  logic [3:0]         booth_tag;
  logic               product_valid;
  logic               product_start;
  logic [3:0]         product_tag;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [32:0] product_i;
  logic signed [32:0] product_q;
  /* verilator lint_on UNUSEDSIGNAL */

  ftm_booth_mult #(.WIDTH_A(17), .WIDTH_B(16)) u_mult_i (
    .clk     (clk),
    .a       ({1'b0, operand_weight}),
    .b       (operand_i),
    .product (product_i)
  );

  ftm_booth_mult #(.WIDTH_A(17), .WIDTH_B(16)) u_mult_q (
    .clk     (clk),
    .a       ({1'b0, operand_weight}),
    .b       (operand_q),
    .product (product_q)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      booth_valid   <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      booth_valid   <= operand_valid;
      product_valid <= booth_valid;
    end
    booth_start   <= operand_start;
    booth_tag     <= operand_tag;
    product_start <= booth_start;
    product_tag   <= booth_tag;
  end

  // Rounding and saturation to 18 bits. The product fits in 32 bits, and
  // (p + 4096) >>> 13 is taken as (p[31:12] + 1) >>> 1.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [19:0] half_i;
  logic signed [19:0] half_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [18:0] round_i;
  logic signed [18:0] round_q;

  assign half_i  = product_i[31:12] + 20'sd1;
  assign half_q  = product_q[31:12] + 20'sd1;
  assign round_i = half_i[19:1];
  assign round_q = half_q[19:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= product_valid;
    end
    slot_start <= product_start;
    slot_tag   <= product_tag;
    if (round_i[18] != round_i[17]) begin
      slot_re <= round_i[18] ? 18'h20000 : 18'h1FFFF;
    end else begin
      slot_re <= round_i[17:0];
    end
    if (round_q[18] != round_q[17]) begin
      slot_im <= round_q[18] ? 18'h20000 : 18'h1FFFF;
    end else begin
      slot_im <= round_q[17:0];
    end
  end

endmodule
