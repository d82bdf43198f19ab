// Bank SRAM: 128x64 masked two-port macro with its BIST collar.
// In test the collar select register switches the macro pins from the datapath to the
// registered MBIST command. Each test read is compared as a whole 64-bit word right at the
// macro output in the following cycle, and the first failure and its address are kept in a
// 9-bit result segment that shifts out on the partition's result chain.
module sram_128x64_2p
  import mbist_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // write port
  input  logic                  wr_en,
  input  logic [6:0]            wr_addr,
  input  logic [7:0]            wr_byte_en,
  input  logic [63:0]           wr_data,

  // read port
  input  logic                  rd_en,
  input  logic [6:0]            rd_addr,
  output logic [63:0]           rd_data,

  // BIST
  input  logic [CMD_W-1:0]      mbist_cmd,
  input  logic                  mbist_chain_shift,
  input  logic                  mbist_chain_in,
  output logic                  mbist_chain_out,
  input  logic                  test_mode
);

  logic                 collar_select;
  logic                 test_write;
  logic                 test_read;
  logic                 test_data_even;
  logic                 test_data_odd;
  logic                 test_mask_even;
  logic                 test_mask_odd;
  logic [6:0]           test_addr;
  logic                 compare_valid;
  logic                 expected_even;
  logic                 expected_odd;
  logic [6:0]           compare_addr;
  logic [RESULT_W-1:0]  result;
  logic                 command_in_range;
  logic                 collar_start;
  logic [63:0]          test_word;
  logic [63:0]          test_mask;
  logic [63:0]          expected_word;
  logic [63:0]          functional_mask;
  logic                 mismatch;
  logic                 new_fail;
  logic                 macro_wen;
  logic                 macro_ren;
  logic [6:0]           macro_waddr;
  logic [6:0]           macro_raddr;
  logic [63:0]          macro_wdata;
  logic [63:0]          macro_wmask;

  // command register
  // Addresses 128 to 255 of the shared sequence fall outside this macro and are skipped.
  assign command_in_range = mbist_cmd[CMD_ACTIVE] & ~mbist_cmd[CMD_ADDR_LSB + CMD_ADDR_W - 1];

  always_ff @(posedge clk) begin
    if (rst) begin
      collar_select <= 1'b0;
      test_write <= 1'b0;
      test_read <= 1'b0;
    end
    else begin
      collar_select <= mbist_cmd[CMD_ACTIVE];
      test_write <= command_in_range & mbist_cmd[CMD_WRITE];
      test_read <= command_in_range & mbist_cmd[CMD_READ];
    end
  end

  // select before operation
  // The func and mbist constraints hold collar_select constant, so the macro pins may
  // switch sides only in a cycle in which the collar issues no test operation.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
    else if (reset_seen && mbist_cmd[CMD_ACTIVE] && !collar_select) begin
      assert (!(command_in_range && (mbist_cmd[CMD_WRITE] || mbist_cmd[CMD_READ]))) else $error("collar select rises together with a test operation");
    end
  end

  always_ff @(posedge clk) begin
    test_data_even <= mbist_cmd[CMD_DATA_EVEN];
    test_data_odd <= mbist_cmd[CMD_DATA_ODD];
    test_mask_even <= mbist_cmd[CMD_MASK_EVEN];
    test_mask_odd <= mbist_cmd[CMD_MASK_ODD];
    test_addr <= mbist_cmd[CMD_ADDR_LSB +: 7];
  end

  // test background, even and odd bytes
  assign test_word = {4{{8{test_data_odd}}, {8{test_data_even}}}};
  assign test_mask = {4{{8{test_mask_odd}}, {8{test_mask_even}}}};

  // macro pins
  // The macro is kept idle in test mode so that scan shifting never writes it.
  for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : g_mask
    assign functional_mask[8 * byte_index +: 8] = {8{wr_byte_en[byte_index]}};
  end

  assign macro_wen = ~test_mode & (collar_select ? test_write : wr_en);
  assign macro_waddr = collar_select ? test_addr : wr_addr;
  assign macro_wdata = collar_select ? test_word : wr_data;
  assign macro_wmask = collar_select ? test_mask : functional_mask;
  assign macro_ren = ~test_mode & (collar_select ? test_read : rd_en);
  assign macro_raddr = collar_select ? test_addr : rd_addr;

  fakeregfile_128x64 u_macro (
    .wclk(clk),
    .waddr_in(macro_waddr),
    .wen_in(macro_wen),
    .wdata_in(macro_wdata),
    .wmask_in(macro_wmask),
    .rclk(clk),
    .raddr_in(macro_raddr),
    .ren_in(macro_ren),
    .rdata_out(rd_data)
  );

  // compare stage
  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
    end
    else begin
      compare_valid <= test_read;
    end
  end

  always_ff @(posedge clk) begin
    expected_even <= test_data_even;
    expected_odd <= test_data_odd;
    compare_addr <= test_addr;
  end

  assign expected_word = {4{{8{expected_odd}}, {8{expected_even}}}};
  assign mismatch = |(rd_data ^ expected_word);
  assign new_fail = compare_valid & mismatch & ~result[RESULT_W-1];

  // result segment {fail, first failing address}
  assign collar_start = mbist_cmd[CMD_ACTIVE] & ~collar_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      result <= '0;
    end
    else if (mbist_chain_shift) begin
      result <= {result[RESULT_W-2:0], mbist_chain_in};
    end
    else if (collar_start) begin
      result <= '0;
    end
    else if (new_fail) begin
      result <= {1'b1, 1'b0, compare_addr};
    end
  end

  assign mbist_chain_out = result[RESULT_W-1];

endmodule
