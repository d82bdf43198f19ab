// Address generator of one lane: the bank and offset of each value that the lane writes.
// LTE runs the polynomial by forward differences in (bank, offset) form, one address per cycle.
// HSPA+ walks the R x C matrix (column by column in the interleave direction, row by row in the
// deinterleave direction), reads its own copy of the prime-field table once per address, reduces
// j r or log r^-1 modulo p-1, forms the destination index and divides it by W in an eleven-stage
// pipeline that stalls as a whole on addr_ready. After each run the AGU goes on with the run it
// predicts, so that a start in that direction finds its first addresses queued. LTE predicts the
// opposite direction. HSPA+ always predicts the deinterleave direction, since a deinterleave run
// started cold is the slower of the two.
module agu_lane
  import ilv_pkg::*;
  import agu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  // place and parameters
  input  logic [1:0]                lane_index,
  input  logic [1:0]                partition_number,
  input  logic [OFFSET_W-1:0]       share,
  input  logic                      tables_valid,
  input  block_t                    block,

  // half-iteration
  input  logic                      start,
  input  logic                      dir,

  // parameter bus: table words and the own lane slots
  input  logic                      prm_valid,
  input  logic [PRM_ADDR_W-1:0]     prm_addr,
  input  logic [PRM_DATA_W-1:0]     prm_data,

  // addresses
  output logic                      addr_valid,
  output logic [BANK_W-1:0]         addr_bank,
  output logic [OFFSET_W-1:0]       addr_offset,
  input  logic                      addr_ready,
  output logic                      addr_flush,

  // BIST
  input  logic [MBIST_CMD_W-1:0]    mbist_cmd,
  input  logic                      mbist_chain_shift,
  input  logic                      mbist_chain_in,
  output logic                      mbist_chain_out,
  input  logic                      test_mode
);

  // block parameters
  logic               hspa;
  logic               eight_lanes;
  logic [1:0]         column_case;
  logic               exchange;
  logic [1:0]         pattern;
  logic [K_W-1:0]     size;
  logic [8:0]         width;
  logic [8:0]         prime;
  logic [8:0]         modulus;
  logic [8:0]         columns;
  logic [4:0]         rows;
  logic [4:0]         rows_left;
  logic [4:0]         last_row;
  logic [12:0]        lte_d2;
  logic [12:0]        lte_e4;
  logic [19:0][7:0]   row_r;
  logic [255:0]       prune_map;
  logic [15:0][8:0]   prune_count;

  // own lane slots and table writes
  logic               table_write;
  logic [5:0][13:0]   lane_slot;

  // run control
  logic         tables_valid_q;
  logic         gen_dir;
  logic         claimed;
  logic [9:0]   remaining;
  logic         pending;
  logic         pending_dir;
  logic         running;
  logic         advance;
  logic         emit;
  logic         last;
  logic         drain_wait;
  logic         tables_rise;
  logic         tables_fall;
  logic         start_match;
  logic         start_restart;
  logic         claimed_done;
  logic         load;
  logic         load_dir;
  logic         load_claimed;
  logic         flush;
  logic [9:0]   load_length;

  // walk and LTE state
  logic [4:0]   pos_row;
  logic [7:0]   pos_col;
  logic [1:0]   row_step;
  logic [13:0]  run_row;
  logic [12:0]  lte_p;
  logic [12:0]  lte_d1;
  logic [12:0]  lte_dd2;
  logic [12:0]  lte_d3;
  logic [12:0]  lte_d4;
  logic [12:0]  lte_p_next;
  logic [12:0]  lte_d1_next;
  logic [12:0]  lte_d2_next;
  logic [12:0]  lte_d3_next;

  // table port
  logic         table_read;
  logic [7:0]   read_addr;
  logic [31:0]  table_rd_data;
  logic [17:0]  table_live;
  logic [17:0]  table_hold;
  logic         table_held;
  logic [17:0]  table_now;

  // stage W
  logic         exchange_row;
  logic         beyond_table;
  logic         bypass_w;
  logic [7:0]   override_w;
  logic [7:0]   factor_w;

  // stage S1
  logic         s1_valid;
  logic         s1_dir;
  logic         s1_bypass;
  logic [4:0]   s1_row;
  logic [7:0]   s1_a;
  logic [7:0]   s1_b;
  logic [7:0]   s1_operand;

  // stage M, multiply
  logic         m_valid;
  logic         m_dir;
  logic         m_bypass;
  logic [4:0]   m_row;
  logic [7:0]   m_a;
  logic [7:0]   m_b;
  logic [15:0]  m_product;

  // stages S2 to S5, reduction modulo p-1
  logic         s2_valid;
  logic         s2_dir;
  logic         s2_bypass;
  logic [4:0]   s2_row;
  logic [15:0]  s2_rem;
  logic [15:0]  s2_reduced;
  logic         s3_valid;
  logic         s3_dir;
  logic         s3_bypass;
  logic [4:0]   s3_row;
  logic [14:0]  s3_rem;
  logic [15:0]  s3_reduced;
  logic         s4_valid;
  logic         s4_dir;
  logic         s4_bypass;
  logic [4:0]   s4_row;
  logic [12:0]  s4_rem;
  logic [15:0]  s4_reduced;
  logic         s5_valid;
  logic         s5_dir;
  logic         s5_bypass;
  logic [4:0]   s5_row;
  logic [10:0]  s5_rem;
  logic [15:0]  s5_reduced;

  // stage S6, pruning count of the deinterleave direction
  logic         s6_valid;
  logic         s6_dir;
  logic [4:0]   s6_row;
  logic [7:0]   s6_value;
  logic [3:0]   group;
  logic [15:0]  group_bits;
  logic [15:0]  group_below;
  logic [16:0]  group_mask;
  logic         partial_above;
  logic [4:0]   below_count;
  logic [12:0]  column_rows;
  logic [4:0]   original_row;

  // stage L1
  logic         l1_valid;
  logic         l1_dir;
  logic [4:0]   l1_row;
  logic [12:0]  l1_column_rows;
  logic [8:0]   l1_pruned;
  logic [13:0]  l1_run_row;
  logic [12:0]  l1_row_base;
  logic [12:0]  natural;
  logic [12:0]  interleaved;
  logic         padding;

  // stages L2 and D, division by W
  logic         l2_valid;
  logic [12:0]  l2_index;
  logic [1:0]   l2_quotient;
  logic [12:0]  l2_rem;
  logic         d_valid;
  logic [1:0]   d_quotient;
  logic [12:0]  d_rem;
  logic [3:0]   d_bank;
  logic [12:0]  d_offset;

  // output register
  logic         out_valid;
  logic [3:0]   out_bank;
  logic [8:0]   out_offset;

  // One restoring step of the reduction modulo p-1. The remainder is below m 2^(k+1), so only
  // bits k+9 to k take part in the compare.
  function automatic logic [15:0] reduce_step(input logic [15:0] value, input logic [8:0] m, input int k);
    logic [16:0] wide;
    logic [10:0] diff;
    wide = {1'b0, value};
    diff = {1'b0, wide[k +: 10]} - {2'b00, m};
    if (!diff[10]) begin
      wide[k +: 10] = diff[9:0];
    end
    return wide[15:0];
  endfunction

  // One restoring step of the division by W
  function automatic logic [13:0] divide_step(input logic [12:0] value, input logic [8:0] w, input int k);
    logic [13:0] diff;
    diff = {1'b0, value} - (14'(w) << k);
    if (diff[13]) begin
      return {1'b0, value};
    end
    return {1'b1, diff[12:0]};
  endfunction

  assign hspa = block.hspa;
  assign eight_lanes = block.eight_lanes;
  assign column_case = block.column_case;
  assign exchange = block.exchange;
  assign pattern = block.pattern;
  assign size = block.size;
  assign width = block.width;
  assign prime = block.prime;
  assign columns = block.columns;
  assign rows = block.rows;
  assign rows_left = block.rows_left;
  assign last_row = block.last_row;
  assign lte_d2 = block.lte_d2;
  assign lte_e4 = block.lte_e4;
  assign row_r = block.row_r;
  assign prune_map = block.prune_map;
  assign prune_count = block.prune_count;

  // A local copy of p-1 takes the fanout of the shared parameter register off the reduction.
  // The reload writes p-1 only while tables-valid is low and sets it again some 250 cycles later,
  // so the copy is current before the first item is emitted.
  always_ff @(posedge clk) begin
    modulus <= block.modulus;
  end

  // lane slots, 128 + 8 L + s with L = 4 partition + lane
  assign table_write = prm_valid & (prm_addr[11:8] == PAGE_TABLE);

  for (genvar k = 0; k < 6; k++) begin : g_slot
    always_ff @(posedge clk) begin
      if (table_write && prm_addr[7:0] == 8'(SLOT_LANE) + {1'b0, partition_number, lane_index, 3'(k)}) begin
        lane_slot[k] <= prm_data[31:18];
      end
    end
  end

  assign advance = ~out_valid | addr_ready;
  assign running = remaining != 10'd0;

  // run control
  // A deinterleave run of HSPA+ reads the table at its first stage, while an interleave item
  // reads it at S6, so a new deinterleave run waits for those items to pass S6.
  assign drain_wait = hspa & ~gen_dir & ((s1_valid & s1_dir) | (m_valid & m_dir) | (s2_valid & s2_dir) | (s3_valid & s3_dir) | (s4_valid & s4_dir) | (s5_valid & s5_dir) | (s6_valid & s6_dir));
  assign emit = tables_valid & running & advance & ~drain_wait;
  assign last = emit & (remaining == 10'd1);

  assign tables_rise = tables_valid & ~tables_valid_q;
  assign tables_fall = ~tables_valid & tables_valid_q;
  assign start_match = start & (dir == gen_dir) & ~claimed;
  assign start_restart = start & ~start_match;
  assign claimed_done = claimed & (~running | last);

  always_comb begin
    load = 1'b0;
    load_dir = 1'b0;
    load_claimed = 1'b0;
    flush = tables_fall;
    if (tables_rise) begin
      load = 1'b1;
      load_dir = start ? dir : pending & pending_dir;
      load_claimed = start | pending;
      flush = 1'b1;
    end
    else if (tables_valid && start_restart) begin
      load = 1'b1;
      load_dir = dir;
      load_claimed = 1'b1;
      flush = 1'b1;
    end
    else if (tables_valid && claimed_done) begin
      load = 1'b1;
      load_dir = hspa ? 1'b0 : ~gen_dir;
      load_claimed = 1'b0;
    end
  end

  always_comb begin
    if (hspa && load_dir) begin
      load_length = lane_slot[1][9:0];
    end
    else begin
      load_length = {1'b0, share};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tables_valid_q <= 1'b0;
      gen_dir <= 1'b0;
      claimed <= 1'b0;
      remaining <= '0;
      pending <= 1'b0;
      pending_dir <= 1'b0;
    end
    else begin
      tables_valid_q <= tables_valid;
      if (!tables_valid) begin
        remaining <= '0;
        claimed <= 1'b0;
        if (start) begin
          pending <= 1'b1;
          pending_dir <= dir;
        end
      end
      else if (load) begin
        gen_dir <= load_dir;
        claimed <= load_claimed;
        remaining <= load_length;
        pending <= 1'b0;
      end
      else begin
        if (start_match) begin
          claimed <= 1'b1;
        end
        if (emit) begin
          remaining <= remaining - 10'd1;
        end
      end
    end
  end

  // walk
  always_ff @(posedge clk) begin
    if (load) begin
      row_step <= 2'd0;
      if (load_dir) begin
        pos_row <= lane_slot[0][4:0];
        pos_col <= lane_slot[0][12:5];
      end
      else begin
        pos_row <= lane_slot[2][4:0];
        pos_col <= lane_slot[2][12:5];
      end
    end
    else if (emit && gen_dir) begin
      if (pos_row + 5'd1 == rows) begin
        pos_row <= 5'd0;
        pos_col <= pos_col + 8'd1;
      end
      else begin
        pos_row <= pos_row + 5'd1;
      end
    end
    else if (emit) begin
      if ({1'b0, pos_col} + 9'd1 == columns) begin
        pos_col <= 8'd0;
        pos_row <= pos_row + 5'd1;
        row_step <= row_step + 2'd1;
      end
      else begin
        pos_col <= pos_col + 8'd1;
      end
    end
  end

  // LTE differences
  assign lte_d4 = gen_dir ? 13'd0 : lte_e4;

  agu_mixed_add u_add_p (
    .a(lte_p),
    .b(lte_d1),
    .width(width),
    .eight_lanes(eight_lanes),
    .sum(lte_p_next)
  );

  agu_mixed_add u_add_d1 (
    .a(lte_d1),
    .b(lte_dd2),
    .width(width),
    .eight_lanes(eight_lanes),
    .sum(lte_d1_next)
  );

  agu_mixed_add u_add_d2 (
    .a(lte_dd2),
    .b(lte_d3),
    .width(width),
    .eight_lanes(eight_lanes),
    .sum(lte_d2_next)
  );

  agu_mixed_add u_add_d3 (
    .a(lte_d3),
    .b(lte_d4),
    .width(width),
    .eight_lanes(eight_lanes),
    .sum(lte_d3_next)
  );

  always_ff @(posedge clk) begin
    if (load && load_dir) begin
      lte_p <= lane_slot[0][12:0];
      lte_d1 <= lane_slot[1][12:0];
      lte_dd2 <= lte_d2;
      lte_d3 <= 13'd0;
    end
    else if (load) begin
      lte_p <= lane_slot[2][12:0];
      lte_d1 <= lane_slot[3][12:0];
      lte_dd2 <= lane_slot[4][12:0];
      lte_d3 <= lane_slot[5][12:0];
    end
    else if (emit && !hspa) begin
      lte_p <= lte_p_next;
      lte_d1 <= lte_d1_next;
      lte_dd2 <= lte_d2_next;
      lte_d3 <= lte_d3_next;
    end
  end

  // The deinterleave run of a lane spans at most three original rows, whose data are lane slots.
  always_comb begin
    case (row_step)
      2'd1: run_row = lane_slot[4];
      2'd2: run_row = lane_slot[5];
      default: run_row = lane_slot[3];
    endcase
  end

  always_comb begin
    case (l1_row[1:0])
      2'd1: l1_run_row = lane_slot[4];
      2'd2: l1_run_row = lane_slot[5];
      default: l1_run_row = lane_slot[3];
    endcase
  end

  // stage W, matrix position to operands
  // Columns p-1 and p, and the exchanged last row, bypass the reduction and carry the table word
  // or the column that the standard gives them.
  always_comb begin
    exchange_row = 1'b0;
    beyond_table = 1'b0;
    bypass_w = 1'b0;
    override_w = pos_col;
    factor_w = row_r[pos_row];
    if (gen_dir) begin
      exchange_row = exchange & (pos_row == last_row);
      beyond_table = (column_case != COLUMNS_P_MINUS_1) & ({1'b0, pos_col} >= modulus);
      bypass_w = beyond_table | (exchange_row & (pos_col == 8'd0));
      if (exchange_row && pos_col == 8'd0) begin
        override_w = prime[7:0];
      end
      else if (exchange_row && {1'b0, pos_col} == prime) begin
        override_w = 8'd0;
      end
    end
    else begin
      exchange_row = exchange & (pos_row == rows - 5'd1);
      factor_w = run_row[12:5];
      if (column_case != COLUMNS_P_MINUS_1 && pos_col == 8'd0) begin
        bypass_w = 1'b1;
        override_w = modulus[7:0];
      end
      else if (column_case == COLUMNS_P_PLUS_1 && {1'b0, pos_col} == prime) begin
        bypass_w = 1'b1;
        override_w = exchange_row ? 8'd0 : prime[7:0];
      end
      else if (exchange_row && pos_col == 8'd1) begin
        bypass_w = 1'b1;
        override_w = prime[7:0];
      end
    end
  end

  // table port
  // The macro output is not kept after the read cycle, so a stalled stage keeps its own copy.
  assign table_read = (emit & hspa & ~gen_dir) | (advance & s6_valid & s6_dir);
  assign read_addr = (s6_valid & s6_dir) ? s6_value : pos_col;
  assign table_live = table_rd_data[17:0];
  assign table_now = table_held ? table_hold : table_live;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      table_held <= 1'b0;
    end
    else begin
      table_held <= ~advance;
    end
  end

  always_ff @(posedge clk) begin
    if (!advance) begin
      table_hold <= table_now;
    end
  end

  sram_256x32_1p u_table (
    .clk(clk),
    .rst(rst),
    .en(table_write | table_read),
    .we(table_write),
    .addr(table_write ? prm_addr[7:0] : read_addr),
    .wr_data(prm_data),
    .rd_data(table_rd_data),
    .mbist_cmd(mbist_cmd),
    .mbist_chain_shift(mbist_chain_shift),
    .mbist_chain_in(mbist_chain_in),
    .mbist_chain_out(mbist_chain_out),
    .test_mode(test_mode)
  );

  // stage S1
  always_ff @(posedge clk) begin
    if (rst || flush || !tables_valid) begin
      s1_valid <= 1'b0;
    end
    else if (advance) begin
      s1_valid <= emit & hspa;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s1_dir <= gen_dir;
      s1_bypass <= bypass_w;
      s1_row <= gen_dir ? pos_row : {3'd0, row_step};
      s1_a <= override_w;
      s1_b <= bypass_w ? 8'd1 : factor_w;
    end
  end

  // The table output is registered before the multiply, which would not fit after the macro.
  assign s1_operand = (s1_dir | s1_bypass) ? s1_a : table_now[16:9];

  always_ff @(posedge clk) begin
    if (rst || flush || !tables_valid) begin
      m_valid <= 1'b0;
    end
    else if (advance) begin
      m_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      m_dir <= s1_dir;
      m_bypass <= s1_bypass;
      m_row <= s1_row;
      m_a <= s1_operand;
      m_b <= s1_b;
    end
  end

  assign m_product = m_a * m_b;

  // stages S2 to S5, two reduction steps each
  assign s2_reduced = s2_bypass ? s2_rem : reduce_step(reduce_step(s2_rem, modulus, 7), modulus, 6);
  assign s3_reduced = s3_bypass ? 16'(s3_rem) : reduce_step(reduce_step(16'(s3_rem), modulus, 5), modulus, 4);
  assign s4_reduced = s4_bypass ? 16'(s4_rem) : reduce_step(reduce_step(16'(s4_rem), modulus, 3), modulus, 2);
  assign s5_reduced = s5_bypass ? 16'(s5_rem) : reduce_step(reduce_step(16'(s5_rem), modulus, 1), modulus, 0);

  always_ff @(posedge clk) begin
    if (rst || flush || !tables_valid) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
    end
    else if (advance) begin
      s2_valid <= m_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s2_dir <= m_dir;
      s2_bypass <= m_bypass;
      s2_row <= m_row;
      s2_rem <= m_product;
      s3_dir <= s2_dir;
      s3_bypass <= s2_bypass;
      s3_row <= s2_row;
      s3_rem <= s2_reduced[14:0];
      s4_dir <= s3_dir;
      s4_bypass <= s3_bypass;
      s4_row <= s3_row;
      s4_rem <= s3_reduced[12:0];
      s5_dir <= s4_dir;
      s5_bypass <= s4_bypass;
      s5_row <= s4_row;
      s5_rem <= s4_reduced[10:0];
      s6_dir <= s5_dir;
      s6_row <= s5_row;
      s6_value <= s5_reduced[7:0];
    end
  end

  // stage S6, deinterleave column j to its pruning count and j (R - whole pruned rows)
  assign group = s6_value[7:4];
  assign group_bits = prune_map[16 * group +: 16];
  // With the partial row above, its position in column j is ahead too, so the mask takes bit j.
  assign partial_above = (s6_row[1:0] == 2'd0) ? lane_slot[3][13] : ((s6_row[1:0] == 2'd1) ? lane_slot[4][13] : lane_slot[5][13]);
  assign group_mask = (17'd1 << ({1'b0, s6_value[3:0]} + 5'(partial_above))) - 17'd1;
  assign group_below = group_bits & group_mask[15:0];
  assign column_rows = 13'(s6_value * rows_left);

  // The row base T(i) C is formed here, a stage ahead of its use, to keep the multiply out of
  // the padding compare in L1.
  agu_row_pattern u_row_pattern (
    .pattern(pattern),
    .row(s6_row),
    .original_row(original_row)
  );

  always_comb begin
    below_count = 5'd0;
    for (int b = 0; b < 16; b++) begin
      below_count = below_count + 5'(group_below[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush || !tables_valid) begin
      l1_valid <= 1'b0;
    end
    else if (advance) begin
      l1_valid <= s6_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      l1_dir <= s6_dir;
      l1_row <= s6_row;
      l1_column_rows <= column_rows;
      l1_pruned <= prune_count[group] + 9'(below_count);
      l1_row_base <= 13'(original_row * columns);
    end
  end

  // stage L1, destination index
  assign natural = l1_row_base + 13'(table_now[8:0]);
  assign padding = natural >= size;
  assign interleaved = l1_column_rows + 13'(l1_run_row[4:0]) - 13'(l1_pruned);

  always_ff @(posedge clk) begin
    if (rst || flush || !tables_valid) begin
      l2_valid <= 1'b0;
    end
    else if (advance) begin
      l2_valid <= l1_valid & ~(l1_dir & padding);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      l2_index <= l1_dir ? natural : interleaved;
    end
  end

  // stages L2 and D, bank = index / W
  always_comb begin
    logic [13:0] step3;
    logic [13:0] step2;
    step3 = divide_step(l2_index, width, 3);
    step2 = divide_step(step3[12:0], width, 2);
    l2_quotient = {step3[13], step2[13]};
    l2_rem = step2[12:0];
  end

  always_ff @(posedge clk) begin
    if (rst || flush || !tables_valid) begin
      d_valid <= 1'b0;
    end
    else if (advance) begin
      d_valid <= l2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      d_quotient <= l2_quotient;
      d_rem <= l2_rem;
    end
  end

  always_comb begin
    logic [13:0] step1;
    logic [13:0] step0;
    step1 = divide_step(d_rem, width, 1);
    step0 = divide_step(step1[12:0], width, 0);
    d_bank = {d_quotient, step1[13], step0[13]};
    d_offset = step0[12:0];
  end

  // output register
  always_ff @(posedge clk) begin
    if (rst || flush || !tables_valid) begin
      out_valid <= 1'b0;
    end
    else if (advance) begin
      out_valid <= hspa ? d_valid : (emit & ~hspa);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_bank <= hspa ? d_bank : lte_p[12:9];
      out_offset <= hspa ? d_offset[8:0] : lte_p[8:0];
    end
  end

  // The flush leaves the queue in the cycle of the start, so no address is offered with it.
  assign addr_valid = out_valid & ~flush;
  assign addr_bank = out_bank;
  assign addr_offset = out_offset;
  assign addr_flush = flush;

endmodule
