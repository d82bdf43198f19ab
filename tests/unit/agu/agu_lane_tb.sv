// Unit bench of one partition's AGUs against the reference model's addresses
module agu_lane_tb;
  import ilv_pkg::*;

  localparam int QUEUE = AGU_QUEUE_DEPTH;
  localparam int MAX_STEPS = 400;
  localparam int STREAM_WORDS = 262;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // bus
  logic                           prm_valid;
  logic [PRM_ADDR_W-1:0]          prm_addr;
  logic [PRM_DATA_W-1:0]          prm_data;
  logic [47:0]                    stream [0:STREAM_WORDS-1];

  // parameters
  logic [1:0]                     partition_number;
  logic                           tables_valid;
  logic                           loaded_block;
  agu_pkg::block_t                block;
  logic [3:0][8:0]                lane_share;

  // lanes
  logic                           start;
  logic                           dir;
  logic [3:0]                     addr_valid;
  logic [3:0][3:0]                addr_bank;
  logic [3:0][8:0]                addr_offset;
  logic [3:0]                     addr_ready;
  logic [3:0]                     addr_flush;
  logic [3:0]                     chain;

  agu_params u_params (
    .clk(clk),
    .rst(rst),
    .prm_valid(prm_valid),
    .prm_addr(prm_addr),
    .prm_data(prm_data),
    .partition_number(partition_number),
    .tables_valid(tables_valid),
    .loaded_block(loaded_block),
    .block(block),
    .lane_share(lane_share)
  );

  for (genvar l = 0; l < 4; l++) begin : g_lane
    agu_lane u_agu (
      .clk(clk),
      .rst(rst),
      .lane_index(2'(l)),
      .partition_number(partition_number),
      .share(lane_share[l]),
      .tables_valid(tables_valid),
      .block(block),
      .start(start),
      .dir(dir),
      .prm_valid(prm_valid),
      .prm_addr(prm_addr),
      .prm_data(prm_data),
      .addr_valid(addr_valid[l]),
      .addr_bank(addr_bank[l]),
      .addr_offset(addr_offset[l]),
      .addr_ready(addr_ready[l]),
      .addr_flush(addr_flush[l]),
      .mbist_cmd('0),
      .mbist_chain_shift(1'b0),
      .mbist_chain_in(1'b0),
      .mbist_chain_out(chain[l]),
      .test_mode(1'b0)
    );
  end

  // expected addresses, per direction and global lane: count, then MAX_STEPS entries
  logic [15:0] expect0 [0:16*(MAX_STEPS+1)-1];
  logic [15:0] expect1 [0:16*(MAX_STEPS+1)-1];

  function automatic int expected_count(input int d, input int lane);
    return d ? int'(expect1[lane * (MAX_STEPS + 1)]) : int'(expect0[lane * (MAX_STEPS + 1)]);
  endfunction

  function automatic logic [12:0] expected_addr(input int d, input int lane, input int step);
    return d ? expect1[lane * (MAX_STEPS + 1) + 1 + step][12:0] : expect0[lane * (MAX_STEPS + 1) + 1 + step][12:0];
  endfunction

  // address queue model, as the partition keeps it
  logic [12:0] queue [0:3][0:QUEUE-1];
  int          queue_count [0:3];
  int          taken [0:3];
  int          share [0:3];
  logic        active;
  int          run_dir;
  int          errors = 0;
  int          checked = 0;
  int          part;
  int          pop_percent;
  int          ready_percent;
  int          cycle = 0;
  logic [3:0]  ready_gate;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  for (genvar l = 0; l < 4; l++) begin : g_ready
    assign addr_ready[l] = (queue_count[l] < QUEUE) & ready_gate[l];
  end

  always @(negedge clk) begin
    for (int l = 0; l < 4; l++) begin
      ready_gate[l] = ($urandom % 100) < ready_percent;
    end
  end

  // Handshakes are sampled at the edge and the queue is updated just after it.
  always @(posedge clk) begin
    logic [3:0] pops;
    logic [3:0] pushes;
    logic [3:0] flushes;
    logic [3:0][12:0] pushed;
    for (int l = 0; l < 4; l++) begin
      pops[l] = active && queue_count[l] > 0 && taken[l] < share[l] && (($urandom % 100) < pop_percent);
      pushes[l] = addr_valid[l] && addr_ready[l];
      flushes[l] = addr_flush[l];
      pushed[l] = {addr_bank[l], addr_offset[l]};
    end
    #1;
    for (int l = 0; l < 4; l++) begin
      logic pop;
      logic push;
      pop = pops[l];
      push = pushes[l];
      if (pop) begin
        logic [12:0] want;
        want = expected_addr(run_dir, 4 * part + l, taken[l]);
        checked++;
        if (queue[l][0] !== want) begin
          errors++;
          if (errors < 10) begin
            $display("ERROR cycle %0d lane %0d dir %0d step %0d: got bank %0d offset %0d, want bank %0d offset %0d",
                     cycle, 4 * part + l, run_dir, taken[l], queue[l][0][12:9], queue[l][0][8:0], want[12:9], want[8:0]);
          end
        end
        taken[l]++;
      end
      if (flushes[l]) begin
        queue_count[l] = 0;
      end
      else begin
        if (pop) begin
          for (int k = 0; k < QUEUE - 1; k++) begin
            queue[l][k] = queue[l][k + 1];
          end
          queue_count[l]--;
        end
        if (push) begin
          if (queue_count[l] >= QUEUE) begin
            $display("ERROR queue overflow lane %0d", l);
            errors++;
          end
          else begin
            queue[l][queue_count[l]] = pushed[l];
            queue_count[l]++;
          end
        end
      end
    end
  end

  task automatic reload();
    for (int w = 0; w < STREAM_WORDS; w++) begin
      @(posedge clk);
      #1;
      prm_valid = stream[w][44 + part];
      prm_addr = stream[w][43:32];
      prm_data = stream[w][31:0];
    end
    @(posedge clk);
    #1;
    prm_valid = 1'b0;
  endtask

  task automatic half_iteration(input int d, input int delay);
    int timeout;
    repeat (delay) @(posedge clk);
    #1;
    start = 1'b1;
    dir = d[0];
    @(posedge clk);
    #1;
    start = 1'b0;
    for (int l = 0; l < 4; l++) begin
      taken[l] = 0;
      share[l] = expected_count(d, 4 * part + l);
    end
    run_dir = d;
    // The partition keeps the lane from writing until the tables are valid.
    while (tables_valid !== 1'b1) begin
      @(posedge clk);
    end
    @(posedge clk);
    #1;
    active = 1'b1;
    timeout = 0;
    while ((taken[0] < share[0] || taken[1] < share[1] || taken[2] < share[2] || taken[3] < share[3]) && timeout < 20000) begin
      @(posedge clk);
      timeout++;
    end
    #1;
    active = 1'b0;
    if (timeout >= 20000) begin
      $display("ERROR timeout in direction %0d, taken %0d %0d %0d %0d of %0d %0d %0d %0d", d,
               taken[0], taken[1], taken[2], taken[3], share[0], share[1], share[2], share[3]);
      errors++;
    end
  endtask

  string folder;
  int    full_cycles;

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case");
    end
    if (!$value$plusargs("partition=%d", part)) begin
      part = 0;
    end
    $readmemh({folder, "/stream.hex"}, stream);
    $readmemh({folder, "/expect0.hex"}, expect0);
    $readmemh({folder, "/expect1.hex"}, expect1);
    prm_valid = 1'b0;
    prm_addr = '0;
    prm_data = '0;
    start = 1'b0;
    dir = 1'b0;
    active = 1'b0;
    pop_percent = 100;
    ready_percent = 100;
    for (int l = 0; l < 4; l++) begin
      queue_count[l] = 0;
      taken[l] = 0;
    end
    repeat (3) @(posedge clk);
    #1;
    rst = 1'b0;
    if (addr_valid !== 4'd0 || addr_flush !== 4'd0 || tables_valid !== 1'b0) begin
      $display("ERROR outputs unknown or set after reset: valid %b flush %b tables %b", addr_valid, addr_flush, tables_valid);
      errors++;
    end
    reload();
    repeat (3) @(posedge clk);
    if (partition_number !== part[1:0] || tables_valid !== 1'b1) begin
      $display("ERROR control registers after reload: partition %0d valid %b", partition_number, tables_valid);
      errors++;
    end

    // predicted directions at full rate, measuring the run length
    full_cycles = cycle;
    half_iteration(0, 40);
    full_cycles = cycle - full_cycles;
    half_iteration(1, 0);
    half_iteration(0, 0);

    // unpredicted direction: flush and restart
    half_iteration(0, 5);
    half_iteration(1, 0);
    half_iteration(1, 2);

    // backpressure and pauses
    pop_percent = 60;
    ready_percent = 70;
    half_iteration(0, 0);
    half_iteration(1, 3);
    pop_percent = 25;
    ready_percent = 40;
    half_iteration(0, 0);
    half_iteration(1, 0);

    // start right after a reload, in the direction that was not predicted
    pop_percent = 100;
    ready_percent = 100;
    reload();
    half_iteration(1, 0);

    $display("FIGURE agu_checked_addresses %0d", checked);
    $display("FIGURE agu_first_run_cycles %0d", full_cycles);
    if (errors == 0 && checked > 0) begin
      $display("PASS %s partition %0d", folder, part);
    end
    else begin
      $display("FAIL %s partition %0d: %0d errors", folder, part, errors);
    end
    $finish;
  end

endmodule
