// Block parameters and parameter bus constants of the address generators
package agu_pkg;

  typedef struct packed {
    logic              hspa;
    logic              eight_lanes;
    logic [1:0]        column_case;
    logic              exchange;
    logic [1:0]        pattern;
    logic [12:0]       size;
    logic [8:0]        width;
    logic [8:0]        prime;
    logic [8:0]        modulus;
    logic [8:0]        columns;
    logic [4:0]        rows;
    logic [4:0]        rows_left;
    logic [4:0]        last_row;
    logic [12:0]       lte_d2;
    logic [12:0]       lte_e4;
    logic [19:0][7:0]  row_r;
    logic [255:0]      prune_map;
    logic [15:0][8:0]  prune_count;
  } block_t;

  // columns of the HSPA+ matrix against p
  localparam logic [1:0] COLUMNS_P_MINUS_1 = 2'd0;
  localparam logic [1:0] COLUMNS_P = 2'd1;
  localparam logic [1:0] COLUMNS_P_PLUS_1 = 2'd2;

  // parameter bus pages
  localparam logic [3:0] PAGE_TABLE = 4'h0;
  localparam logic [3:0] PAGE_CONTROL = 4'h1;
  localparam logic [7:0] CONTROL_PARTITION = 8'h00;
  localparam logic [7:0] CONTROL_STATUS = 8'h01;

  // register image slots
  localparam int SLOT_ORIGINAL_ROW = 12;
  localparam int SLOT_MAP = 32;
  localparam int SLOT_ROW = 64;
  localparam int SLOT_LANE = 128;

endpackage
