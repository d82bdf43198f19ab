// Parameter registers of the partition's four address generators.
// The reload streams the selected top table over the parameter bus. Bits [17:0] of every table
// word go into the four local table SRAMs, and bits [31:18] carry one 14-bit slot of the register
// image below, so a whole reload takes 256 table words and a few control writes. This file keeps
// the slots that all lanes share and the shares of its own lanes. Each AGU takes its own lane
// slots from the bus.
//
// Parameter bus
//
// | prm_addr     | data                                       | written by            |
// |--------------|--------------------------------------------|-----------------------|
// | 0x000-0x0ff  | table word: [17:0] table, [31:18] slot     | all four partitions   |
// | 0x100        | [1:0] partition number                     | one partition at once |
// | 0x101        | [0] tables valid, [1] loaded block         | all four partitions   |
//
// Register image, slot a is word a's bits [31:18]
//
// | slot      | fields                                                                     |
// |-----------|----------------------------------------------------------------------------|
// | 0         | [0] HSPA+, [1] eight lanes (LTE), [3:2] columns (0: p-1, 1: p, 2: p+1), [4] last-row exchange, [6:5] inter-row pattern (R 5, R 10, R 20 A, R 20 B) |
// | 1         | K                                                                          |
// | 2         | W                                                                          |
// | 3, 4      | p, p-1                                                                     |
// | 5         | C                                                                          |
// | 6         | [4:0] R, [9:5] rows left after the whole pruned rows                       |
// | 7         | matrix row of original row R-1                                             |
// | 8, 9      | LTE d2 and e4 in (bank, offset) form, [12:9] bank, [8:0] offset            |
// | 12+e      | original row e, as lane slots 3 to 5 (read back by the preprocessing unit) |
// | 32+2g     | pruning map, columns 16g to 16g+13                                         |
// | 33+2g     | [1:0] map columns 16g+14 and 16g+15, [10:2] pruned columns before 16g      |
// | 64+i      | matrix row i: [7:0] r of that row mod p-1                                  |
// | 128+8L+s  | lane L, see below                                                          |
//
// | lane slot | LTE                         | HSPA+                                          |
// |-----------|-----------------------------|------------------------------------------------|
// | 0         | pi(LW)                      | interleave start, [4:0] matrix row, [12:5] column |
// | 1         | first difference of pi      | interleave walk length, pruned positions included |
// | 2         | pi^-1(LW)                   | deinterleave start, [4:0] original row, [12:5] column |
// | 3, 4, 5   | differences 1 to 3 of pi^-1 | original rows r0 to r0+2 of the deinterleave run: [4:0] rank in the column, [12:5] r^-1 mod p-1, [13] partial row above |
// | 6         | share                       | share                                          |
//
// Top table (one SRAM per code block), word a:
//
// | bits    | HSPA+                                                    | LTE     |
// |---------|----------------------------------------------------------|---------|
// | [8:0]   | s(a), or s(a)-1 when C = p-1; 0 at a = p-1 and p at a = p when C = p+1 | 0 |
// | [17:9]  | log_v(a), or log_v(a+1) when C = p-1                     | 0       |
// | [31:18] | register image slot a                                    | slot a  |
//
// Slots and fields that the table above leaves out are 0.
module agu_params
  import ilv_pkg::*;
  import agu_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst,

  // parameter bus, registered at the partition's pin
  input  logic                                    prm_valid,
  input  logic [PRM_ADDR_W-1:0]                   prm_addr,
  input  logic [PRM_DATA_W-1:0]                   prm_data,

  // control
  output logic [1:0]                              partition_number,
  output logic                                    tables_valid,
  output logic                                    loaded_block,

  // block and shares of the own lanes
  output block_t                                  block,
  output logic [LANES_PER_PART-1:0][OFFSET_W-1:0] lane_share
);

  logic              word_write;
  logic [7:0]        slot;
  logic [13:0]       slot_data;
  logic [6:0]        flags;
  logic [12:0]       size;
  logic [8:0]        width;
  logic [8:0]        prime;
  logic [8:0]        modulus;
  logic [8:0]        columns;
  logic [9:0]        rows;
  logic [4:0]        last_row;
  logic [12:0]       lte_d2;
  logic [12:0]       lte_e4;
  logic [19:0][7:0]  row_r;
  logic [255:0]      prune_map;
  logic [15:0][8:0]  prune_count;

  assign word_write = prm_valid & (prm_addr[11:8] == PAGE_TABLE);
  assign slot = prm_addr[7:0];
  assign slot_data = prm_data[31:18];

  // control registers
  always_ff @(posedge clk) begin
    if (rst) begin
      partition_number <= 2'd0;
    end
    else if (prm_valid && prm_addr == {PAGE_CONTROL, CONTROL_PARTITION}) begin
      partition_number <= prm_data[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tables_valid <= 1'b0;
      loaded_block <= 1'b0;
    end
    else if (prm_valid && prm_addr == {PAGE_CONTROL, CONTROL_STATUS}) begin
      tables_valid <= prm_data[0];
      loaded_block <= prm_data[1];
    end
  end

  // block slots
  always_ff @(posedge clk) begin
    if (word_write) begin
      case (slot)
        8'd0: flags <= slot_data[6:0];
        8'd1: size <= slot_data[12:0];
        8'd2: width <= slot_data[8:0];
        8'd3: prime <= slot_data[8:0];
        8'd4: modulus <= slot_data[8:0];
        8'd5: columns <= slot_data[8:0];
        8'd6: rows <= slot_data[9:0];
        8'd7: last_row <= slot_data[4:0];
        8'd8: lte_d2 <= slot_data[12:0];
        8'd9: lte_e4 <= slot_data[12:0];
        default: begin
        end
      endcase
    end
  end

  // pruning map
  for (genvar g = 0; g < 16; g++) begin : g_map
    always_ff @(posedge clk) begin
      if (word_write && slot == 8'(SLOT_MAP + 2 * g)) begin
        prune_map[16 * g +: 14] <= slot_data;
      end
      if (word_write && slot == 8'(SLOT_MAP + 2 * g + 1)) begin
        prune_map[16 * g + 14 +: 2] <= slot_data[1:0];
        prune_count[g] <= slot_data[10:2];
      end
    end
  end

  // row file
  for (genvar i = 0; i < 20; i++) begin : g_row
    always_ff @(posedge clk) begin
      if (word_write && slot == 8'(SLOT_ROW + i)) begin
        row_r[i] <= slot_data[7:0];
      end
    end
  end

  assign block.hspa = flags[0];
  assign block.eight_lanes = flags[1];
  assign block.column_case = flags[3:2];
  assign block.exchange = flags[4];
  assign block.pattern = flags[6:5];
  assign block.size = size;
  assign block.width = width;
  assign block.prime = prime;
  assign block.modulus = modulus;
  assign block.columns = columns;
  assign block.rows = rows[4:0];
  assign block.rows_left = rows[9:5];
  assign block.last_row = last_row;
  assign block.lte_d2 = lte_d2;
  assign block.lte_e4 = lte_e4;
  assign block.row_r = row_r;
  assign block.prune_map = prune_map;
  assign block.prune_count = prune_count;

  // shares of the own lanes
  // Lane slots sit at 128 + 8 L + s, so bits [6:5] give the partition and [4:3] the local lane.
  for (genvar l = 0; l < LANES_PER_PART; l++) begin : g_share
    always_ff @(posedge clk) begin
      if (word_write && slot[7] && slot[6:5] == partition_number && slot[4:3] == 2'(l) && slot[2:0] == 3'd6) begin
        lane_share[l] <= slot_data[OFFSET_W-1:0];
      end
    end
  end

endmodule
