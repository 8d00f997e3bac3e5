// Session unit: pairs time-base events with MAC descriptors by PHY sequence number and keeps
// the 256 session records. Every action that touches a record (a paired timestamp, a peer
// timestamp, a descriptor error or a software access) runs alone through one fixed read,
// merge, RTT, filter and write sequence, so record updates never overlap. Unpaired events and
// frame descriptors wait in two eight-entry tables until they pair, age out or are evicted.
// No reset touches the records, which hold software's configuration. A reset clears only the
// tables and the sequence, and inputs are taken from the first cycle after it.
module ftm_session (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ev_valid,
  output logic        ev_ready,
  input  logic        ev_rx,
  input  logic [7:0]  ev_seq,
  input  logic [63:0] ev_time,
  input  logic [63:0] ev_tsf,
  input  logic [3:0]  ev_chains,
  input  logic [1:0]  ev_first,

  input  logic        desc_valid,
  output logic        desc_ready,
  // Bits 51:49 and 39:32 of a descriptor are reserved.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] desc_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        rpt_space,
  output logic        rpt_wvalid,
  output logic [63:0] rpt_wdata,

  input  logic        ss_req,
  input  logic        ss_write,
  input  logic [10:0] ss_addr,
  input  logic [31:0] ss_wdata,
  input  logic [3:0]  ss_wstrb,
  output logic        ss_ack,
  output logic [31:0] ss_rdata,

  input  logic [15:0] age_limit,

  output logic        ev_aged,
  output logic        desc_aged,
  output logic        rpt_dropped
);

  typedef enum logic [3:0] {
    IDLE,
    MATCH,
    RESOLVE,
    READ,
    CAPTURE,
    MERGE,
    RTT,
    SHIFT,
    FILTER,
    WRITE,
    WORD1,
    WORD2
  } state_t;

  typedef enum logic [2:0] {
    OP_TIMESTAMP,
    OP_PEER,
    OP_ERROR,
    OP_SW_READ,
    OP_SW_WRITE
  } op_t;

  localparam int EVENT_WIDTH = 64 + 64 + 4 + 2 + 1;
  localparam int DESC_WIDTH = 8 + 2 + 1;

  state_t state;

  // current operation
  op_t         op_kind;
  logic        op_from_event;
  logic [7:0]  op_seq;
  logic [7:0]  op_session;
  logic [1:0]  op_slot;
  logic        op_new;
  logic [63:0] op_time;
  logic [63:0] op_tsf;
  logic [3:0]  op_chains;
  logic [1:0]  op_first;
  logic        op_rx;
  logic [2:0]  op_word;
  logic [31:0] op_wdata;
  logic [3:0]  op_wstrb;
  logic        op_report;
  logic        op_write;

  // record pipeline
  logic [7:0]   ram_addr;
  logic         ram_ce;
  logic         ram_we;
  logic [255:0] record;
  logic [127:0] rdata_low;
  logic [127:0] rdata_high;
  logic [31:0]  diff_late;
  logic [31:0]  diff_peer;
  logic [31:0]  rtt;
  logic [31:0]  step;
  logic         rtt_valid;

  // arbitration
  logic ss_pending;
  logic ev_take;
  logic desc_take;
  logic take_desc_expire;
  logic take_ev_expire;
  logic take_software;

  // tick
  logic [9:0] prescale;
  logic       tick;

  // pending tables
  logic                   ev_hit;
  logic                   ev_full;
  logic                   ev_expire;
  logic                   ev_read_oldest;
  logic [EVENT_WIDTH-1:0] ev_read_data;
  logic                   ev_remove;
  logic                   ev_insert;
  logic                   desc_hit;
  logic                   desc_full;
  logic                   desc_expire;
  logic                   desc_read_oldest;
  logic [7:0]             desc_read_key;
  logic [DESC_WIDTH-1:0]  desc_read_data;
  logic                   desc_remove;
  logic                   desc_insert;

  logic [7:0] desc_entry_session;
  logic [1:0] desc_entry_slot;
  logic       desc_entry_new;

  // record fields
  logic [3:0]  rec_shift;
  logic [11:0] rec_errors;
  logic [3:0]  rec_mask;
  logic [31:0] rec_state;
  logic [31:0] slot_time [4];
  logic [3:0]  mask_base;
  logic [3:0]  mask_next;
  logic [31:0] sw_word;
  logic [31:0] sw_merged;
  logic [31:0] state_next;
  logic [63:0] word0;
  logic [3:0]  report_kind;

  // age tick
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescale <= '0;
    end else begin
      prescale <= prescale + 10'd1;
    end
  end

  assign tick = &prescale;

  // Events go first, so a paired event waits for at most the one update in progress.
  assign ev_ready = (state == IDLE);
  assign ev_take = ev_valid && ev_ready;
  assign take_desc_expire = (state == IDLE) && !ev_take && desc_expire;
  assign take_ev_expire = (state == IDLE) && !ev_take && !desc_expire && ev_expire;
  assign take_software = (state == IDLE) && !ev_take && !desc_expire && !ev_expire && ss_pending;
  assign desc_ready = (state == IDLE) && !ev_take && !desc_expire && !ev_expire && !ss_pending;
  assign desc_take = desc_valid && desc_ready;

  // table controls
  assign ev_read_oldest = (state == IDLE);
  assign ev_remove = take_ev_expire || ((state == RESOLVE) && !op_from_event && ev_hit);
  assign ev_insert = (state == RESOLVE) && op_from_event && !desc_hit;
  assign desc_read_oldest = !((state == RESOLVE) && op_from_event);
  assign desc_remove = take_desc_expire || ((state == RESOLVE) && op_from_event && desc_hit);
  assign desc_insert = (state == RESOLVE) && !op_from_event && !ev_hit;
  assign {desc_entry_session, desc_entry_slot, desc_entry_new} = desc_read_data;

  ftm_session_table #(
    .DATA_WIDTH (EVENT_WIDTH)
  ) u_event_table (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (scan_en),
    .tick        (tick),
    .age_limit   (age_limit),
    .lookup_key  (op_seq),
    .hit         (ev_hit),
    .full        (ev_full),
    .expire      (ev_expire),
    .read_oldest (ev_read_oldest),
    /* verilator lint_off PINCONNECTEMPTY */
    // A paired event carries the sequence number of its descriptor.
    .read_key    (),
    /* verilator lint_on PINCONNECTEMPTY */
    .read_data   (ev_read_data),
    .remove      (ev_remove),
    .insert      (ev_insert),
    .insert_key  (op_seq),
    .insert_data ({op_time, op_tsf, op_chains, op_first, op_rx})
  );

  ftm_session_table #(
    .DATA_WIDTH (DESC_WIDTH)
  ) u_desc_table (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (scan_en),
    .tick        (tick),
    .age_limit   (age_limit),
    .lookup_key  (op_seq),
    .hit         (desc_hit),
    .full        (desc_full),
    .expire      (desc_expire),
    .read_oldest (desc_read_oldest),
    .read_key    (desc_read_key),
    .read_data   (desc_read_data),
    .remove      (desc_remove),
    .insert      (desc_insert),
    .insert_key  (op_seq),
    .insert_data ({op_session, op_slot, op_new})
  );

  // record RAMs, bits 127:0 and 255:128
  // Each macro draws its clock power on every edge, enabled or not, so it is clocked only for its
  // accesses. The two RAMs have a gate each, so that each gate drives one macro's clock pin.
  logic record_low_clk;
  logic record_high_clk;

  ftm_clock_gate u_record_low_gate (
    .clk     (clk),
    .en      (ram_ce | ~rst_n),
    .test_en (scan_en),
    .gclk    (record_low_clk)
  );

  ftm_clock_gate u_record_high_gate (
    .clk     (clk),
    .en      (ram_ce | ~rst_n),
    .test_en (scan_en),
    .gclk    (record_high_clk)
  );

  ftm_sram_256x128 u_record_low (
    .clk   (record_low_clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (record[127:0]),
    .rdata (rdata_low)
  );

  ftm_sram_256x128 u_record_high (
    .clk   (record_high_clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (record[255:128]),
    .rdata (rdata_high)
  );

  // record fields
  assign rec_shift = record[51:48];
  assign rec_errors = record[91:80];
  assign rec_mask = record[95:92];
  assign rec_state = record[127:96];
  assign sw_word = record[32*op_word +: 32];

  always_comb begin
    mask_base = op_new ? 4'b0000 : rec_mask;
    mask_next = mask_base;
    mask_next[op_slot] = 1'b1;
    for (int s = 0; s < 4; s++) begin
      slot_time[s] = (op_slot == s[1:0]) ? op_time[31:0] : record[128 + 32*s +: 32];
    end
    for (int b = 0; b < 4; b++) begin
      sw_merged[8*b +: 8] = op_wstrb[b] ? op_wdata[8*b +: 8] : sw_word[8*b +: 8];
    end
  end

  assign state_next = (rec_state == 32'd0) ? rtt : rec_state + step;

  // report word 0
  always_comb begin
    case (op_kind)
      OP_TIMESTAMP: report_kind = 4'd1;
      OP_PEER:      report_kind = 4'd2;
      default:      report_kind = 4'd3;
    endcase
    word0 = '0;
    word0[63:60] = report_kind;
    word0[59:52] = op_session;
    word0[51:50] = op_slot;
    word0[47:40] = op_seq;
    if (op_kind == OP_TIMESTAMP) begin
      word0[39:36] = op_chains;
      word0[35:34] = op_first;
      word0[33] = op_rx;
    end
    word0[32] = rtt_valid;
    word0[31:28] = rec_mask;
    word0[27:16] = rec_errors;
  end

  // sequence control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      ss_pending <= 1'b0;
      ss_ack <= 1'b0;
      rpt_wvalid <= 1'b0;
      rpt_dropped <= 1'b0;
      ev_aged <= 1'b0;
      desc_aged <= 1'b0;
    end else begin
      ss_ack <= 1'b0;
      rpt_dropped <= 1'b0;
      ev_aged <= 1'b0;
      desc_aged <= 1'b0;

      if (ss_req) begin
        ss_pending <= 1'b1;
      end else if (take_software) begin
        ss_pending <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (ev_take) begin
            state <= MATCH;
          end else if (take_desc_expire) begin
            desc_aged <= 1'b1;
            ram_addr <= desc_entry_session;
            ram_ce <= 1'b1;
            state <= READ;
          end else if (take_ev_expire) begin
            ev_aged <= 1'b1;
          end else if (take_software) begin
            ram_addr <= ss_addr[10:3];
            ram_ce <= 1'b1;
            state <= READ;
          end else if (desc_take) begin
            if (desc_data[63:62] == 2'd0) begin
              state <= MATCH;
            end else begin
              ram_addr <= desc_data[59:52];
              ram_ce <= 1'b1;
              state <= READ;
            end
          end
        end

        MATCH: begin
          state <= RESOLVE;
        end

        RESOLVE: begin
          if (op_from_event) begin
            if (desc_hit) begin
              ram_addr <= desc_entry_session;
              ram_ce <= 1'b1;
              state <= READ;
            end else begin
              ev_aged <= ev_full;
              state <= IDLE;
            end
          end else begin
            if (ev_hit) begin
              ram_addr <= op_session;
              ram_ce <= 1'b1;
              state <= READ;
            end else if (desc_full) begin
              desc_aged <= 1'b1;
              ram_addr <= desc_entry_session;
              ram_ce <= 1'b1;
              state <= READ;
            end else begin
              state <= IDLE;
            end
          end
        end

        READ: begin
          ram_ce <= 1'b0;
          state <= CAPTURE;
        end

        CAPTURE: begin
          state <= MERGE;
        end

        MERGE: begin
          state <= RTT;
        end

        RTT: begin
          state <= SHIFT;
        end

        SHIFT: begin
          state <= FILTER;
        end

        FILTER: begin
          ram_ce <= op_write;
          ram_we <= op_write;
          rpt_wvalid <= op_report && rpt_space;
          rpt_dropped <= op_report && !rpt_space;
          state <= WRITE;
        end

        WRITE: begin
          ram_ce <= 1'b0;
          ram_we <= 1'b0;
          ss_ack <= !op_report;
          state <= WORD1;
        end

        WORD1: begin
          state <= WORD2;
        end

        WORD2: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // word 3 leaves in the first idle cycle
      if (state == IDLE) begin
        rpt_wvalid <= 1'b0;
      end
    end
  end

  // operation fields
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        if (ev_take) begin
          op_kind <= OP_TIMESTAMP;
          op_from_event <= 1'b1;
          op_seq <= ev_seq;
          op_time <= ev_time;
          op_tsf <= ev_tsf;
          op_chains <= ev_chains;
          op_first <= ev_first;
          op_rx <= ev_rx;
          op_report <= 1'b1;
          op_write <= 1'b1;
        end else if (take_desc_expire) begin
          op_kind <= OP_ERROR;
          op_seq <= desc_read_key;
          op_session <= desc_entry_session;
          op_slot <= desc_entry_slot;
          op_report <= 1'b1;
          op_write <= 1'b1;
        end else if (take_software) begin
          op_kind <= ss_write ? OP_SW_WRITE : OP_SW_READ;
          op_report <= 1'b0;
          op_write <= ss_write;
          op_word <= ss_addr[2:0];
          op_wdata <= ss_wdata;
          op_wstrb <= ss_wstrb;
        end else if (desc_take) begin
          case (desc_data[63:62])
            2'd0: op_kind <= OP_TIMESTAMP;
            2'd1: op_kind <= OP_PEER;
            default: op_kind <= OP_ERROR;
          endcase
          op_from_event <= 1'b0;
          op_seq <= desc_data[47:40];
          op_session <= desc_data[59:52];
          op_slot <= desc_data[61:60];
          op_new <= desc_data[48];
          op_time <= {32'd0, desc_data[31:0]};
          op_report <= 1'b1;
          op_write <= 1'b1;
        end
      end

      RESOLVE: begin
        if (op_from_event) begin
          op_session <= desc_entry_session;
          op_slot <= desc_entry_slot;
          op_new <= desc_entry_new;
        end else if (ev_hit) begin
          {op_time, op_tsf, op_chains, op_first, op_rx} <= ev_read_data;
        end else begin
          op_kind <= OP_ERROR;
          op_seq <= desc_read_key;
          op_session <= desc_entry_session;
          op_slot <= desc_entry_slot;
        end
      end

      default: begin
      end
    endcase
  end

  // record datapath
  always_ff @(posedge clk) begin
    case (state)
      CAPTURE: begin
        record <= {rdata_high, rdata_low};
      end

      MERGE: begin
        ss_rdata <= sw_word;
        rtt_valid <= 1'b0;
        diff_late <= slot_time[3] - slot_time[0];
        diff_peer <= slot_time[2] - slot_time[1];
        case (op_kind)
          OP_TIMESTAMP, OP_PEER: begin
            for (int s = 0; s < 4; s++) begin
              if (op_slot == s[1:0]) begin
                record[128 + 32*s +: 32] <= op_time[31:0];
              end
            end
            record[95:92] <= (mask_next == 4'b1111) ? 4'b0000 : mask_next;
            rtt_valid <= (mask_next == 4'b1111);
          end
          OP_ERROR: begin
            if (rec_errors != 12'hFFF) begin
              record[91:80] <= rec_errors + 12'd1;
            end
          end
          OP_SW_WRITE: begin
            for (int w = 0; w < 8; w++) begin
              if (op_word == w[2:0]) begin
                record[32*w +: 32] <= sw_merged;
              end
            end
          end
          default: begin
          end
        endcase
      end

      RTT: begin
        rtt <= diff_late - diff_peer;
        step <= diff_late - diff_peer - rec_state;
      end

      SHIFT: begin
        step <= $signed(step) >>> rec_shift;
      end

      FILTER: begin
        if (rtt_valid) begin
          record[127:96] <= state_next;
        end
        rpt_wdata <= word0;
      end

      WRITE: begin
        rpt_wdata <= (op_kind == OP_ERROR) ? 64'd0 : op_time;
      end

      WORD1: begin
        rpt_wdata <= (op_kind == OP_TIMESTAMP) ? op_tsf : 64'd0;
      end

      WORD2: begin
        rpt_wdata <= {rtt_valid ? rtt : 32'd0, rec_state};
      end

      default: begin
      end
    endcase
  end

endmodule
