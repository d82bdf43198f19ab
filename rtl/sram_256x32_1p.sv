// Table SRAM: 256x32 single-port macro with its BIST collar.
// In test the collar select register switches the macro pins from the table logic to the
// registered MBIST command. Each test read is compared as a whole 32-bit word right at the
// macro output in the following cycle, and the first failure and its address are kept in a
// 9-bit result segment that shifts out on the result chain.
module sram_256x32_1p
  import mbist_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // port
  input  logic                  en,
  input  logic                  we,
  input  logic [7:0]            addr,
  input  logic [31:0]           wr_data,
  output logic [31:0]           rd_data,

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
  logic [7:0]           test_addr;
  logic                 compare_valid;
  logic                 expected_even;
  logic                 expected_odd;
  logic [7:0]           compare_addr;
  logic [RESULT_W-1:0]  result;
  logic                 command_for_macro;
  logic                 collar_start;
  logic [31:0]          test_word;
  logic [31:0]          expected_word;
  logic                 mismatch;
  logic                 new_fail;
  logic                 macro_ce;
  logic                 macro_we;
  logic [7:0]           macro_addr;
  logic [31:0]          macro_wdata;

  // command register
  // The byte-mask test is for the two-port banks only, so this collar skips it.
  assign command_for_macro = mbist_cmd[CMD_ACTIVE] & ~mbist_cmd[CMD_TWO_PORT_ONLY];

  always_ff @(posedge clk) begin
    if (rst) begin
      collar_select <= 1'b0;
      test_write <= 1'b0;
      test_read <= 1'b0;
    end
    else begin
      collar_select <= mbist_cmd[CMD_ACTIVE];
      test_write <= command_for_macro & mbist_cmd[CMD_WRITE];
      test_read <= command_for_macro & mbist_cmd[CMD_READ];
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
      assert (!(command_for_macro && (mbist_cmd[CMD_WRITE] || mbist_cmd[CMD_READ]))) else $error("collar select rises together with a test operation");
    end
  end

  always_ff @(posedge clk) begin
    test_data_even <= mbist_cmd[CMD_DATA_EVEN];
    test_data_odd <= mbist_cmd[CMD_DATA_ODD];
    test_addr <= mbist_cmd[CMD_ADDR_LSB +: CMD_ADDR_W];
  end

  // test background, even and odd bytes
  assign test_word = {2{{8{test_data_odd}}, {8{test_data_even}}}};

  // macro pins
  // The macro is kept idle in test mode so that scan shifting never writes it.
  assign macro_ce = ~test_mode & (collar_select ? (test_write | test_read) : en);
  assign macro_we = collar_select ? test_write : we;
  assign macro_addr = collar_select ? test_addr : addr;
  assign macro_wdata = collar_select ? test_word : wr_data;

  fakeram7_256x32 u_macro (
    .clk(clk),
    .ce_in(macro_ce),
    .we_in(macro_we),
    .addr_in(macro_addr),
    .wd_in(macro_wdata),
    .rd_out(rd_data)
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

  assign expected_word = {2{{8{expected_odd}}, {8{expected_even}}}};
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
      result <= {1'b1, compare_addr};
    end
  end

  assign mbist_chain_out = result[RESULT_W-1];

endmodule
