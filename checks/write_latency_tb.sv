// Edges from one accepted lane write to its bank's write buffer, probed inside the design
`timescale 1ns/1ps

module write_latency_tb;

  import ilv_pkg::*;

  localparam int TIMEOUT_CYCLES = 20000;
  localparam logic [7:0] MARK = 8'hA5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS_TOTAL-1:0] scan_in = '0;
  wire [SCAN_CHAINS_TOTAL-1:0] scan_out;
  logic cfg_in_valid = 1'b0;
  wire cfg_in_ready;
  logic [31:0] cfg_in_data = '0;
  logic cfg_in_last = 1'b0;
  wire cfg_out_valid;
  logic cfg_out_ready = 1'b1;
  wire [31:0] cfg_out_data;
  wire cfg_out_last;
  logic [LANES-1:0] lane_wr_valid = '0;
  logic [LANES*VALUE_W-1:0] lane_wr_value = '0;
  wire [LANES-1:0] lane_wr_ready;
  logic [LANES-1:0] lane_rd_en = '0;
  logic [LANES*OFFSET_W-1:0] lane_rd_offset = '0;
  wire [LANES*VALUE_W-1:0] lane_rd_data;
  wire [LANES-1:0] lane_rd_valid;
  logic lane_start = 1'b0;
  logic lane_dir = 1'b0;
  logic lane_block = 1'b0;
  wire lane_done;
  logic [PARTITIONS*LLR_W-1:0] llr_in = '0;
  wire [PARTITIONS*LLR_W-1:0] llr_out;

  interleaver_top dut (.*);

  always #0.5 clk = ~clk;

  // buffer inputs and SRAM writes of every bank
  logic [LANES-1:0] buffer_hit;
  logic [LANES-1:0] sram_hit;
  for (genvar part = 0; part < PARTITIONS; part++) begin : g_part
    for (genvar index = 0; index < LANES_PER_PART; index++) begin : g_bank
      localparam int BANK = LANES_PER_PART * part + index;
      logic [3:0] valid;
      logic [3:0][OFFSET_W+VALUE_W-1:0] entry;
      logic [7:0] byte_en;
      logic [63:0] data;
      logic drain;
      logic [3:0] slot_hit;
      logic [7:0] byte_hit;

      if (part == 0) begin : g_probe0
        assign valid = dut.u_partition0.g_bank[index].u_bank.u_fifo.write_valid;
        assign entry = dut.u_partition0.g_bank[index].u_bank.u_fifo.write_entry;
        assign drain = dut.u_partition0.g_bank[index].u_bank.u_fifo.drain_valid;
        assign byte_en = dut.u_partition0.g_bank[index].u_bank.u_fifo.drain_byte_en;
        assign data = dut.u_partition0.g_bank[index].u_bank.u_fifo.drain_data;
      end
      else if (part == 1) begin : g_probe1
        assign valid = dut.u_partition1.g_bank[index].u_bank.u_fifo.write_valid;
        assign entry = dut.u_partition1.g_bank[index].u_bank.u_fifo.write_entry;
        assign drain = dut.u_partition1.g_bank[index].u_bank.u_fifo.drain_valid;
        assign byte_en = dut.u_partition1.g_bank[index].u_bank.u_fifo.drain_byte_en;
        assign data = dut.u_partition1.g_bank[index].u_bank.u_fifo.drain_data;
      end
      else if (part == 2) begin : g_probe2
        assign valid = dut.u_partition2.g_bank[index].u_bank.u_fifo.write_valid;
        assign entry = dut.u_partition2.g_bank[index].u_bank.u_fifo.write_entry;
        assign drain = dut.u_partition2.g_bank[index].u_bank.u_fifo.drain_valid;
        assign byte_en = dut.u_partition2.g_bank[index].u_bank.u_fifo.drain_byte_en;
        assign data = dut.u_partition2.g_bank[index].u_bank.u_fifo.drain_data;
      end
      else if (part == 3) begin : g_probe3
        assign valid = dut.u_partition3.g_bank[index].u_bank.u_fifo.write_valid;
        assign entry = dut.u_partition3.g_bank[index].u_bank.u_fifo.write_entry;
        assign drain = dut.u_partition3.g_bank[index].u_bank.u_fifo.drain_valid;
        assign byte_en = dut.u_partition3.g_bank[index].u_bank.u_fifo.drain_byte_en;
        assign data = dut.u_partition3.g_bank[index].u_bank.u_fifo.drain_data;
      end
      for (genvar slot = 0; slot < 4; slot++) begin : g_slot
        assign slot_hit[slot] = valid[slot] & (entry[slot][VALUE_W-1:0] == MARK);
      end
      for (genvar lane_byte = 0; lane_byte < 8; lane_byte++) begin : g_byte
        assign byte_hit[lane_byte] = byte_en[lane_byte] & (data[8*lane_byte +: 8] == MARK);
      end
      assign buffer_hit[BANK] = |slot_hit;
      assign sram_hit[BANK] = drain & |byte_hit;
    end
  end

  // status words, for the log
  always @(posedge clk) begin
    if (cfg_out_valid && cfg_out_ready) begin
      $display("status word %08h%s", cfg_out_data, cfg_out_last ? " last" : "");
    end
  end

  logic [31:0] packet [0:63];
  int words;
  int cycle;
  int accepted_cycle;
  int buffer_cycle;
  int sram_cycle;
  string config_file;
  logic taken;

  initial begin
    if (!$value$plusargs("config=%s", config_file) || !$value$plusargs("words=%d", words)) begin
      $display("WRITE_LATENCY ERROR no +config=FILE +words=N");
      $finish;
    end
    if (words < 1 || words > 64) begin
      $display("WRITE_LATENCY ERROR packet of %0d words", words);
      $finish;
    end
    $readmemh(config_file, packet, 0, words - 1);

    // reset
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // CONFIG packet, then its CONFIG DONE
    for (int index = 0; index < words; index++) begin
      cfg_in_valid = 1'b1;
      cfg_in_data = packet[index];
      cfg_in_last = (index == words - 1);
      taken = 1'b0;
      while (!taken) begin
        #0.1;
        taken = cfg_in_ready;
        @(negedge clk);
      end
    end
    cfg_in_valid = 1'b0;
    cfg_in_last = 1'b0;
    cycle = 0;
    while (!(cfg_out_valid && cfg_out_data[31:24] == 8'hA1)) begin
      @(negedge clk);
      cycle++;
      if (cycle > TIMEOUT_CYCLES) begin
        $display("WRITE_LATENCY ERROR no CONFIG DONE within %0d cycles", TIMEOUT_CYCLES);
        $finish;
      end
    end
    repeat (4) @(negedge clk);

    // lane_start, then one write on lane 0 in its first ready cycle
    lane_start = 1'b1;
    lane_dir = 1'b1;
    @(negedge clk);
    lane_start = 1'b0;
    lane_wr_valid[0] = 1'b1;
    lane_wr_value[7:0] = MARK;
    cycle = 0;
    accepted_cycle = -1;
    buffer_cycle = -1;
    sram_cycle = -1;

    // Sampled mid-cycle: a signal seen in cycle c is taken by the edge that ends cycle c.
    while (cycle < TIMEOUT_CYCLES && sram_cycle < 0) begin
      if (accepted_cycle < 0 && lane_wr_valid[0] && lane_wr_ready[0]) begin
        accepted_cycle = cycle;
      end
      if (accepted_cycle >= 0 && buffer_cycle < 0 && |buffer_hit) begin
        buffer_cycle = cycle;
      end
      if (accepted_cycle >= 0 && sram_cycle < 0 && |sram_hit) begin
        sram_cycle = cycle;
      end
      @(negedge clk);
      if (accepted_cycle >= 0) begin
        lane_wr_valid[0] = 1'b0;
      end
      cycle++;
    end

    if (accepted_cycle < 0) begin
      $display("WRITE_LATENCY ERROR lane 0 never got lane_wr_ready");
    end
    else if (buffer_cycle < 0) begin
      $display("WRITE_LATENCY ERROR the write never reached a bank write buffer");
    end
    else begin
      $display("WRITE_LATENCY accepted %0d buffer_edges %0d sram_edges %0d", accepted_cycle,
               buffer_cycle - accepted_cycle + 1, sram_cycle < 0 ? -1 : sram_cycle - accepted_cycle + 1);
    end
    $finish;
  end

endmodule
