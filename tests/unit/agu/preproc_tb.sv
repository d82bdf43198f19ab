// Unit bench of the preprocessing unit: both top tables against the reference image
module preproc_tb;
  import ilv_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  logic                 start;
  logic                 standard;
  logic                 two_blocks;
  logic [1:0][K_W-1:0]  k;
  logic [1:0][K_W-1:0]  d1;
  logic [1:0][K_W-1:0]  d2;
  logic [1:0][K_W-1:0]  e1;
  logic [1:0][K_W-1:0]  e2;
  logic [1:0][K_W-1:0]  e3;
  logic [1:0][K_W-1:0]  e4;
  logic                 done;
  logic                 busy;
  logic                 table_en;
  logic                 table_we;
  logic                 table_block;
  logic [7:0]           table_addr;
  logic [31:0]          table_wr_data;
  logic [1:0][31:0]     table_rd_data;
  logic [1:0]           chain;

  preproc u_preproc (
    .clk(clk),
    .rst(rst),
    .start(start),
    .standard(standard),
    .two_blocks(two_blocks),
    .k(k),
    .d1(d1),
    .d2(d2),
    .e1(e1),
    .e2(e2),
    .e3(e3),
    .e4(e4),
    .done(done),
    .busy(busy),
    .table_en(table_en),
    .table_we(table_we),
    .table_block(table_block),
    .table_addr(table_addr),
    .table_wr_data(table_wr_data),
    .table_rd_data(table_rd_data)
  );

  logic [31:0] rd_data0;
  logic [31:0] rd_data1;

  assign table_rd_data = {rd_data1, rd_data0};

  sram_256x32_1p u_table0 (
    .clk(clk),
    .rst(rst),
    .en(table_en & ~table_block),
    .we(table_we),
    .addr(table_addr),
    .wr_data(table_wr_data),
    .rd_data(rd_data0),
    .mbist_cmd('0),
    .mbist_chain_shift(1'b0),
    .mbist_chain_in(1'b0),
    .mbist_chain_out(chain[0]),
    .test_mode(1'b0)
  );

  sram_256x32_1p u_table1 (
    .clk(clk),
    .rst(rst),
    .en(table_en & table_block),
    .we(table_we),
    .addr(table_addr),
    .wr_data(table_wr_data),
    .rd_data(rd_data1),
    .mbist_cmd('0),
    .mbist_chain_shift(1'b0),
    .mbist_chain_in(1'b0),
    .mbist_chain_out(chain[1]),
    .test_mode(1'b0)
  );

  logic [15:0] config_words [0:15];
  logic [31:0] expected [0:1][0:255];
  logic [31:0] expected_block [0:255];
  string       folder;
  string       table_name;
  int          errors = 0;
  int          cycles;

  // cycles per phase of the unit, printed with +phases
  // A phase is named by the first two words of a state name (HSPA_LOG_WRITE counts as
  // HSPA_LOG). Any other state counts for the phase before it. The row unit runs alongside
  // the main sequence and is counted apart.
  int          phase_cycles [0:31];
  string       phase_names [0:31];
  int          phases = 0;
  int          phase = 0;
  string       state_name;
  string       phase_name;
  int          underscores;
  int          row_unit_cycles = 0;

  always @(posedge clk) begin
    if (busy) begin
      state_name = u_preproc.state.name();
      if (state_name.substr(0, 3) == "LTE_" || state_name.substr(0, 4) == "HSPA_") begin
        phase_name = state_name;
        underscores = 0;
        for (int i = 0; i < state_name.len(); i++) begin
          if (state_name[i] == "_") begin
            underscores++;
            if (underscores == 2) begin
              phase_name = state_name.substr(0, i - 1);
              break;
            end
          end
        end
        phase = phases;
        for (int i = 0; i < phases; i++) begin
          if (phase_names[i] == phase_name) begin
            phase = i;
          end
        end
        if (phase == phases) begin
          phase_names[phases] = phase_name;
          phase_cycles[phases] = 0;
          phases++;
        end
      end
      else if (phases == 0) begin
        phase_names[0] = "START";
        phase_cycles[0] = 0;
        phases = 1;
      end
      phase_cycles[phase]++;
      if (u_preproc.row_state != 0) begin
        row_unit_cycles++;
      end
    end
  end

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case");
    end
    $readmemh({folder, "/config.hex"}, config_words);
    standard = config_words[0][0];
    two_blocks = config_words[1][0];
    for (int b = 0; b < 2; b++) begin
      k[b] = config_words[2 + 7 * b][12:0];
      d1[b] = config_words[3 + 7 * b][12:0];
      d2[b] = config_words[4 + 7 * b][12:0];
      e1[b] = config_words[5 + 7 * b][12:0];
      e2[b] = config_words[6 + 7 * b][12:0];
      e3[b] = config_words[7 + 7 * b][12:0];
      e4[b] = config_words[8 + 7 * b][12:0];
    end
    start = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst = 1'b0;
    @(posedge clk);
    #1;
    start = 1'b1;
    @(posedge clk);
    #1;
    start = 1'b0;
    cycles = 0;
    while (!done && cycles < 200000) begin
      @(posedge clk);
      cycles++;
    end
    if (!done) begin
      $display("ERROR preprocessing did not finish");
      errors++;
    end
    for (int b = 0; b < (two_blocks ? 2 : 1); b++) begin
      table_name = $sformatf("%s/table%0d.hex", folder, b);
      $readmemh(table_name, expected_block);
      for (int a = 0; a < 256; a++) begin
        logic [31:0] got;
        got = b ? u_table1.u_macro.memory[a] : u_table0.u_macro.memory[a];
        if (got !== expected_block[a]) begin
          errors++;
          if (errors < 12) begin
            $display("ERROR table %0d word %0d: got %08h want %08h", b, a, got, expected_block[a]);
          end
        end
      end
    end
    if ($test$plusargs("phases")) begin
      for (int i = 0; i < phases; i++) begin
        $display("PHASE %-14s %0d", phase_names[i], phase_cycles[i]);
      end
      $display("PHASE %-14s %0d", "row unit", row_unit_cycles);
    end
    $display("FIGURE preproc_cycles %0d", cycles);
    if (errors == 0) begin
      $display("PASS %s", folder);
    end
    else begin
      $display("FAIL %s: %0d errors", folder, errors);
    end
    $finish;
  end

endmodule
