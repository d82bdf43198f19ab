// Preprocessing unit: derives the top table of each code block from K (and, for LTE, the
// forward differences of the CONFIG packet). The table holds the register image that the
// partitions' parameter files describe, and for HSPA+ the base sequence and its logarithm in
// bits [17:0]. We work serially and mostly read-modify-write the table, one field at a time:
// HSPA+ derives R, p, C and W, writes s and log, the row data, the pruning map and the lane
// start states from a walk over the whole matrix; LTE walks both polynomials once over x.
module preproc
  import ilv_pkg::*;
  import agu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // CONFIG record
  input  logic                  start,
  input  logic                  standard,
  input  logic                  two_blocks,
  input  logic [1:0][K_W-1:0]   k,
  input  logic [1:0][K_W-1:0]   d1,
  input  logic [1:0][K_W-1:0]   d2,
  input  logic [1:0][K_W-1:0]   e1,
  input  logic [1:0][K_W-1:0]   e2,
  input  logic [1:0][K_W-1:0]   e3,
  input  logic [1:0][K_W-1:0]   e4,
  output logic                  done,
  output logic                  busy,

  // top tables
  output logic                  table_en,
  output logic                  table_we,
  output logic                  table_block,
  output logic [7:0]            table_addr,
  output logic [31:0]           table_wr_data,
  input  logic [1:0][31:0]      table_rd_data
);

  // fields of a read-modify-write
  localparam logic [1:0] FIELD_NONE = 2'd0;
  localparam logic [1:0] FIELD_LOG = 2'd1;
  localparam logic [1:0] FIELD_SLOT = 2'd2;

  typedef enum logic [5:0] {
    IDLE,
    BLOCK,
    LTE_CLEAR,
    LTE_CONVERT,
    LTE_CONVERT_WAIT,
    LTE_GLOBAL,
    LTE_WALK,
    LTE_LANE,
    HSPA_PRIME,
    HSPA_COLUMNS,
    HSPA_ROWS,
    HSPA_WIDTH,
    HSPA_WIDTH_MOD,
    HSPA_WIDTH_CHECK,
    HSPA_BASE,
    HSPA_BASE_NEXT,
    HSPA_LOG,
    HSPA_LOG_NEXT,
    HSPA_LOG_BASE,
    HSPA_ROW,
    HSPA_ROW_TEST,
    HSPA_ROW_REDUCE,
    HSPA_ROW_START,
    HSPA_ROW_INVERSE,
    HSPA_ROW_WRITE,
    HSPA_ROW_ORIGINAL,
    HSPA_ROW_NEXT,
    HSPA_GLOBAL,
    HSPA_MAP,
    HSPA_MAP_BIT,
    HSPA_MAP_HIGH,
    HSPA_MAP_NEXT,
    HSPA_LANE,
    HSPA_LANE_READ,
    HSPA_LANE_WRITE,
    HSPA_LANE_NEXT,
    HSPA_WALK,
    HSPA_WALK_COLUMN,
    HSPA_WALK_STEP,
    HSPA_WALK_LENGTH,
    BLOCK_DONE,
    MERGE_READ,
    MERGE_WRITE,
    DIVIDE
  } state_t;

  state_t       state;
  state_t       resume;

  // block
  logic         block;
  logic         hspa;
  logic         two;
  logic [12:0]  size;
  logic [12:0]  block_size;
  logic [8:0]   width;
  logic         eight_lanes;

  // table access and the read-modify-write of one field
  logic [7:0]   merge_addr;
  logic [1:0]   merge_field;
  logic [13:0]  merge_value;
  logic [31:0]  merged;
  logic [31:0]  read_word;
  logic [31:0]  table_now;
  logic         direct_write;
  logic [7:0]   direct_addr;
  logic [31:0]  direct_data;

  // serial division
  logic         divide_start;
  logic [12:0]  divide_dividend;
  logic [8:0]   divide_divisor;
  logic [3:0]   divide_first;
  logic         divide_busy;
  logic [12:0]  quotient;
  logic [12:0]  remainder;

  // LTE
  logic [2:0]   index;
  logic [5:0][12:0] lte_value;
  logic [12:0]  lte_p;
  logic [12:0]  lte_d1;
  logic [12:0]  lte_q;
  logic [12:0]  lte_e1;
  logic [12:0]  lte_e2;
  logic [12:0]  lte_e3;
  logic [12:0]  lte_p_next;
  logic [12:0]  lte_d1_next;
  logic [12:0]  lte_q_next;
  logic [12:0]  lte_e1_next;
  logic [12:0]  lte_e2_next;
  logic [12:0]  lte_e3_next;
  logic [3:0]   walk_bank;
  logic [8:0]   walk_offset;
  logic         lane_written;
  logic [13:0]  lane_value;
  logic [13:0]  global_value;

  // HSPA+ block
  logic [4:0]   rows;
  logic [1:0]   pattern;
  logic [5:0]   prime_index;
  logic [8:0]   rom_prime;
  logic [4:0]   rom_root;
  logic [8:0]   prime;
  logic [4:0]   root;
  logic [8:0]   columns;
  logic [8:0]   modulus;
  logic [1:0]   column_case;
  logic         exchange;
  logic [4:0]   full_rows;
  logic [4:0]   partial_row;
  logic [8:0]   partial_columns;
  logic         partial;
  logic [2:0]   width_mod5;
  logic [12:0]  rows_times_p_plus_1;
  logic [12:0]  rows_times_p;
  logic [12:0]  rows_times_p_minus_1;
  logic [12:0]  rows_times_columns;

  // base sequence s(j) and its logarithm
  logic [8:0]   column;
  logic [8:0]   base;
  logic [8:0]   shift;
  logic [8:0]   column_value;

  // rows
  logic [4:0]   row;
  logic [4:0]   original;
  logic [8:0]   row_prime;
  logic [7:0]   row_r;
  logic [7:0]   inverse;
  logic [7:0]   product;
  logic [8:0]   product_sum;
  logic [4:0]   rank;
  logic         partial_seen;
  logic [4:0]   last_row;
  logic [7:0]   partial_r;

  // pruning map
  logic [7:0]   map_k;
  logic [8:0]   map_k_sum;
  logic [15:0]  map_bits;
  logic [8:0]   map_count;
  logic [4:0]   map_ones;

  // lane start states
  logic [4:0]   lane;
  logic [12:0]  lane_base;
  logic [8:0]   share;
  logic [4:0]   lane_row;
  logic [9:0]   lane_column;
  logic [2:0][13:0] lane_rows;
  logic [12:0]  remaining;

  // interleave walk
  logic [4:0]   walk_row;
  logic [4:0]   walk_original;
  logic [12:0]  walk_index;
  logic [12:0]  walk_position;
  logic [12:0]  start_position;
  logic [12:0]  start_slot;
  logic         map_bit;
  logic         pruned;

  preproc_divide u_divide (
    .clk(clk),
    .rst(rst),
    .start(divide_start),
    .dividend(divide_dividend),
    .divisor(divide_divisor),
    .first_step(divide_first),
    .busy(divide_busy),
    .quotient(quotient),
    .remainder(remainder)
  );

  preproc_primes u_primes (
    .index(prime_index),
    .prime(rom_prime),
    .root(rom_root)
  );

  agu_row_pattern u_pattern_row (
    .pattern(pattern),
    .row(row),
    .original_row(original)
  );

  agu_row_pattern u_pattern_walk (
    .pattern(pattern),
    .row(walk_row),
    .original_row(walk_original)
  );

  // LTE recurrences in (bank, offset) form
  agu_mixed_add u_add_p (.a(lte_p), .b(lte_d1), .width(width), .eight_lanes(eight_lanes), .sum(lte_p_next));
  agu_mixed_add u_add_d1 (.a(lte_d1), .b(lte_value[1]), .width(width), .eight_lanes(eight_lanes), .sum(lte_d1_next));
  agu_mixed_add u_add_q (.a(lte_q), .b(lte_e1), .width(width), .eight_lanes(eight_lanes), .sum(lte_q_next));
  agu_mixed_add u_add_e1 (.a(lte_e1), .b(lte_e2), .width(width), .eight_lanes(eight_lanes), .sum(lte_e1_next));
  agu_mixed_add u_add_e2 (.a(lte_e2), .b(lte_e3), .width(width), .eight_lanes(eight_lanes), .sum(lte_e2_next));
  agu_mixed_add u_add_e3 (.a(lte_e3), .b(lte_value[5]), .width(width), .eight_lanes(eight_lanes), .sum(lte_e3_next));

  // products of R, which is 5, 10 or 20
  function automatic logic [12:0] times_rows(input logic [4:0] r, input logic [8:0] value);
    logic [12:0] five;
    five = {2'b00, value, 2'b00} + {4'd0, value};
    if (r == 5'd5) begin
      return five;
    end
    if (r == 5'd10) begin
      return {five[11:0], 1'b0};
    end
    return {five[10:0], 2'b00};
  endfunction

  assign rows_times_p_plus_1 = times_rows(rows, rom_prime + 9'd1);
  assign rows_times_p = times_rows(rows, prime);
  assign rows_times_p_minus_1 = times_rows(rows, modulus);
  assign rows_times_columns = times_rows(rows, columns);

  assign table_now = block ? table_rd_data[1] : table_rd_data[0];
  assign block_size = block ? k[1] : k[0];
  assign shift = (column_case == COLUMNS_P_MINUS_1) ? 9'd1 : 9'd0;
  assign product_sum = {1'b0, product} + {1'b0, row_r};
  assign map_k_sum = {1'b0, map_k} + {1'b0, partial_r};
  assign remaining = size - lane_base;

  // column field of table word j during the first HSPA+ pass
  always_comb begin
    if (column <= modulus - 9'd1) begin
      column_value = base - shift;
    end
    else if (column == prime && column_case == COLUMNS_P_PLUS_1) begin
      column_value = prime;
    end
    else begin
      column_value = 9'd0;
    end
  end

  always_comb begin
    map_ones = 5'd0;
    for (int b = 0; b < 16; b++) begin
      map_ones = map_ones + 5'(map_bits[b]);
    end
  end

  // interleave walk: whole pruned rows and the pruned columns of the partial row
  assign pruned = (walk_original >= full_rows) | (partial & (walk_original == partial_row) & map_bit);

  // LTE lane slot and global slot values
  always_comb begin
    case (index)
      3'd0: lane_value = {1'b0, lte_p};
      3'd1: lane_value = {1'b0, lte_d1};
      3'd2: lane_value = {1'b0, lte_q};
      3'd3: lane_value = {1'b0, lte_e1};
      3'd4: lane_value = {1'b0, lte_e2};
      3'd5: lane_value = {1'b0, lte_e3};
      default: lane_value = {5'd0, width};
    endcase
  end

  always_comb begin
    case (index)
      3'd0: global_value = {12'd0, eight_lanes, 1'b0};
      3'd1: global_value = {1'b0, size};
      3'd2: global_value = {5'd0, width};
      3'd3: global_value = {1'b0, lte_value[1]};
      default: global_value = {1'b0, lte_value[5]};
    endcase
  end

  // table port
  always_comb begin
    case (merge_field)
      FIELD_SLOT: merged = {merge_value, table_now[17:0]};
      FIELD_LOG: merged = {table_now[31:18], merge_value[8:0], table_now[8:0]};
      default: merged = table_now;
    endcase
  end

  always_comb begin
    table_en = 1'b0;
    table_we = 1'b0;
    table_addr = merge_addr;
    table_wr_data = merged;
    if (direct_write) begin
      table_en = 1'b1;
      table_we = 1'b1;
      table_addr = direct_addr;
      table_wr_data = direct_data;
    end
    else if (state == MERGE_READ) begin
      table_en = 1'b1;
    end
    else if (state == MERGE_WRITE) begin
      table_en = 1'b1;
      table_we = 1'b1;
    end
  end

  assign table_block = block;

  always_comb begin
    direct_write = 1'b0;
    direct_addr = 8'd0;
    direct_data = 32'd0;
    case (state)
      LTE_CLEAR: begin
        direct_write = 1'b1;
        direct_addr = column[7:0];
      end
      LTE_GLOBAL: begin
        direct_write = 1'b1;
        direct_addr = (index <= 3'd2) ? {5'd0, index} : 8'(index) + 8'd5;
        direct_data = {global_value, 18'd0};
      end
      LTE_LANE: begin
        direct_write = 1'b1;
        direct_addr = 8'(SLOT_LANE) + {1'b0, walk_bank, index};
        direct_data = {lane_value, 18'd0};
      end
      HSPA_BASE: begin
        direct_write = 1'b1;
        direct_addr = column[7:0];
        direct_data = {23'd0, column_value};
      end
      default: begin
      end
    endcase
  end

  // sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      divide_start <= 1'b0;
    end
    else begin
      done <= 1'b0;
      divide_start <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            busy <= 1'b1;
            block <= 1'b0;
            hspa <= standard;
            two <= two_blocks;
            state <= BLOCK;
          end
        end

        BLOCK: begin
          size <= block_size;
          lte_value <= block ? {e4[1], e3[1], e2[1], e1[1], d2[1], d1[1]} : {e4[0], e3[0], e2[0], e1[0], d2[0], d1[0]};
          column <= 9'd0;
          index <= 3'd0;
          if (!hspa) begin
            eight_lanes <= block_size[3:0] != 4'd0;
            width <= (block_size[3:0] != 4'd0) ? block_size[11:3] : block_size[12:4];
            state <= LTE_CLEAR;
          end
          else begin
            eight_lanes <= 1'b0;
            prime_index <= 6'd0;
            if (block_size <= 13'd159) begin
              rows <= 5'd5;
              pattern <= 2'd0;
            end
            else if (block_size <= 13'd200 || (block_size >= 13'd481 && block_size <= 13'd530)) begin
              rows <= 5'd10;
              pattern <= 2'd1;
            end
            else begin
              rows <= 5'd20;
              pattern <= ((block_size >= 13'd2281 && block_size <= 13'd2480) || (block_size >= 13'd3161 && block_size <= 13'd3210)) ? 2'd2 : 2'd3;
            end
            state <= HSPA_PRIME;
          end
        end

        // LTE: clear, convert the differences, globals, then walk x with the lane captures
        LTE_CLEAR: begin
          column <= column + 9'd1;
          if (column == 9'd255) begin
            state <= LTE_CONVERT;
          end
        end

        LTE_CONVERT: begin
          divide_start <= 1'b1;
          divide_dividend <= lte_value[index];
          divide_divisor <= width;
          divide_first <= 4'd3;
          resume <= LTE_CONVERT_WAIT;
          state <= DIVIDE;
        end

        LTE_CONVERT_WAIT: begin
          lte_value[index] <= {quotient[3:0], remainder[8:0]};
          if (index == 3'd5) begin
            index <= 3'd0;
            state <= LTE_GLOBAL;
          end
          else begin
            index <= index + 3'd1;
            state <= LTE_CONVERT;
          end
        end

        LTE_GLOBAL: begin
          index <= index + 3'd1;
          if (index == 3'd4) begin
            index <= 3'd0;
            lte_p <= 13'd0;
            lte_d1 <= lte_value[0];
            lte_q <= 13'd0;
            lte_e1 <= lte_value[2];
            lte_e2 <= lte_value[3];
            lte_e3 <= lte_value[4];
            walk_bank <= 4'd0;
            walk_offset <= 9'd0;
            lane_written <= 1'b0;
            state <= LTE_WALK;
          end
        end

        LTE_WALK: begin
          if (walk_offset == 9'd0 && !lane_written) begin
            index <= 3'd0;
            state <= LTE_LANE;
          end
          else if (walk_bank == (eight_lanes ? 4'd7 : 4'd15)) begin
            state <= BLOCK_DONE;
          end
          else begin
            lte_p <= lte_p_next;
            lte_d1 <= lte_d1_next;
            lte_q <= lte_q_next;
            lte_e1 <= lte_e1_next;
            lte_e2 <= lte_e2_next;
            lte_e3 <= lte_e3_next;
            lane_written <= 1'b0;
            if (walk_offset == width - 9'd1) begin
              walk_offset <= 9'd0;
              walk_bank <= walk_bank + 4'd1;
            end
            else begin
              walk_offset <= walk_offset + 9'd1;
            end
          end
        end

        LTE_LANE: begin
          index <= index + 3'd1;
          if (index == 3'd6) begin
            lane_written <= 1'b1;
            state <= LTE_WALK;
          end
        end

        // HSPA+: p, C, the rows in use and W
        HSPA_PRIME: begin
          if (size >= 13'd481 && size <= 13'd530) begin
            prime <= 9'd53;
            root <= 5'd2;
            columns <= 9'd53;
            modulus <= 9'd52;
            column_case <= COLUMNS_P;
            state <= HSPA_ROWS;
          end
          else if (size <= rows_times_p_plus_1) begin
            prime <= rom_prime;
            root <= rom_root;
            modulus <= rom_prime - 9'd1;
            state <= HSPA_COLUMNS;
          end
          else begin
            prime_index <= prime_index + 6'd1;
          end
        end

        HSPA_COLUMNS: begin
          if (size <= rows_times_p_minus_1) begin
            columns <= modulus;
            column_case <= COLUMNS_P_MINUS_1;
          end
          else if (size <= rows_times_p) begin
            columns <= prime;
            column_case <= COLUMNS_P;
          end
          else begin
            columns <= prime + 9'd1;
            column_case <= COLUMNS_P_PLUS_1;
          end
          state <= HSPA_ROWS;
        end

        HSPA_ROWS: begin
          exchange <= (column_case == COLUMNS_P_PLUS_1) & (size == rows_times_columns);
          divide_start <= 1'b1;
          divide_dividend <= size;
          divide_divisor <= columns;
          divide_first <= 4'd4;
          resume <= HSPA_WIDTH;
          state <= DIVIDE;
        end

        HSPA_WIDTH: begin
          partial_row <= quotient[4:0];
          partial_columns <= remainder[8:0];
          partial <= remainder != 13'd0;
          full_rows <= quotient[4:0] + 5'(remainder != 13'd0);
          width <= 9'((size + 13'd15) >> 4);
          divide_start <= 1'b1;
          divide_dividend <= (size + 13'd15) >> 4;
          divide_divisor <= 9'd5;
          divide_first <= 4'd6;
          resume <= HSPA_WIDTH_MOD;
          state <= DIVIDE;
        end

        HSPA_WIDTH_MOD: begin
          width_mod5 <= remainder[2:0];
          state <= HSPA_WIDTH_CHECK;
        end

        HSPA_WIDTH_CHECK: begin
          if (width_mod5 != 3'd0 && (rows == 5'd5 || width[0])) begin
            column <= 9'd0;
            base <= 9'd1;
            state <= HSPA_BASE;
          end
          else begin
            width <= width + 9'd1;
            width_mod5 <= (width_mod5 == 3'd4) ? 3'd0 : width_mod5 + 3'd1;
          end
        end

        // first pass: the column field of every word, s(j) for j up to p-2
        HSPA_BASE: begin
          column <= column + 9'd1;
          if (column == 9'd255) begin
            column <= 9'd0;
            base <= 9'd1;
            state <= HSPA_LOG;
          end
          else if (column < modulus - 9'd1) begin
            divide_start <= 1'b1;
            divide_dividend <= 13'(base * root);
            divide_divisor <= prime;
            divide_first <= 4'd4;
            resume <= HSPA_BASE_NEXT;
            state <= DIVIDE;
          end
        end

        HSPA_BASE_NEXT: begin
          base <= remainder[8:0];
          state <= HSPA_BASE;
        end

        // second pass: log_v at the word of each s(j)
        HSPA_LOG: begin
          if (column == modulus) begin
            row <= 5'd0;
            rank <= 5'd0;
            partial_seen <= 1'b0;
            prime_index <= 6'd0;
            state <= HSPA_ROW;
          end
          else begin
            merge_addr <= 8'(base - shift);
            merge_field <= FIELD_LOG;
            merge_value <= 14'(column);
            resume <= HSPA_LOG_NEXT;
            state <= MERGE_READ;
          end
        end

        HSPA_LOG_NEXT: begin
          column <= column + 9'd1;
          divide_start <= 1'b1;
          divide_dividend <= 13'(base * root);
          divide_divisor <= prime;
          divide_first <= 4'd4;
          resume <= HSPA_LOG_BASE;
          state <= DIVIDE;
        end

        HSPA_LOG_BASE: begin
          base <= remainder[8:0];
          state <= HSPA_LOG;
        end

        // rows: q_i, r mod p-1 and its inverse, rank and partial flag of T(i)
        HSPA_ROW: begin
          if (row == 5'd0) begin
            row_prime <= 9'd1;
            state <= HSPA_ROW_REDUCE;
          end
          else begin
            row_prime <= rom_prime;
            divide_start <= 1'b1;
            divide_dividend <= 13'(modulus);
            divide_divisor <= rom_prime;
            divide_first <= 4'd5;
            resume <= HSPA_ROW_TEST;
            state <= DIVIDE;
          end
        end

        HSPA_ROW_TEST: begin
          prime_index <= prime_index + 6'd1;
          if (remainder == 13'd0) begin
            state <= HSPA_ROW;
          end
          else begin
            state <= HSPA_ROW_REDUCE;
          end
        end

        HSPA_ROW_REDUCE: begin
          divide_start <= 1'b1;
          divide_dividend <= 13'(row_prime);
          divide_divisor <= modulus;
          divide_first <= 4'd5;
          resume <= HSPA_ROW_START;
          state <= DIVIDE;
        end

        // r^-1 by trying every multiple, at most p-2 cycles
        HSPA_ROW_START: begin
          row_r <= remainder[7:0];
          product <= remainder[7:0];
          inverse <= 8'd1;
          state <= HSPA_ROW_INVERSE;
        end

        HSPA_ROW_INVERSE: begin
          if (product == 8'd1) begin
            state <= HSPA_ROW_WRITE;
          end
          else begin
            inverse <= inverse + 8'd1;
            product <= (product_sum >= modulus) ? 8'(product_sum - modulus) : product_sum[7:0];
          end
        end

        HSPA_ROW_WRITE: begin
          merge_addr <= 8'(SLOT_ROW) + {3'd0, row};
          merge_field <= FIELD_SLOT;
          merge_value <= {6'd0, row_r};
          resume <= HSPA_ROW_ORIGINAL;
          state <= MERGE_READ;
        end

        HSPA_ROW_ORIGINAL: begin
          merge_addr <= 8'(SLOT_ORIGINAL_ROW) + {3'd0, original};
          merge_field <= FIELD_SLOT;
          merge_value <= {partial_seen, inverse, rank};
          resume <= HSPA_ROW_NEXT;
          state <= MERGE_READ;
        end

        HSPA_ROW_NEXT: begin
          if (original < full_rows) begin
            rank <= rank + 5'd1;
          end
          if (partial && original == partial_row) begin
            partial_seen <= 1'b1;
            partial_r <= row_r;
          end
          if (original == rows - 5'd1) begin
            last_row <= row;
          end
          row <= row + 5'd1;
          index <= 3'd0;
          if (row == rows - 5'd1) begin
            state <= HSPA_GLOBAL;
          end
          else begin
            state <= HSPA_ROW;
          end
        end

        // global slots 0 to 7
        HSPA_GLOBAL: begin
          merge_addr <= {5'd0, index};
          merge_field <= FIELD_SLOT;
          case (index)
            3'd0: merge_value <= {7'd0, pattern, exchange, column_case, 2'b01};
            3'd1: merge_value <= {1'b0, size};
            3'd2: merge_value <= {5'd0, width};
            3'd3: merge_value <= {5'd0, prime};
            3'd4: merge_value <= {5'd0, modulus};
            3'd5: merge_value <= {5'd0, columns};
            3'd6: merge_value <= {4'd0, full_rows, rows};
            default: merge_value <= {9'd0, last_row};
          endcase
          index <= index + 3'd1;
          if (index == 3'd7) begin
            resume <= HSPA_MAP;
          end
          else begin
            resume <= HSPA_GLOBAL;
          end
          state <= MERGE_READ;
          column <= 9'd0;
          map_k <= 8'd0;
          map_bits <= 16'd0;
          map_count <= 9'd0;
        end

        // pruning map of the partial row, U(j) >= K mod C
        HSPA_MAP: begin
          if (!partial) begin
            lane <= 5'd0;
            lane_base <= 13'd0;
            lane_row <= 5'd0;
            lane_column <= 10'd0;
            state <= HSPA_LANE;
          end
          else if (column < columns) begin
            merge_addr <= (column <= modulus - 9'd1) ? map_k : column[7:0];
            merge_field <= FIELD_NONE;
            resume <= HSPA_MAP_BIT;
            state <= MERGE_READ;
          end
          else begin
            read_word <= 32'd0;
            state <= HSPA_MAP_BIT;
          end
        end

        HSPA_MAP_BIT: begin
          map_bits[column[3:0]] <= (column < columns) && (read_word[8:0] >= partial_columns);
          map_k <= (map_k_sum >= modulus) ? 8'(map_k_sum - modulus) : map_k_sum[7:0];
          if (column[3:0] == 4'd15) begin
            state <= HSPA_MAP_HIGH;
          end
          else begin
            state <= HSPA_MAP;
          end
          column <= column + 9'd1;
          if (column[3:0] == 4'd15) begin
            merge_addr <= 8'(SLOT_MAP) + {3'd0, column[7:4], 1'b0};
            merge_field <= FIELD_SLOT;
            merge_value <= map_bits[13:0];
            resume <= HSPA_MAP_HIGH;
            state <= MERGE_READ;
          end
        end

        HSPA_MAP_HIGH: begin
          merge_addr <= 8'(SLOT_MAP) + {3'd0, column[7:4] - 4'd1, 1'b1};
          merge_field <= FIELD_SLOT;
          merge_value <= {3'd0, map_count, map_bits[15:14]};
          resume <= HSPA_MAP_NEXT;
          state <= MERGE_READ;
        end

        HSPA_MAP_NEXT: begin
          map_count <= map_count + 9'(map_ones);
          map_bits <= 16'd0;
          if (column == 9'd256) begin
            lane <= 5'd0;
            lane_base <= 13'd0;
            lane_row <= 5'd0;
            lane_column <= 10'd0;
            state <= HSPA_LANE;
          end
          else begin
            state <= HSPA_MAP;
          end
        end

        // deinterleave start states, natural index L W at (L W / C, L W mod C)
        HSPA_LANE: begin
          if (lane == 5'd16 || lane_base >= size) begin
            lane <= 5'd0;
            lane_base <= 13'd0;
            share <= (size < 13'(width)) ? size[8:0] : width;
            walk_row <= 5'd0;
            column <= 9'd0;
            walk_index <= 13'd0;
            walk_position <= 13'd0;
            state <= HSPA_WALK;
          end
          else begin
            share <= (remaining < 13'(width)) ? remaining[8:0] : width;
            index <= 3'd0;
            state <= HSPA_LANE_READ;
          end
        end

        HSPA_LANE_READ: begin
          if (index != 3'd0) begin
            lane_rows[index - 3'd1] <= (lane_row + 5'(index) - 5'd1 < rows) ? read_word[31:18] : 14'd0;
          end
          if (index == 3'd3) begin
            index <= 3'd0;
            state <= HSPA_LANE_WRITE;
          end
          else begin
            merge_addr <= 8'(SLOT_ORIGINAL_ROW) + {3'd0, lane_row} + {5'd0, index};
            merge_field <= FIELD_NONE;
            index <= index + 3'd1;
            resume <= HSPA_LANE_READ;
            state <= MERGE_READ;
          end
        end

        HSPA_LANE_WRITE: begin
          merge_addr <= 8'(SLOT_LANE) + {lane[3:0], 3'd2} + {5'd0, index};
          merge_field <= FIELD_SLOT;
          case (index)
            3'd0: merge_value <= {1'b0, lane_column[7:0], lane_row};
            3'd1: merge_value <= lane_rows[0];
            3'd2: merge_value <= lane_rows[1];
            3'd3: merge_value <= lane_rows[2];
            default: merge_value <= {5'd0, share};
          endcase
          index <= index + 3'd1;
          if (index == 3'd4) begin
            resume <= HSPA_LANE_NEXT;
          end
          else begin
            resume <= HSPA_LANE_WRITE;
          end
          state <= MERGE_READ;
          if (index == 3'd4) begin
            lane_column <= lane_column + 10'(width);
          end
        end

        HSPA_LANE_NEXT: begin
          if (lane_column >= 10'(columns)) begin
            lane_column <= lane_column - 10'(columns);
            lane_row <= lane_row + 5'd1;
          end
          else begin
            lane <= lane + 5'd1;
            lane_base <= lane_base + 13'(width);
            state <= HSPA_LANE;
          end
        end

        // interleave start states and walk lengths, column by column over the matrix
        HSPA_WALK: begin
          if (lane == 5'd16 || share == 9'd0) begin
            state <= BLOCK_DONE;
          end
          else if (walk_row == 5'd0) begin
            merge_addr <= 8'(SLOT_MAP) + {3'd0, column[7:4], 1'b0} + {7'd0, column[3:0] >= 4'd14};
            merge_field <= FIELD_NONE;
            resume <= HSPA_WALK_COLUMN;
            state <= MERGE_READ;
          end
          else begin
            state <= HSPA_WALK_STEP;
          end
        end

        HSPA_WALK_COLUMN: begin
          map_bit <= (column[3:0] >= 4'd14) ? read_word[18 + column[3:0] - 4'd14] : read_word[18 + column[3:0]];
          state <= HSPA_WALK_STEP;
        end

        HSPA_WALK_STEP: begin
          walk_position <= walk_position + 13'd1;
          if (walk_row == rows - 5'd1) begin
            walk_row <= 5'd0;
            column <= column + 9'd1;
          end
          else begin
            walk_row <= walk_row + 5'd1;
          end
          state <= HSPA_WALK;
          if (!pruned) begin
            walk_index <= walk_index + 13'd1;
            if (walk_index == lane_base) begin
              start_position <= walk_position;
              start_slot <= {column[7:0], walk_row};
            end
            if (walk_index == lane_base + 13'(share) - 13'd1) begin
              merge_addr <= 8'(SLOT_LANE) + {lane[3:0], 3'd0};
              merge_field <= FIELD_SLOT;
              merge_value <= {1'b0, (walk_index == lane_base) ? {column[7:0], walk_row} : start_slot};
              resume <= HSPA_WALK_LENGTH;
              state <= MERGE_READ;
            end
          end
        end

        HSPA_WALK_LENGTH: begin
          merge_addr <= 8'(SLOT_LANE) + {lane[3:0], 3'd1};
          merge_field <= FIELD_SLOT;
          merge_value <= {1'b0, walk_position - start_position};
          resume <= HSPA_WALK;
          state <= MERGE_READ;
          lane <= lane + 5'd1;
          lane_base <= lane_base + 13'(width);
          share <= (size - lane_base - 13'(width) < 13'(width)) ? 9'(size - lane_base - 13'(width)) : width;
          if (lane_base + 13'(width) >= size) begin
            share <= 9'd0;
          end
        end

        BLOCK_DONE: begin
          if (two && !block) begin
            block <= 1'b1;
            state <= BLOCK;
          end
          else begin
            busy <= 1'b0;
            done <= 1'b1;
            state <= IDLE;
          end
        end

        // one field into one word
        MERGE_READ: begin
          state <= MERGE_WRITE;
        end

        MERGE_WRITE: begin
          read_word <= table_now;
          state <= resume;
        end

        DIVIDE: begin
          if (!divide_start && !divide_busy) begin
            state <= resume;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
