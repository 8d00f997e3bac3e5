// Pending table of the session unit: eight keyed entries kept in arrival order.
// An 8 x 8 older-than relation (upper triangle stored) gives the oldest entry and the oldest
// entry with a matching key. Each entry counts age ticks, so only the oldest can be the first
// to expire. Lookup, oldest and expiry results are registered and lag the table by one or two
// cycles, so expiry is held off for two cycles after every insert or remove.
module ftm_session_table #(
  parameter int DATA_WIDTH = 11
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_en,
  input  logic                  tick,
  input  logic [15:0]           age_limit,
  input  logic [7:0]            lookup_key,
  output logic                  hit,
  output logic                  full,
  output logic                  expire,
  input  logic                  read_oldest,
  output logic [7:0]            read_key,
  output logic [DATA_WIDTH-1:0] read_data,
  input  logic                  remove,
  input  logic                  insert,
  input  logic [7:0]            insert_key,
  input  logic [DATA_WIDTH-1:0] insert_data
);

  localparam int ENTRIES = 8;

  logic [ENTRIES-1:0]    valid;
  logic [7:0]            key [ENTRIES];
  logic [DATA_WIDTH-1:0] data [ENTRIES];
  logic [16:0]           age [ENTRIES];
  logic [ENTRIES-1:0]    earlier [ENTRIES];

  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] oldest_match;
  logic [ENTRIES-1:0] oldest;
  logic [ENTRIES-1:0] first_free;
  logic [ENTRIES-1:0] insert_select;
  logic [ENTRIES-1:0] read_select;

  logic [ENTRIES-1:0] hit_select_q;
  logic               hit_q;
  logic [ENTRIES-1:0] oldest_q;
  logic [16:0]        oldest_age;
  logic               expire_q;
  logic [1:0]         changed_q;

  // older-than relation, entry i before entry j
  function automatic logic is_older(input logic [ENTRIES-1:0] upper [ENTRIES], input int i, input int j);
    if (i < j) begin
      return upper[i][j];
    end
    return !upper[j][i];
  endfunction

  // oldest match and oldest entry
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      match[i] = valid[i] && (key[i] == lookup_key);
    end
    for (int i = 0; i < ENTRIES; i++) begin
      oldest_match[i] = match[i];
      oldest[i] = valid[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != i) begin
          if (match[j] && is_older(earlier, j, i)) begin
            oldest_match[i] = 1'b0;
          end
          if (valid[j] && is_older(earlier, j, i)) begin
            oldest[i] = 1'b0;
          end
        end
      end
    end
  end

  // lowest free entry
  always_comb begin
    first_free = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        first_free = '0;
        first_free[i] = 1'b1;
      end
    end
  end

  assign full = &valid;
  assign insert_select = full ? oldest_q : first_free;
  assign read_select = read_oldest ? oldest_q : hit_select_q;

  // registered lookup and expiry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_q <= 1'b0;
      hit_select_q <= '0;
      oldest_q <= '0;
      expire_q <= 1'b0;
      changed_q <= '0;
    end else begin
      hit_q <= |match;
      hit_select_q <= oldest_match;
      oldest_q <= oldest;
      expire_q <= (|oldest_q) && (age_limit != 16'd0) && (oldest_age > {1'b0, age_limit});
      changed_q <= {changed_q[0], insert || remove};
    end
  end

  assign hit = hit_q;
  assign expire = expire_q && !(|changed_q);

  always_comb begin
    oldest_age = '0;
    read_key = '0;
    read_data = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      oldest_age = oldest_age | (oldest_q[i] ? age[i] : 17'd0);
      read_key = read_key | (read_select[i] ? key[i] : 8'd0);
      read_data = read_data | (read_select[i] ? data[i] : {DATA_WIDTH{1'b0}});
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (insert && insert_select[i]) begin
          valid[i] <= 1'b1;
        end else if (remove && read_select[i]) begin
          valid[i] <= 1'b0;
        end
      end
    end
  end

  // Entry registers behind a gate
  // Keys, data, order and ages change only on an insert or an age tick, which come a few times in a
  // thousand cycles, so these registers are clocked only then. Open in reset and in shift.
  logic entry_clk;

  ftm_clock_gate u_entry_gate (
    .clk     (clk),
    .en      (insert | tick | ~rst_n),
    .test_en (test_en),
    .gclk    (entry_clk)
  );

  // the new entry becomes the youngest
  always_ff @(posedge entry_clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (insert && insert_select[i]) begin
        key[i] <= insert_key;
        data[i] <= insert_data;
        for (int j = 0; j < ENTRIES; j++) begin
          if (j < i) begin
            earlier[j][i] <= 1'b1;
          end
          if (j > i) begin
            earlier[i][j] <= 1'b0;
          end
        end
      end
    end
  end

  // age in ticks, saturating
  always_ff @(posedge entry_clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (insert && insert_select[i]) begin
        age[i] <= '0;
      end else if (tick && (age[i] != 17'h1FFFF)) begin
        age[i] <= age[i] + 17'd1;
      end
    end
  end

endmodule
