// Time base: sample counts to picosecond event times, the disciplined counter and the TSF
//
// Headers enter a four-entry queue that stamps each with ps_now and the TSF, and every header
// count is extended to 64 bits. A received header then waits for its first-path result and
// drives the PI loop of the picosecond counter with its stamp; a transmitted header gives its
// event at once. One shared constant multiplier scales counts by 6250 ps, and a small
// sequencer runs one job at a time (a header or a first-path result), so jobs never meet there.
module ftm_timebase (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic         hdr_rx,
  input  logic [7:0]   hdr_type,
  input  logic [7:0]   hdr_seq,
  input  logic [47:0]  hdr_count,
  input  logic         fp_valid,
  input  logic         fp_void,
  input  logic [3:0]   fp_detect,
  input  logic [39:0]  fp_tap,
  input  logic [35:0]  fp_frac,
  input  logic [63:0]  tsf_gray,
  input  logic [31:0]  rx_delay_ps,
  input  logic [31:0]  tx_offset_ps,
  input  logic [127:0] cal_offset_ps,
  input  logic [4:0]   kp_shift,
  input  logic [4:0]   ki_shift,
  input  logic         loop_enable,
  output logic         ev_valid,
  input  logic         ev_ready,
  output logic         ev_rx,
  output logic [7:0]   ev_seq,
  output logic [63:0]  ev_time,
  output logic [63:0]  ev_tsf,
  output logic [3:0]   ev_chains,
  output logic [1:0]   ev_first,
  output logic [63:0]  ps_now,
  output logic [31:0]  loop_err,
  output logic [63:0]  tsf_now,
  output logic         void_event,
  output logic         hdr_overrun
);

  localparam logic [7:0] TYPE_TX = 8'h02;
  localparam logic signed [39:0] INTEG_MAX = 40'sh7F_FFFF_FFFF;
  localparam logic signed [39:0] INTEG_MIN = 40'sh80_0000_0000;
  localparam logic signed [40:0] INTEG_ADD_MAX = 41'sh0FF_FFFF_FFFF;
  localparam logic signed [40:0] INTEG_ADD_MIN = 41'sh100_0000_0000;

  typedef enum logic [2:0] {
    IDLE,
    EXTEND,
    HEADER_ISSUE,
    RESULT_ISSUE,
    DRAIN
  } state_t;

  typedef enum logic [1:0] {
    TAG_NONE,
    TAG_LOOP,
    TAG_TRANSMIT,
    TAG_RECEIVE
  } tag_t;

  state_t       state;

  // header capture and count extension
  logic         header_take;
  logic         header_rx;
  logic         header_tx;
  logic [7:0]   header_seq;
  logic [47:0]  header_count;
  logic [63:0]  header_tsf;
  logic [63:0]  header_ps;
  logic [47:0]  previous_count;
  logic [15:0]  count_high;
  logic [15:0]  next_high;
  // only the sign of the step is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0]  count_step;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         count_behind;
  logic         count_lower;
  logic         count_seen;
  logic [63:0]  ext;

  // header queue, in arrival order
  logic [3:0]   queue_valid;
  logic [3:0]   queue_rx;
  logic [3:0]   queue_tx;
  logic [7:0]   queue_seq [4];
  logic [47:0]  queue_count [4];
  logic [63:0]  queue_ps [4];
  logic [63:0]  queue_tsf [4];
  logic [1:0]   queue_write;
  logic [1:0]   queue_read;
  logic         queue_push;
  logic         receive_waiting;

  // pending received headers, entry 0 oldest
  logic [1:0]   pending_count;
  logic [63:0]  pending_ext [2];
  logic [7:0]   pending_seq [2];
  logic [63:0]  pending_tsf [2];
  logic         pending_push;
  logic         pending_pop;

  // first-path results in arrival order; data of the one non-void result
  logic [3:0]   order_void;
  logic [1:0]   order_write;
  logic [1:0]   order_read;
  logic [2:0]   order_count;
  logic         result_pending;
  logic         result_void;
  logic [3:0]   result_detect;
  logic [39:0]  result_tap;
  logic [35:0]  result_frac;
  logic         result_start;
  logic [63:0]  job_ext;
  logic [7:0]   job_seq;
  logic [63:0]  job_tsf;
  logic [1:0]   job_chain;
  logic [1:0]   issue_chain;
  logic [63:0]  issue_ext;
  logic [9:0]   chain_tap;
  logic [8:0]   chain_frac;
  logic [10:0]  chain_adjust;

  // shared scaling unit and its tags
  logic [71:0]  scale_value;
  logic [63:0]  scale_offset;
  logic [63:0]  scale_result;
  tag_t         tag [4];
  logic [1:0]   tag_chain [4];
  logic         pipe_busy;

  // chain selection
  logic [63:0]  best_time;
  logic [1:0]   best_chain;
  logic         best_found;
  logic         take_chain;
  logic [63:0]  select_time;
  logic [1:0]   select_chain;

  // loop
  logic [63:0]  error_wide;
  logic         error_valid;
  logic signed [31:0] error;
  logic         error_apply;
  logic         locked;
  logic         step_load;
  logic [63:0]  step;
  logic signed [40:0] integ_add;
  logic         update_valid;
  logic signed [39:0] integ;
  logic signed [41:0] integ_sum;
  logic         step_valid;
  logic signed [63:0] shifted;

  // Header queue
  // Each header is stamped with ps_now and tsf_now as it enters, so its time does not depend on how
  // long it waits for the sequencer.
  assign hdr_ready = !(&queue_valid);
  assign queue_push = hdr_valid && hdr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= 4'd0;
      queue_write <= 2'd0;
      queue_read <= 2'd0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (queue_push && queue_write == i[1:0]) begin
          queue_valid[i] <= 1'b1;
        end else if (header_take && queue_read == i[1:0]) begin
          queue_valid[i] <= 1'b0;
        end
      end
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (header_take) begin
        queue_read <= queue_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (queue_push && queue_write == i[1:0]) begin
        queue_rx[i] <= hdr_rx;
        queue_tx[i] <= !hdr_rx && hdr_type == TYPE_TX;
        queue_seq[i] <= hdr_seq;
        queue_count[i] <= hdr_count;
        queue_ps[i] <= ps_now;
        queue_tsf[i] <= tsf_now;
      end
    end
  end

  // Header take
  // A waiting result goes ahead of queued headers, except while a received header waits at or in the
  // queue. A result in that time may be the void one of that header's own frame, and it must not pop
  // the pending header ahead of it.
  assign receive_waiting = (|(queue_valid & queue_rx)) || (hdr_valid && hdr_rx);
  assign header_take = state == IDLE && (|queue_valid) && !ev_valid && (!result_pending || receive_waiting);
  assign result_start = state == IDLE && result_pending && !ev_valid && !receive_waiting;

  always_ff @(posedge clk) begin
    if (header_take) begin
      header_rx <= queue_rx[queue_read];
      header_tx <= queue_tx[queue_read];
      header_seq <= queue_seq[queue_read];
      header_count <= queue_count[queue_read];
      header_tsf <= queue_tsf[queue_read];
      header_ps <= queue_ps[queue_read];
    end
  end

  // Count extension, on every header
  // A count is placed in the epoch that brings it nearest the latest count seen, so a header that
  // comes after one of a later frame (a transmitted header ahead of a received one) moves no epoch.
  // Only a step of 2^47 samples or more across the 48-bit boundary is a wrap. A count behind the
  // latest one does not become the latest.
  assign count_step = header_count - previous_count;
  assign count_behind = count_step[47];
  assign count_lower = header_count < previous_count;

  always_comb begin
    if (!count_seen) begin
      next_high = 16'd0;
    end else if (!count_behind && count_lower) begin
      next_high = count_high + 16'd1;
    end else if (count_behind && !count_lower) begin
      next_high = count_high - 16'd1;
    end else begin
      next_high = count_high;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_seen <= 1'b0;
      previous_count <= 48'd0;
      count_high <= 16'd0;
    end else if (state == EXTEND && (!count_seen || !count_behind)) begin
      count_seen <= 1'b1;
      previous_count <= header_count;
      count_high <= next_high;
    end
  end

  always_ff @(posedge clk) begin
    if (state == EXTEND) begin
      ext <= {next_high, header_count};
    end
  end

  // Sequencer: one header or one result at a time
  assign pipe_busy = tag[0] != TAG_NONE || tag[1] != TAG_NONE || tag[2] != TAG_NONE || tag[3] != TAG_NONE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (result_start) begin
            state <= (!result_void && pending_count != 2'd0) ? RESULT_ISSUE : IDLE;
          end else if (header_take) begin
            state <= EXTEND;
          end
        end
        EXTEND: begin
          state <= (header_rx || header_tx) ? HEADER_ISSUE : IDLE;
        end
        HEADER_ISSUE: begin
          state <= DRAIN;
        end
        RESULT_ISSUE: begin
          if (job_chain == 2'd3) begin
            state <= DRAIN;
          end
        end
        default: begin
          if (!pipe_busy) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // First-path results wait in arrival order until the sequencer takes them. Void results carry
  // no data and can follow one another within a few cycles, so only their order is queued.
  assign result_pending = order_count != 3'd0;
  assign result_void = order_void[order_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= 2'd0;
      order_read <= 2'd0;
      order_count <= 3'd0;
      void_event <= 1'b0;
    end else begin
      if (fp_valid && order_count != 3'd4) begin
        order_write <= order_write + 2'd1;
      end
      if (result_start) begin
        order_read <= order_read + 2'd1;
      end
      order_count <= order_count + {2'd0, fp_valid && order_count != 3'd4} - {2'd0, result_start};
      void_event <= result_start && result_void;
    end
  end

  always_ff @(posedge clk) begin
    if (fp_valid) begin
      order_void[order_write] <= fp_void;
    end
    if (fp_valid && !fp_void) begin
      result_detect <= fp_detect;
      result_tap <= fp_tap;
      result_frac <= fp_frac;
    end
  end

  // Pending headers
  assign pending_push = state == HEADER_ISSUE && header_rx;
  assign pending_pop = result_start && pending_count != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_count <= 2'd0;
      hdr_overrun <= 1'b0;
    end else begin
      hdr_overrun <= pending_push && pending_count == 2'd2;
      if (pending_push && pending_count != 2'd2) begin
        pending_count <= pending_count + 2'd1;
      end else if (pending_pop) begin
        pending_count <= pending_count - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pending_push) begin
      if (pending_count == 2'd0) begin
        pending_ext[0] <= ext;
        pending_seq[0] <= header_seq;
        pending_tsf[0] <= header_tsf;
      end else begin
        if (pending_count == 2'd2) begin
          pending_ext[0] <= pending_ext[1];
          pending_seq[0] <= pending_seq[1];
          pending_tsf[0] <= pending_tsf[1];
        end
        pending_ext[1] <= ext;
        pending_seq[1] <= header_seq;
        pending_tsf[1] <= header_tsf;
      end
    end else if (pending_pop) begin
      pending_ext[0] <= pending_ext[1];
      pending_seq[0] <= pending_seq[1];
      pending_tsf[0] <= pending_tsf[1];
    end
  end

  // Result job: chain 0 is issued from the queue head in the start cycle
  always_ff @(posedge clk) begin
    if (result_start) begin
      job_ext <= pending_ext[0];
      job_seq <= pending_seq[0];
      job_tsf <= pending_tsf[0];
      job_chain <= 2'd1;
    end else if (state == RESULT_ISSUE) begin
      job_chain <= job_chain + 2'd1;
    end
  end

  assign issue_chain = (state == RESULT_ISSUE) ? job_chain : 2'd0;
  assign issue_ext = (state == RESULT_ISSUE) ? job_ext : pending_ext[0];

  // An undetected chain is scaled with no tap and no fraction, which gives chain 0 its
  // no-detection time.
  always_comb begin
    if (result_detect[issue_chain]) begin
      chain_tap = result_tap[10*issue_chain +: 10];
      chain_frac = result_frac[9*issue_chain +: 9];
    end else begin
      chain_tap = 10'd0;
      chain_frac = 9'd0;
    end
  end

  // ((ext + d) * 256 + frac) with frac in [-128, 128] is {ext + d - frac[8], frac[7:0]}
  assign chain_adjust = {chain_tap[9], chain_tap} - {10'd0, chain_frac[8]};

  // Scaling unit inputs and tags
  always_ff @(posedge clk) begin
    if (state == HEADER_ISSUE) begin
      scale_value <= {ext, 8'd0};
      scale_offset <= header_rx ? {32'd0, rx_delay_ps} : {{32{tx_offset_ps[31]}}, tx_offset_ps};
    end else begin
      scale_value <= {issue_ext + {{53{chain_adjust[10]}}, chain_adjust}, chain_frac[7:0]};
      scale_offset <= {{32{cal_offset_ps[32*issue_chain+31]}}, cal_offset_ps[32*issue_chain +: 32]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        tag[i] <= TAG_NONE;
      end
    end else begin
      if (state == HEADER_ISSUE) begin
        tag[0] <= header_rx ? TAG_LOOP : TAG_TRANSMIT;
      end else if ((result_start && !result_void && pending_count != 2'd0) || state == RESULT_ISSUE) begin
        tag[0] <= TAG_RECEIVE;
      end else begin
        tag[0] <= TAG_NONE;
      end
      for (int i = 1; i < 4; i++) begin
        tag[i] <= tag[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_chain[0] <= issue_chain;
    for (int i = 1; i < 4; i++) begin
      tag_chain[i] <= tag_chain[i-1];
    end
  end

  ftm_timebase_scale u_scale (
    .clk    (clk),
    .value  (scale_value),
    .offset (scale_offset),
    .result (scale_result)
  );

  // First chain: smallest signed time among detecting chains, ties to the lower chain
  assign take_chain = tag_chain[3] == 2'd0 ||
                      (result_detect[tag_chain[3]] && (!best_found || $signed(scale_result) < $signed(best_time)));
  assign select_time = take_chain ? scale_result : best_time;
  assign select_chain = take_chain ? tag_chain[3] : best_chain;

  always_ff @(posedge clk) begin
    if (tag[3] == TAG_RECEIVE) begin
      best_time <= select_time;
      best_chain <= select_chain;
      best_found <= (tag_chain[3] == 2'd0) ? result_detect[0] : best_found || result_detect[tag_chain[3]];
    end
  end

  // Event output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_valid <= 1'b0;
    end else if (tag[3] == TAG_TRANSMIT || (tag[3] == TAG_RECEIVE && tag_chain[3] == 2'd3)) begin
      ev_valid <= 1'b1;
    end else if (ev_ready) begin
      ev_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tag[3] == TAG_TRANSMIT) begin
      ev_rx <= 1'b0;
      ev_seq <= header_seq;
      ev_time <= scale_result;
      ev_tsf <= header_tsf;
      ev_chains <= 4'd0;
      ev_first <= 2'd0;
    end else if (tag[3] == TAG_RECEIVE && tag_chain[3] == 2'd3) begin
      ev_rx <= 1'b1;
      ev_seq <= job_seq;
      ev_time <= select_time;
      ev_tsf <= job_tsf;
      ev_chains <= result_detect;
      ev_first <= select_chain;
    end
  end

  // Loop error: (ext * 6250 + rx_delay) - ps_now at the header, saturated to 32 bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      error_apply <= 1'b0;
      update_valid <= 1'b0;
      step_valid <= 1'b0;
    end else begin
      error_valid <= tag[3] == TAG_LOOP;
      error_apply <= error_valid && loop_enable;
      update_valid <= error_apply;
      step_valid <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (tag[3] == TAG_LOOP) begin
      error_wide <= scale_result - header_ps;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_err <= 32'd0;
    end else if (error_valid) begin
      loop_err <= error;
    end
  end

  always_comb begin
    if (!error_wide[63] && error_wide[62:31] != 32'd0) begin
      error = 32'sh7FFF_FFFF;
    end else if (error_wide[63] && error_wide[62:31] != 32'hFFFF_FFFF) begin
      error = 32'sh8000_0000;
    end else begin
      error = signed'(error_wide[31:0]);
    end
  end

  // The first header with the loop enabled, after a reset or after loop_enable was low, loads the
  // counter. Its error can be days, which would hold the loop in saturation, so the whole
  // unsaturated error is added in place of the proportional step, the fraction is cleared and
  // the integrator is left as it is.
  always_ff @(posedge clk) begin
    if (!rst_n || !loop_enable) begin
      locked <= 1'b0;
    end else if (error_apply) begin
      locked <= 1'b1;
    end
  end

  // Proportional step or load, and integral gain
  assign shifted = 64'(signed'(loop_err)) <<< (6'd32 - {1'b0, ki_shift});

  always_ff @(posedge clk) begin
    if (error_apply) begin
      step_load <= !locked;
      if (locked) begin
        step <= 64'(signed'(loop_err) >>> kp_shift);
      end else begin
        step <= error_wide;
      end
      if (!shifted[63] && shifted[62:40] != 23'd0) begin
        integ_add <= INTEG_ADD_MAX;
      end else if (shifted[63] && shifted[62:40] != 23'h7F_FFFF) begin
        integ_add <= INTEG_ADD_MIN;
      end else begin
        integ_add <= shifted[40:0];
      end
    end
  end

  assign integ_sum = 42'(integ) + 42'(integ_add);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      integ <= 40'sd0;
    end else if (update_valid && !step_load) begin
      if (integ_sum > 42'(INTEG_MAX)) begin
        integ <= INTEG_MAX;
      end else if (integ_sum < 42'(INTEG_MIN)) begin
        integ <= INTEG_MIN;
      end else begin
        integ <= integ_sum[39:0];
      end
    end
  end

  ftm_timebase_counter u_counter (
    .clk        (clk),
    .rst_n      (rst_n),
    .integ      (integ),
    .step_valid (step_valid),
    .step_load  (step_load),
    .step       (step),
    .ps_now     (ps_now)
  );

  ftm_timebase_tsf u_tsf (
    .clk      (clk),
    .tsf_gray (tsf_gray),
    .tsf_now  (tsf_now)
  );

endmodule
