// Bank write buffer: DEPTH slots with valid bits, up to four writes in and one merged drain per cycle.
// New entries take the lowest free slots. Each cycle the drain picks the lowest valid slot and
// frees every valid entry of the same SRAM word with it, and one cycle later they leave as one
// byte-masked write. Every destination is written once per half-iteration, so two entries never
// share a byte and the order of the drains is free.
module bank_fifo
  import ilv_pkg::*;
#(
  parameter int DEPTH = FIFO_DEPTH,
  parameter int ENTRY_W = OFFSET_W + VALUE_W
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    test_mode,

  // packed write slots from the crossbar
  input  logic [3:0]              write_valid,
  input  logic [3:0][ENTRY_W-1:0] write_entry,

  // SRAM write, one cycle after the drain decision
  output logic                    drain_valid,
  output logic [OFFSET_W-4:0]     drain_word,
  output logic [7:0]              drain_byte_en,
  output logic [63:0]             drain_data,

  // at most one entry held
  output logic                    single
);

  localparam int LIMIT = 4;
  localparam int WORD_W = OFFSET_W - 3;
  localparam int LEVELS = $clog2(DEPTH);

  logic [DEPTH-1:0]             valid;
  logic [DEPTH-1:0]             valid_next;
  logic [DEPTH-1:0]             below;
  logic [DEPTH-1:0]             picked;
  logic [DEPTH-1:0]             match;
  logic [DEPTH-1:0]             free;
  logic [LIMIT-1:0]             prefix [LEVELS+1][DEPTH] /* verilator split_var */;
  logic [LIMIT-1:0]             free_rank [DEPTH];
  logic [DEPTH-1:0]             take [LIMIT];
  logic [DEPTH-1:0]             entry_load;
  logic [DEPTH-1:0]             entry_clk;
  logic [ENTRY_W-1:0]           entry_data [DEPTH];
  logic [ENTRY_W-1:0]           storage [DEPTH];
  logic [ENTRY_W-1:0]           picked_entry;
  logic [WORD_W-1:0]            picked_word;

  logic [DEPTH-1:0]             merge_slots;
  logic [VALUE_W-1:0]           lead_value;
  logic [2:0]                   lead_byte;
  logic [7:0]                   lead_select;
  logic [DEPTH-1:0][7:0]        byte_select;

  // lowest valid slot
  assign below[0] = 1'b0;
  for (genvar slot = 1; slot < DEPTH; slot++) begin : g_below
    assign below[slot] = below[slot-1] | valid[slot-1];
  end

  assign picked = valid & ~below;
  assign single = ~|(valid & below);

  always_comb begin
    picked_entry = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      picked_entry = picked_entry | ({ENTRY_W{picked[slot]}} & storage[slot]);
    end
  end

  // entries of the same word
  assign picked_word = picked_entry[VALUE_W + 3 +: WORD_W];

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_match
    assign match[slot] = valid[slot] & (storage[slot][VALUE_W + 3 +: WORD_W] == picked_word);
  end

  // free slots, ranked
  // The picked slot may be refilled at the next edge, because its entry is copied out at
  // that edge. The other merged slots are freed at the same edge, but a write can only
  // land in them one edge later, after the SRAM write has read them.
  assign free = ~valid | picked;

  function automatic logic [LIMIT-1:0] add_counts(input logic [LIMIT-1:0] left, input logic [LIMIT-1:0] right);
    logic [LIMIT:0] left_full;
    logic [LIMIT:0] right_full;
    logic [LIMIT-1:0] sum;
    left_full = {left, 1'b1};
    right_full = {right, 1'b1};
    for (int k = 1; k <= LIMIT; k++) begin
      sum[k-1] = 1'b0;
      for (int i = 0; i <= k; i++) begin
        sum[k-1] = sum[k-1] | (left_full[i] & right_full[k-i]);
      end
    end
    return sum;
  endfunction

  // inclusive prefix count of the free slots, Sklansky, saturated at four
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_free
    assign prefix[0][slot] = {{(LIMIT-1){1'b0}}, free[slot]};
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
      localparam int PARTNER = (slot & ~((2 << level) - 1)) + (1 << level) - 1;
      if ((slot >> level) % 2 == 1) begin : g_merge
        assign prefix[level+1][slot] = add_counts(prefix[level][slot], prefix[level][PARTNER]);
      end
      else begin : g_pass
        assign prefix[level+1][slot] = prefix[level][slot];
      end
    end
  end

  assign free_rank[0] = '0;
  for (genvar slot = 1; slot < DEPTH; slot++) begin : g_rank
    assign free_rank[slot] = prefix[LEVELS][slot-1];
  end

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_take
    assign take[0][slot] = free[slot] & ~free_rank[slot][0];
    assign take[1][slot] = free[slot] & free_rank[slot][0] & ~free_rank[slot][1];
    assign take[2][slot] = free[slot] & free_rank[slot][1] & ~free_rank[slot][2];
    assign take[3][slot] = free[slot] & free_rank[slot][2] & ~free_rank[slot][3];
  end

  // write k goes to the k-th free slot
  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      entry_load[slot] = 1'b0;
      entry_data[slot] = '0;
      for (int k = 0; k < LIMIT; k++) begin
        entry_load[slot] = entry_load[slot] | (write_valid[k] & take[k][slot]);
        entry_data[slot] = entry_data[slot] | ({ENTRY_W{take[k][slot]}} & write_entry[k]);
      end
    end
  end

  // storage, one clock gate per slot
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic [ENTRY_W-1:0] value;

    clock_gate u_gate (
      .clk(clk),
      .enable(entry_load[slot]),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .gated_clk(entry_clk[slot])
    );

    always_ff @(posedge entry_clk[slot]) begin
      value <= entry_data[slot];
    end

    assign storage[slot] = value;
  end

  // valid bits
  assign valid_next = entry_load | (valid & ~match);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end
    else begin
      valid <= valid_next;
    end
  end

  // drain register
  // The picked entry is copied here because its slot may be refilled at this edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_valid <= 1'b0;
      merge_slots <= '0;
    end
    else begin
      drain_valid <= |valid;
      merge_slots <= match & ~picked;
    end
  end

  always_ff @(posedge clk) begin
    if (|valid) begin
      drain_word <= picked_word;
      lead_value <= picked_entry[VALUE_W-1:0];
      lead_byte <= picked_entry[VALUE_W +: 3];
    end
  end

  // masked write word, each entry in the byte lane of its offset
  assign lead_select = 8'b1 << lead_byte;

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_select
    assign byte_select[slot] = {8{merge_slots[slot]}} & (8'b1 << storage[slot][VALUE_W +: 3]);
  end

  always_comb begin
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      drain_byte_en[byte_index] = lead_select[byte_index];
      drain_data[8*byte_index +: 8] = {VALUE_W{lead_select[byte_index]}} & lead_value;
      for (int slot = 0; slot < DEPTH; slot++) begin
        drain_byte_en[byte_index] = drain_byte_en[byte_index] | byte_select[slot][byte_index];
        drain_data[8*byte_index +: 8] = drain_data[8*byte_index +: 8] | ({VALUE_W{byte_select[slot][byte_index]}} & storage[slot][VALUE_W-1:0]);
      end
    end
  end

  // buffer checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int k = 0; k < LIMIT; k++) begin
        assert (!(write_valid[k] && !(|take[k]))) else $error("write buffer overflow");
        if (k > 0) begin
          assert (!(write_valid[k] && !write_valid[k-1])) else $error("write slots not packed");
        end
      end
      for (int slot = 0; slot < DEPTH; slot++) begin
        for (int other = slot + 1; other < DEPTH; other++) begin
          assert (!(valid[slot] && valid[other] && storage[slot][ENTRY_W-1:VALUE_W] == storage[other][ENTRY_W-1:VALUE_W]))
            else $error("two entries for one byte");
        end
      end
    end
  end

endmodule
