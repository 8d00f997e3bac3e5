// First-path detector for the four receive chains of a ranging frame
//
// IFFT outputs arrive in bit-reversed order, so four consecutive outputs are the taps r, r+256,
// r+128 and r+384, and we store their magnitudes as one word at address r while summing the noise
// taps 256..447. Each frame goes to one bank of two RAMs, even chains in one and odd chains in the
// other, so the search of a chain reads its RAM while the next chain is written into the other.
// Block tags are tracked so that every frame, complete or cut, gives exactly one result.
module ftm_firstpath (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_start,
  input  logic [3:0]  in_tag,
  input  logic [17:0] in_re,
  input  logic [17:0] in_im,
  input  logic [15:0] thr_scale,
  output logic        fp_valid,
  output logic        fp_void,
  output logic [3:0]  fp_detect,
  output logic [39:0] fp_tap,
  output logic [35:0] fp_frac
);

  localparam logic [1:0] KIND_CHAIN = 2'd0;
  localparam logic [1:0] KIND_ABORT = 2'd2;

  // frame tracking
  logic        frame_open;
  logic        block_active;
  logic [1:0]  next_chain;
  logic [1:0]  block_chain;
  logic        bank;
  logic [8:0]  count;
  logic [1:0]  kind;
  logic [1:0]  chain;
  logic        continuing;
  logic        accept;
  logic        open_frame;
  logic        void_frame;
  logic [8:0]  position;
  logic [1:0]  sample_chain;
  logic        sample_bank;

  // magnitude pipeline
  logic        stage1_valid;
  logic        stage1_void;
  logic [8:0]  stage1_position;
  logic [1:0]  stage1_chain;
  logic        stage1_bank;
  logic [17:0] abs_re;
  logic [17:0] abs_im;
  logic        stage2_valid;
  logic        stage2_void;
  logic [8:0]  stage2_position;
  logic [1:0]  stage2_chain;
  logic        stage2_bank;
  logic [15:0] magnitude;
  logic [18:0] sum_re_major;
  logic [18:0] sum_im_major;
  logic [18:0] magnitude_sum;

  // packing, noise and RAM inputs
  logic [47:0] pack;
  logic [23:0] noise_sum;
  logic        noise_tap;
  logic        word_write;
  logic [1:0]  write_ram;
  logic [7:0]  write_addr;
  logic [63:0] wdata;
  logic [3:0]  ram_ce;
  logic [3:0]  ram_we;
  logic [7:0]  ram_addr [4];
  logic [63:0] ram_rdata [4];
  logic        job_start;
  logic [1:0]  job_ram;
  logic [1:0]  job_chain;
  logic        void_request;

  // search side
  logic [23:0] threshold;
  logic        read_request;
  logic [1:0]  read_ram;
  logic [7:0]  read_addr;
  logic        search_busy;
  logic        search_enable;
  logic        search_clk;

  // Block tags
  assign kind = in_tag[3:2];
  assign chain = in_tag[1:0];
  assign continuing = frame_open && !block_active && kind == KIND_CHAIN && chain == next_chain;

  always_comb begin
    accept = 1'b0;
    open_frame = 1'b0;
    void_frame = 1'b0;
    if (in_valid && in_start) begin
      if (continuing) begin
        accept = 1'b1;
      end else begin
        void_frame = frame_open || kind == KIND_ABORT;
        if (kind == KIND_CHAIN && chain == 2'd0) begin
          accept = 1'b1;
          open_frame = 1'b1;
        end
      end
    end else if (in_valid && block_active) begin
      accept = 1'b1;
    end
  end

  assign position = in_start ? 9'd0 : count;
  assign sample_chain = in_start ? chain : block_chain;
  assign sample_bank = open_frame ? ~bank : bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      block_active <= 1'b0;
      next_chain <= 2'd0;
      bank <= 1'b0;
    end else if (in_valid) begin
      if (in_start) begin
        block_active <= accept;
        if (open_frame) begin
          frame_open <= 1'b1;
          bank <= ~bank;
        end else if (void_frame) begin
          frame_open <= 1'b0;
        end
      end else if (accept && count == 9'd511) begin
        block_active <= 1'b0;
        if (block_chain == 2'd3) begin
          frame_open <= 1'b0;
        end
        next_chain <= block_chain + 2'd1;
      end
      if (open_frame) begin
        next_chain <= 2'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      count <= position + 9'd1;
      if (in_start) begin
        block_chain <= chain;
      end
    end
  end

  // Magnitude, stage 1: absolute values
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_void <= 1'b0;
    end else begin
      stage1_valid <= accept;
      stage1_void <= void_frame;
    end
  end

  always_ff @(posedge clk) begin
    stage1_position <= position;
    stage1_chain <= sample_chain;
    stage1_bank <= sample_bank;
    abs_re <= in_re[17] ? 18'd0 - in_re : in_re;
    abs_im <= in_im[17] ? 18'd0 - in_im : in_im;
  end

  // Magnitude, stage 2: max + min / 2, saturated
  assign sum_re_major = {1'b0, abs_re} + {2'b00, abs_im[17:1]};
  assign sum_im_major = {1'b0, abs_im} + {2'b00, abs_re[17:1]};
  assign magnitude_sum = (abs_re >= abs_im) ? sum_re_major : sum_im_major;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_void <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_void <= stage1_void;
    end
  end

  always_ff @(posedge clk) begin
    stage2_position <= stage1_position;
    stage2_chain <= stage1_chain;
    stage2_bank <= stage1_bank;
    magnitude <= (magnitude_sum[18:16] != 3'd0) ? 16'hFFFF : magnitude_sum[15:0];
  end

  // Word packing and noise sum
  assign noise_tap = stage2_position[1:0] == 2'd1 || (stage2_position[1:0] == 2'd3 && !stage2_position[2]);
  assign word_write = stage2_valid && stage2_position[1:0] == 2'd3;
  assign write_ram = {stage2_bank, stage2_chain[0]};
  assign write_addr = {stage2_chain[1], stage2_position[2], stage2_position[3], stage2_position[4],
                       stage2_position[5], stage2_position[6], stage2_position[7], stage2_position[8]};

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      case (stage2_position[1:0])
        2'd0: pack[15:0] <= magnitude;
        2'd1: pack[31:16] <= magnitude;
        2'd2: pack[47:32] <= magnitude;
        default: wdata <= {magnitude, pack};
      endcase

      if (stage2_position == 9'd0) begin
        noise_sum <= 24'd0;
      end else if (noise_tap) begin
        noise_sum <= noise_sum + {8'd0, magnitude};
      end
    end
  end

  // RAM inputs, each straight from a register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 4'd0;
      ram_we <= 4'd0;
      job_start <= 1'b0;
      void_request <= 1'b0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        ram_ce[i] <= (word_write && write_ram == i[1:0]) || (read_request && read_ram == i[1:0]);
        ram_we[i] <= word_write && write_ram == i[1:0];
      end
      job_start <= word_write && stage2_position == 9'd511;
      void_request <= stage2_void;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (word_write && write_ram == i[1:0]) begin
        ram_addr[i] <= write_addr;
      end else begin
        ram_addr[i] <= read_addr;
      end
    end
    if (word_write) begin
      job_ram <= write_ram;
      job_chain <= stage2_chain;
    end
  end

  // Each RAM is clocked only for its own accesses, since the macro draws its clock power on every edge
  for (genvar i = 0; i < 4; i++) begin : g_ram
    logic ram_clk;

    ftm_clock_gate u_gate (
      .clk     (clk),
      .en      (ram_ce[i] | ~rst_n),
      .test_en (scan_en),
      .gclk    (ram_clk)
    );

    ftm_sram_256x64 u_ram (
      .clk   (ram_clk),
      .ce    (ram_ce[i]),
      .we    (ram_we[i]),
      .addr  (ram_addr[i]),
      .wdata (wdata),
      .rdata (ram_rdata[i])
    );
  end

  // Threshold, ready two cycles after the last word is written
  ftm_firstpath_threshold u_threshold (
    .clk       (clk),
    .capture   (job_start),
    .noise_sum (noise_sum),
    .thr_scale (thr_scale),
    .threshold (threshold)
  );

  // Search and fraction on their own clock gate, open in reset
  assign search_enable = job_start || void_request || search_busy || !rst_n;

  ftm_clock_gate u_search_gate (
    .clk     (clk),
    .en      (search_enable),
    .test_en (scan_en),
    .gclk    (search_clk)
  );

  ftm_firstpath_search u_search (
    .clk          (search_clk),
    .rst_n        (rst_n),
    .job_start    (job_start),
    .job_ram      (job_ram),
    .job_chain    (job_chain),
    .void_request (void_request),
    .threshold    (threshold),
    .ram_rdata    (ram_rdata),
    .read_request (read_request),
    .read_ram     (read_ram),
    .read_addr    (read_addr),
    .busy         (search_busy),
    .fp_valid     (fp_valid),
    .fp_void      (fp_void),
    .fp_detect    (fp_detect),
    .fp_tap       (fp_tap),
    .fp_frac      (fp_frac)
  );

endmodule
