// Unit bench of both SRAM wrappers: functional traffic, a short test sequence through the
// collars, the result chain, and the clock gate.
`timescale 1ns/1ps
module sram_wrapper_tb;
  import mbist_pkg::*;

  logic clk = 1'b0;
  logic rst;
  always #0.5 clk = ~clk;

  int errors = 0;

  // bank wrapper
  logic        wr_en;
  logic [6:0]  wr_addr;
  logic [7:0]  wr_byte_en;
  logic [63:0] wr_data;
  logic        rd_en;
  logic [6:0]  rd_addr;
  logic [63:0] rd_data;

  // table wrapper
  logic        t_en;
  logic        t_we;
  logic [7:0]  t_addr;
  logic [31:0] t_wr_data;
  logic [31:0] t_rd_data;

  logic [CMD_W-1:0] mbist_cmd;
  logic        chain_shift;
  logic        chain_mid;
  logic        chain_out;
  logic        test_mode;

  // chain: table collar feeds the bank collar, whose output leaves first
  sram_128x64_2p u_bank (
    .clk(clk), .rst(rst),
    .wr_en(wr_en), .wr_addr(wr_addr), .wr_byte_en(wr_byte_en), .wr_data(wr_data),
    .rd_en(rd_en), .rd_addr(rd_addr), .rd_data(rd_data),
    .mbist_cmd(mbist_cmd), .mbist_chain_shift(chain_shift), .mbist_chain_in(chain_mid),
    .mbist_chain_out(chain_out), .test_mode(test_mode)
  );

  sram_256x32_1p u_table (
    .clk(clk), .rst(rst),
    .en(t_en), .we(t_we), .addr(t_addr), .wr_data(t_wr_data), .rd_data(t_rd_data),
    .mbist_cmd(mbist_cmd), .mbist_chain_shift(chain_shift), .mbist_chain_in(1'b0),
    .mbist_chain_out(chain_mid), .test_mode(test_mode)
  );

  // clock gate
  logic gate_enable;
  logic scan_en;
  logic gated_clk;
  int   gated_edges;

  clock_gate u_gate (
    .clk(clk), .enable(gate_enable), .scan_en(scan_en), .test_mode(test_mode), .gated_clk(gated_clk)
  );

  always @(posedge gated_clk) gated_edges++;

  // reference contents
  logic [63:0] bank_ref [0:127];
  logic [63:0] bank_known [0:127];
  logic [31:0] table_ref [0:255];

  task automatic idle_ports();
    wr_en = 0;
    rd_en = 0;
    t_en = 0;
    t_we = 0;
  endtask

  function automatic logic [CMD_W-1:0] command(input bit write, input bit read, input bit data_even,
                                               input bit data_odd, input bit mask_even, input bit mask_odd,
                                               input bit two_port_only, input logic [7:0] address);
    logic [CMD_W-1:0] word;
    word = '0;
    word[CMD_ACTIVE] = 1'b1;
    word[CMD_WRITE] = write;
    word[CMD_READ] = read;
    word[CMD_DATA_EVEN] = data_even;
    word[CMD_DATA_ODD] = data_odd;
    word[CMD_MASK_EVEN] = mask_even;
    word[CMD_MASK_ODD] = mask_odd;
    word[CMD_TWO_PORT_ONLY] = two_port_only;
    word[CMD_ADDR_LSB +: CMD_ADDR_W] = address;
    return word;
  endfunction

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  task automatic shift_chain(output logic [17:0] bits);
    for (int i = 0; i < 18; i++) begin
      @(negedge clk);
      bits[17 - i] = chain_out;
      chain_shift = 1;
    end
    @(negedge clk);
    chain_shift = 0;
  endtask

  logic [17:0] chain_bits;
  logic [63:0] expected;

  initial begin
    rst = 1;
    test_mode = 0;
    scan_en = 0;
    gate_enable = 0;
    mbist_cmd = '0;
    chain_shift = 0;
    idle_ports();
    repeat (3) @(negedge clk);
    rst = 0;

    // functional bank traffic: masked writes, reads in the next cycle
    for (int a = 0; a < 128; a++) bank_known[a] = '0;
    for (int n = 0; n < 3000; n++) begin
      @(negedge clk);
      idle_ports();
      wr_en = $urandom_range(0, 1);
      wr_addr = $urandom_range(0, 127);
      wr_byte_en = $urandom;
      wr_data = {$urandom, $urandom};
      rd_en = $urandom_range(0, 1);
      rd_addr = $urandom_range(0, 127);
      if (rd_en && wr_en && rd_addr == wr_addr) rd_addr = rd_addr + 1;
      expected = bank_ref[rd_addr];
      for (int b = 0; b < 64; b++) if (!bank_known[rd_addr][b]) expected[b] = 1'bx;
      if (wr_en) begin
        for (int b = 0; b < 8; b++) begin
          if (wr_byte_en[b]) begin
            bank_ref[wr_addr][8 * b +: 8] = wr_data[8 * b +: 8];
            bank_known[wr_addr][8 * b +: 8] = 8'hff;
          end
        end
      end
      if (rd_en) begin
        @(negedge clk);
        idle_ports();
        check(rd_data === expected, $sformatf("bank read %0d: %h, expected %h", rd_addr, rd_data, expected));
      end
    end

    // functional table traffic
    for (int a = 0; a < 256; a++) begin
      @(negedge clk);
      t_en = 1;
      t_we = 1;
      t_addr = a;
      t_wr_data = $urandom;
      table_ref[a] = t_wr_data;
    end
    for (int n = 0; n < 1000; n++) begin
      @(negedge clk);
      t_en = 1;
      t_we = 0;
      t_addr = $urandom;
      @(negedge clk);
      t_en = 0;
      check(t_rd_data === table_ref[t_addr], $sformatf("table read %0d: %h", t_addr, t_rd_data));
    end
    idle_ports();

    // test mode keeps both macros idle
    @(negedge clk);
    wr_en = 1;
    wr_addr = 5;
    wr_byte_en = 8'hff;
    wr_data = 64'h5555aaaa3333cccc;
    bank_ref[5] = wr_data;
    @(negedge clk);
    test_mode = 1;
    wr_en = 1;
    wr_addr = 5;
    wr_byte_en = 8'hff;
    wr_data = '0;
    t_en = 1;
    t_we = 1;
    t_addr = 5;
    t_wr_data = '0;
    @(negedge clk);
    idle_ports();
    test_mode = 0;
    rd_en = 1;
    rd_addr = 5;
    t_en = 1;
    t_addr = 5;
    @(negedge clk);
    idle_ports();
    check(rd_data === bank_ref[5], "test mode wrote the bank");
    check(t_rd_data === table_ref[5], "test mode wrote the table");

    // collar: write ones everywhere, then read back with even bytes expected zero at address 3
    for (int a = 0; a < 256; a++) begin
      @(negedge clk);
      mbist_cmd = command(1, 0, 1, 1, 1, 1, 0, a);
    end
    for (int a = 0; a < 256; a++) begin
      @(negedge clk);
      mbist_cmd = command(0, 1, !(a == 3 || a == 200), 1, 1, 1, 0, a);
    end
    @(negedge clk);
    mbist_cmd = '0;
    repeat (4) @(negedge clk);
    shift_chain(chain_bits);
    check(chain_bits === {1'b1, 8'd3, 1'b1, 8'd3}, $sformatf("chain after first pass %h", chain_bits));

    // byte-mask pass on the bank only: ones under 0x55 over zeros
    for (int a = 0; a < 128; a++) begin
      @(negedge clk);
      mbist_cmd = command(1, 0, 0, 0, 1, 1, 0, a);
    end
    for (int a = 0; a < 128; a++) begin
      @(negedge clk);
      mbist_cmd = command(1, 0, 1, 1, 1, 0, 1, a);
    end
    for (int a = 0; a < 128; a++) begin
      @(negedge clk);
      mbist_cmd = command(0, 1, 1, 0, 0, 0, 1, a);
    end
    @(negedge clk);
    mbist_cmd = '0;
    repeat (4) @(negedge clk);
    shift_chain(chain_bits);
    check(chain_bits === {1'b0, 8'd0, 1'b0, 8'd0}, $sformatf("chain after mask pass %h", chain_bits));

    // a wrong expectation in the mask pass at address 77 must be seen by the bank only
    for (int a = 0; a < 128; a++) begin
      @(negedge clk);
      mbist_cmd = command(0, 1, 1, a == 77, 0, 0, 1, a);
    end
    @(negedge clk);
    mbist_cmd = '0;
    repeat (4) @(negedge clk);
    shift_chain(chain_bits);
    check(chain_bits === {1'b1, 8'd77, 1'b0, 8'd0}, $sformatf("chain after bad mask read %h", chain_bits));

    // functional path restored after the test
    @(negedge clk);
    wr_en = 1;
    wr_addr = 9;
    wr_byte_en = 8'h0f;
    wr_data = 64'h0123456789abcdef;
    @(negedge clk);
    idle_ports();
    rd_en = 1;
    rd_addr = 9;
    @(negedge clk);
    idle_ports();
    check(rd_data === 64'h00ff00ff89abcdef, $sformatf("functional read after test %h", rd_data));

    // clock gate: closed, open, forced open by scan_en and by test_mode
    gated_edges = 0;
    repeat (10) @(negedge clk);
    check(gated_edges == 0, "gate passed edges while closed");
    gate_enable = 1;
    repeat (10) @(negedge clk);
    check(gated_edges == 10, $sformatf("gate passed %0d of 10 edges", gated_edges));
    gate_enable = 0;
    scan_en = 1;
    repeat (5) @(negedge clk);
    scan_en = 0;
    test_mode = 1;
    repeat (5) @(negedge clk);
    test_mode = 0;
    repeat (5) @(negedge clk);
    check(gated_edges == 20, $sformatf("gate passed %0d of 20 edges in test", gated_edges));

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
