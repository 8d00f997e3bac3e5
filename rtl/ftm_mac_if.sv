// MAC interface. Descriptors cross from mac_clk to core_clk through a toggle
// handshake on a held mac_clk register. Reports of four words go through a
// two-clock register file; the core side publishes the Gray count of whole
// reports written and the MAC side returns the Gray count of reports it has
// passed on, so the MAC only ever sees complete reports, word 0 first.
module ftm_mac_if (
  input  logic        mac_clk,
  input  logic        core_clk,
  input  logic        mac_side_rst_n,
  input  logic        core_side_rst_n,
  input  logic        mac_rst_n_mac,
  input  logic        scan_en,

  input  logic        mac_desc_valid,
  output logic        mac_desc_ready,
  input  logic [63:0] mac_desc_data,
  output logic        mac_rpt_valid,
  input  logic        mac_rpt_ready,
  output logic        mac_rpt_last,
  output logic [63:0] mac_rpt_data,
  input  logic [63:0] mac_tsf_gray,

  output logic        desc_valid,
  input  logic        desc_ready,
  output logic [63:0] desc_data,
  output logic        rpt_space,
  input  logic        rpt_wvalid,
  input  logic [63:0] rpt_wdata,
  output logic [63:0] tsf_gray_q
);

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // ---------------------------------------------------------------------------
  // TSF input register
  // ---------------------------------------------------------------------------

  always_ff @(posedge mac_clk) begin
    if (!mac_rst_n_mac) begin
      tsf_gray_q <= '0;
    end else begin
      tsf_gray_q <= mac_tsf_gray;
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptors
  // ---------------------------------------------------------------------------

  logic [63:0] desc_hold;
  logic        desc_req;
  logic        desc_ack;
  logic        desc_ack_sync;
  logic        desc_req_sync;

  ftm_sync #(.WIDTH(1), .STAGES(2)) u_desc_ack_sync (
    .clk (mac_clk),
    .d   (desc_ack),
    .q   (desc_ack_sync)
  );

  // the hold register is full from the request toggle until its acknowledge
  assign mac_desc_ready = mac_side_rst_n && desc_req == desc_ack_sync;

  always_ff @(posedge mac_clk) begin
    if (!mac_side_rst_n) begin
      desc_req <= 1'b0;
    end else if (mac_desc_valid && mac_desc_ready) begin
      desc_req <= ~desc_req;
    end
  end

  always_ff @(posedge mac_clk) begin
    if (mac_desc_valid && mac_desc_ready) begin
      desc_hold <= mac_desc_data;
    end
  end

  ftm_sync #(.WIDTH(1), .STAGES(3)) u_desc_req_sync (
    .clk (core_clk),
    .d   (desc_req),
    .q   (desc_req_sync)
  );

  // The hold register has been stable for at least two core cycles when the
  // request is seen, so it is taken into a core register here.
  logic desc_full;

  assign desc_valid = core_side_rst_n && desc_full;

  always_ff @(posedge core_clk) begin
    if (!core_side_rst_n) begin
      desc_full <= 1'b0;
      desc_ack  <= 1'b0;
    end else if (desc_valid && desc_ready) begin
      desc_full <= 1'b0;
      desc_ack  <= ~desc_ack;
    end else if (desc_req_sync != desc_ack) begin
      desc_full <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!desc_full && desc_req_sync != desc_ack) begin
      desc_data <= desc_hold;
    end
  end

  // ---------------------------------------------------------------------------
  // Report FIFO, core side
  // ---------------------------------------------------------------------------

  logic        write_armed;
  logic        write_take;
  logic [1:0]  write_word;
  logic [4:0]  written;
  logic [4:0]  written_next;
  logic [4:0]  written_gray;
  logic [4:0]  freed_gray;
  logic [4:0]  freed_gray_sync;
  logic [6:0]  used_words;
  logic        space;
  logic        wen;
  logic [5:0]  waddr;
  logic [63:0] wdata;

  ftm_sync #(.WIDTH(5), .STAGES(3)) u_freed_sync (
    .clk (core_clk),
    .d   (freed_gray),
    .q   (freed_gray_sync)
  );

  // A report cut by a reset on this side would leave its tail words behind, so
  // writing starts only after a cycle with rpt_wvalid low.
  assign write_take   = core_side_rst_n && write_armed && rpt_wvalid;
  assign written_next = written + {4'd0, write_take && write_word == 2'd3};
  assign used_words   = {written_next, write_word + {1'b0, write_take}} -
                        {gray_to_binary(freed_gray_sync), 2'b00};
  assign rpt_space    = core_side_rst_n && space;

  always_ff @(posedge core_clk) begin
    if (!core_side_rst_n) begin
      write_armed  <= 1'b0;
      write_word   <= '0;
      written      <= '0;
      written_gray <= '0;
      wen          <= 1'b0;
      space        <= 1'b0;
    end else begin
      if (!rpt_wvalid) begin
        write_armed <= 1'b1;
      end
      if (write_take) begin
        write_word <= write_word + 2'd1;
      end
      written      <= written_next;
      written_gray <= written ^ (written >> 1);
      wen          <= write_take;
      space        <= used_words <= 7'd60;
    end
  end

  always_ff @(posedge core_clk) begin
    waddr <= {written[3:0], write_word};
    wdata <= rpt_wdata;
  end

  logic        ren;
  logic [5:0]  raddr;
  logic [63:0] rdata;

  // The write port is clocked only for its writes, since the macro draws its clock power on every edge.
  // The read port stays on mac_clk: its buffer hangs on the root net of mac_clk's tree, so a gate
  // there would leave the port behind the registers that feed it.
  logic write_clk;

  ftm_clock_gate u_write_gate (
    .clk     (core_clk),
    .en      (wen | ~core_side_rst_n),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  ftm_sram_64x64 u_reports (
    .wclk  (write_clk),
    .wen   (wen),
    .waddr (waddr),
    .wdata (wdata),
    .rclk  (mac_clk),
    .ren   (ren),
    .raddr (raddr),
    .rdata (rdata)
  );

  // ---------------------------------------------------------------------------
  // Report FIFO, MAC side
  // ---------------------------------------------------------------------------

  logic [4:0]  written_gray_sync;
  logic [4:0]  published;
  logic [6:0]  read_word;
  logic [4:0]  freed;
  logic        ren_last;
  logic        fetch_valid;
  logic        fetch_last;
  logic [1:0]  queue_count;
  logic [64:0] queue [3];
  logic        push;
  logic        pop;
  logic        issue;
  logic [1:0]  in_flight;

  ftm_sync #(.WIDTH(5), .STAGES(2)) u_written_sync (
    .clk (mac_clk),
    .d   (written_gray),
    .q   (written_gray_sync)
  );

  // Three words in flight cover the read latency, so valid never drops
  // between word 0 and word 3 while mac_rpt_ready stays high.
  assign published     = gray_to_binary(written_gray_sync);
  assign push          = fetch_valid;
  assign pop           = mac_rpt_valid && mac_rpt_ready;
  assign in_flight     = {1'b0, ren} + {1'b0, fetch_valid} + queue_count - {1'b0, pop};
  assign issue         = read_word[6:2] != published && in_flight != 2'd3;
  assign mac_rpt_valid = mac_side_rst_n && queue_count != 2'd0;
  // The queue is not reset, so last is qualified by valid to stay known after reset
  assign mac_rpt_last  = mac_rpt_valid && queue[0][64];
  assign mac_rpt_data  = queue[0][63:0];

  always_ff @(posedge mac_clk) begin
    if (!mac_side_rst_n) begin
      read_word   <= '0;
      freed       <= '0;
      freed_gray  <= '0;
      ren         <= 1'b0;
      fetch_valid <= 1'b0;
      queue_count <= '0;
    end else begin
      if (issue) begin
        read_word <= read_word + 7'd1;
      end
      if (pop && mac_rpt_last) begin
        freed <= freed + 5'd1;
      end
      freed_gray  <= freed ^ (freed >> 1);
      ren         <= issue;
      fetch_valid <= ren;
      queue_count <= queue_count + {1'b0, push} - {1'b0, pop};
    end
  end

  always_ff @(posedge mac_clk) begin
    raddr      <= read_word[5:0];
    ren_last   <= read_word[1:0] == 2'd3;
    fetch_last <= ren_last;
  end

  // queue shifts towards entry 0 on a pop
  logic [1:0] push_index;

  assign push_index = queue_count - {1'b0, pop};

  always_ff @(posedge mac_clk) begin
    if (push && push_index == 2'd0) begin
      queue[0] <= {fetch_last, rdata};
    end else if (pop) begin
      queue[0] <= queue[1];
    end
    if (push && push_index == 2'd1) begin
      queue[1] <= {fetch_last, rdata};
    end else if (pop) begin
      queue[1] <= queue[2];
    end
    if (push && push_index == 2'd2) begin
      queue[2] <= {fetch_last, rdata};
    end
  end

endmodule
