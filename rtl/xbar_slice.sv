// Crossbar slice of one bank: picks the broadcast requests addressed to the bank.
// A prefix count over the sixteen lanes gives each matching request its rank, and the
// request of rank k goes to write slot k of the bank FIFO, so the slots come out packed
// in lane order. The spine admits at most four requests per bank and cycle, so a fifth
// match cannot occur and ranks above three are not decoded.
module xbar_slice
  import ilv_pkg::*;
(
  input  logic [LANES*REQ_W-1:0]           requests,
  input  logic [BANK_W-1:0]                bank_id,
  output logic [3:0]                       slot_valid,
  output logic [3:0][OFFSET_W+VALUE_W-1:0] slot_entry
);

  localparam int ENTRY_W = OFFSET_W + VALUE_W;
  localparam int LIMIT = 4;
  localparam int LEVELS = $clog2(LANES);

  logic [LANES-1:0]             match;
  logic [ENTRY_W-1:0]           entry [LANES];
  logic [LIMIT-1:0]             prefix [LEVELS+1][LANES] /* verilator split_var */;
  logic [LIMIT-1:0]             rank [LANES];
  logic [LANES-1:0]             select [4];

  function automatic logic [LIMIT-1:0] merge(input logic [LIMIT-1:0] left, input logic [LIMIT-1:0] right);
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

  // bank match, request {valid, bank, offset, value}
  for (genvar lane = 0; lane < LANES; lane++) begin : g_match
    assign match[lane] = requests[REQ_W*lane + REQ_W - 1] & (requests[REQ_W*lane + ENTRY_W +: BANK_W] == bank_id);
    assign entry[lane] = requests[REQ_W*lane +: ENTRY_W];
    assign prefix[0][lane] = {{(LIMIT-1){1'b0}}, match[lane]};
  end

  // inclusive prefix count, Sklansky
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      localparam int PARTNER = (lane & ~((2 << level) - 1)) + (1 << level) - 1;
      if ((lane >> level) % 2 == 1) begin : g_merge
        assign prefix[level+1][lane] = merge(prefix[level][lane], prefix[level][PARTNER]);
      end
      else begin : g_pass
        assign prefix[level+1][lane] = prefix[level][lane];
      end
    end
  end

  // rank among the matches ahead
  assign rank[0] = '0;
  for (genvar lane = 1; lane < LANES; lane++) begin : g_rank
    assign rank[lane] = prefix[LEVELS][lane-1];
  end

  // slot select, one-hot per slot
  for (genvar lane = 0; lane < LANES; lane++) begin : g_select
    assign select[0][lane] = match[lane] & ~rank[lane][0];
    assign select[1][lane] = match[lane] & rank[lane][0] & ~rank[lane][1];
    assign select[2][lane] = match[lane] & rank[lane][1] & ~rank[lane][2];
    assign select[3][lane] = match[lane] & rank[lane][2];
  end

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_entry[slot] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        slot_entry[slot] = slot_entry[slot] | ({ENTRY_W{select[slot][lane]}} & entry[lane]);
      end
    end
  end

  assign slot_valid = prefix[LEVELS][LANES-1];

endmodule
