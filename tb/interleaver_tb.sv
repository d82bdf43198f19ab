// Top-level testbench of interleaver_top
`timescale 1ns/1ps

module interleaver_tb;

  import ilv_ref_pkg::*;

  // Cycle counts that the lane and configuration ports promise. RESET_STAGES is the reset
  // pipeline (west edge, then partition north edge), and the output checks start after it.
  // DONE_AFTER_WRITE is the edge at which the last write reaches its bank. We accept lane_done
  // in that cycle because no access after it can see the drain into the SRAM.
  // ADMIT_CYCLES is the cycle, counted from the one in which a packet's last word moves, from
  // which a CONFIG lets starts through and an MBIST stops them.
  localparam int READ_LATENCY = 3;
  localparam int RESET_STAGES = 2;
  localparam int MISS_LOW_CYCLES = 4;
  localparam int DONE_CLEAR_CYCLES = 1;
  localparam int ADMIT_CYCLES = 4;
  localparam int DONE_AFTER_WRITE = 5;
  localparam int LLR_LATENCY = 1;
  localparam int MACROS = 34;
  localparam int SCAN_CHAINS = ilv_pkg::SCAN_CHAINS_TOTAL;
  localparam int BANK_CAPACITY = 384;
  localparam int FIFO_DEPTH = 24;
  localparam int GRANTS_PER_BANK = 4;
  localparam int STEADY_CYCLES = 8;
  localparam int MODEL_DRAIN_CYCLES = 30;
  localparam int HALF_TIMEOUT = 20000;
  localparam int PACKET_TIMEOUT = 60000;

  // Targets of the specification. A start in the predicted direction finds the first
  // addresses queued, so the first grant reaches every lane with a share within six cycles,
  // one more for each further four lanes whose first write goes to the same bank. CONFIG DONE
  // follows the preprocessing (about 6,200 cycles for LTE 6,144, 2,100 for HSPA+ 5,114) and
  // the 260-cycle reload, and we allow 5% over their sum.
  localparam int LTE_HALF_LIMIT = 400;
  localparam int HSPA_HALF_LIMIT = 352;
  localparam int FIRST_READY_CYCLES = 6;
  localparam int LTE_CONFIG_LIMIT = 6780;
  localparam int HSPA_CONFIG_LIMIT = 2480;

  // packet codes
  localparam logic [7:0] OP_CONFIG = 8'h10;
  localparam logic [7:0] OP_STATUS = 8'h20;
  localparam logic [7:0] OP_MBIST = 8'h30;
  localparam logic [7:0] ST_STATUS = 8'hA0;
  localparam logic [7:0] ST_CONFIG_DONE = 8'hA1;
  localparam logic [7:0] ST_MBIST = 8'hA2;
  localparam logic [7:0] ST_ERROR = 8'hAE;

  // lane pause patterns
  localparam int PAUSE_NONE = 0;
  localparam int PAUSE_RANDOM = 1;
  localparam int PAUSE_ALL_EARLY = 2;
  localparam int PAUSE_ALL_START = 3;
  localparam int PAUSE_STARVE = 4;
  localparam int PAUSE_SKIP = 5;
  localparam int STARVE_CYCLES = 150;
  localparam int RESET_INTO_HALF = 100;

  // cfg_out_ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_NEVER = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_ALTERNATE = 3;
  localparam int READY_FIRST_LOW = 4;
  localparam int READY_ONE_IN_THREE = 5;

  // ports
  logic clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  wire [SCAN_CHAINS-1:0] scan_out;
  logic cfg_in_valid;
  wire cfg_in_ready;
  logic [31:0] cfg_in_data;
  logic cfg_in_last;
  wire cfg_out_valid;
  logic cfg_out_ready;
  wire [31:0] cfg_out_data;
  wire cfg_out_last;
  logic [15:0] lane_wr_valid;
  logic [127:0] lane_wr_value;
  wire [15:0] lane_wr_ready;
  logic [15:0] lane_rd_en;
  logic [143:0] lane_rd_offset;
  wire [127:0] lane_rd_data;
  wire [15:0] lane_rd_valid;
  logic lane_start;
  logic lane_dir;
  logic lane_block;
  wire lane_done;
  logic [287:0] llr_in;
  wire [287:0] llr_out;

  interleaver_top dut (
    .clk (clk),
    .rst_n (rst_n),
    .test_mode (test_mode),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out),
    .cfg_in_valid (cfg_in_valid),
    .cfg_in_ready (cfg_in_ready),
    .cfg_in_data (cfg_in_data),
    .cfg_in_last (cfg_in_last),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .cfg_out_data (cfg_out_data),
    .cfg_out_last (cfg_out_last),
    .lane_wr_valid (lane_wr_valid),
    .lane_wr_value (lane_wr_value),
    .lane_wr_ready (lane_wr_ready),
    .lane_rd_en (lane_rd_en),
    .lane_rd_offset (lane_rd_offset),
    .lane_rd_data (lane_rd_data),
    .lane_rd_valid (lane_rd_valid),
    .lane_start (lane_start),
    .lane_dir (lane_dir),
    .lane_block (lane_block),
    .lane_done (lane_done),
    .llr_in (llr_in),
    .llr_out (llr_out)
  );

  // run control
  string test_name;
  int seed;
  real period_ns;
  int cycle;
  int errors;
  int unsigned rng;
  bit finished;
  bit verbose;

  // configured code blocks
  int code_k [2];
  int code_w [2];
  int code_diff [2][6];
  int code_pi [2][KMAX];
  int code_pi_inv [2][KMAX];
  bit code_hspa;

  // reset bookkeeping
  int rst_req;
  bit in_reset;
  int rst_fall;
  int rst_rise;

  // address generators: loaded block and predicted direction, -1 when unknown
  int agu_block;
  int agu_dir;
  bit config_pending;

  // lane start request from the sequence
  bit start_req;
  int start_block;
  int start_dir;
  int start_pause;
  bit start_ignored;
  bit start_reads;
  bit start_deferred;
  int start_skips [16];

  // A start can be tied to the next packet, start_offset cycles after its last word moves.
  // An optional start is judged by lane_done, which falls only for a start that was taken.
  int start_offset;
  bit start_optional;
  bit optional_pending;
  bit optional_taken;
  int optional_cycle;
  int start_pulse_cycle;
  bit last_word_moved;
  int last_word_cycle;

  // A start can instead follow the lane_done of the running half-iteration by done_offset
  // cycles. At 0 the start falls in the lane_done cycle itself, and its half-iteration opens
  // only once that cycle's outputs have closed the one before.
  int done_offset;
  bit done_start_pending;

  // A start can be followed by a second pulse in the next cycle, which the block must ignore
  // because a start was taken in the cycle before it.
  bit second_armed;
  bit second_next;
  int second_block;
  int second_dir;
  int second_cycle;
  bit started_since_reset;

  // current half-iteration
  bit half_run;
  bit half_measured;
  int half_block;
  int half_dir;
  int half_k;
  int half_w;
  int half_pause;
  int half_seed;
  int half_start;
  int half_last_write;
  int half_cycles;
  int half_first_ready;
  int half_done_cycle;
  bit half_done_cleared;
  bit half_deferred;
  bit half_complete;
  bit half_done_before;
  int half_share [16];
  int half_count [16];
  bit half_predicted;
  bit ready_seen [16];
  int ready_first [16];
  int ready_by [16];
  int skip_left [16];
  int late_ready;
  int predicted_starts;
  byte expected_now [KMAX];

  // previous half-iteration, the source of this one's reads
  bit prev_known;
  int prev_w;
  int prev_share [16];
  byte expected_prev [KMAX];

  // lane state
  int pause_left [16];
  int miss_until [16];
  int rd_ptr [16];
  int rd_len [16];
  bit rd_check;
  bit rd_act;
  int rd_pause_left [16];
  bit early_reads;
  int early_ptr [16];
  int early_checked;
  int misses;
  int early_ready;
  int beyond_share;
  int refusals;
  int ignored_starts;

  // outstanding reads per lane, oldest first
  int rd_issue [16][8];
  byte rd_expected [16][8];
  bit rd_known [16][8];
  bit rd_silent [16][8];
  int rd_head [16];
  int rd_count [16];
  int reads_checked;
  int read_latency_max;

  // probes driven around a reset
  bit probe_wr;
  bit probe_rd;

  // The lanes can go on offering their next values in cycles c to c+3 of a reset, as a SISO
  // lane that has not seen the reset would.
  bit reset_offer;

  // lane_done expectation outside a half-iteration: 0 low, 1 high, 2 free
  int done_expect;

  // configuration stream
  int tx_word [$];
  bit tx_last [$];
  bit tx_mbist [$];
  bit tx_first;
  int tx_gap_pct;
  int rx_word [$];
  bit rx_last [$];
  int rx_cycle [$];
  int config_sent;
  int rx_header_cycle;
  bit rx_first;
  int out_ready_mode;
  int out_ready_step;
  bit out_ready_armed;
  int out_words;
  int out_waits;
  int out_last_cycle;
  bit prev_out_valid;
  bit prev_out_ready;
  logic [31:0] prev_out_data;
  bit prev_out_last;
  int out_wait_run;
  logic [7:0] tx_opcode;
  int mbist_last_cycle;
  int mbist_first_valid;
  bit mbist_wait;

  // LLR pass-through history
  logic [287:0] llr_hist [4];

  // MBIST outcome that the macro faults named on the command line must give
  bit mbist_faults;
  bit mbist_expect_fail [MACROS];
  int mbist_expect_address [MACROS];

  // The spine's occupancy model of each bank, rebuilt from the grants that lane_wr_ready
  // shows. A grant that a lane leaves unused hides the ones behind it, so the copy counts
  // as exact again only after the model can have drained.
  int bank_model [16];
  bit model_exact;
  int quiet_cycles;
  int grant_checks;

  // figures
  int lte_half_max;
  int hspa_half_max;
  int mbist_cycles;

  function automatic int unsigned rnd();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int rnd_below(input int n);
    return int'(rnd() % n);
  endfunction

  // value that lane step x writes in the half-iteration with this seed
  function automatic byte value_of(input int seed_value, input int x);
    int unsigned h;
    h = seed_value * 32'h9E3779B1 + x * 32'h85EBCA6B + 32'h27D4EB2F;
    h ^= h >> 15;
    h *= 32'hC2B2AE35;
    h ^= h >> 13;
    return byte'(h[7:0]);
  endfunction

  // a hung half-iteration leaves the block busy, so the rest of the run is not informative
  task automatic give_up();
    $display("BENCH FAIL (%0d errors, run stopped after a hung half-iteration)", errors);
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 1000) begin
      $display("BENCH FAIL (stopped after %0d errors)", errors);
      $finish;
    end
  endtask

  // Reset windows, from rst_n low in cycle c to rst_n high again in cycle r. Outputs are not
  // judged in cycles c to c+2 while the two reset stages fill, and must be low from c+3 to
  // r+1. Configuration words taken in cycles c to c+2 are tolerated while rst_n is low,
  // because a registered ready cannot fall sooner. Nothing may move from then until cycle
  // r+1, since configuration words are taken from edge r+3 on.
  // The lane write port closes a cycle sooner. Its registers are in reset from cycle c+2, so
  // lane_wr_ready must be low from c+2 to r+1, and a write that moves in c or c+1 is dropped
  // whatever the length of the pulse.
  function automatic bit reset_settling();
    return cycle >= rst_fall && cycle <= rst_fall + RESET_STAGES;
  endfunction

  function automatic bit reset_tolerated();
    return reset_settling() && (in_reset || cycle < rst_rise);
  endfunction

  function automatic bit reset_forbidden();
    return cycle >= rst_fall && !reset_tolerated() && (in_reset || cycle <= rst_rise + 1);
  endfunction

  function automatic bit reset_quiet();
    return cycle >= rst_fall + RESET_STAGES + 1 && (in_reset || cycle <= rst_rise + 1);
  endfunction

  function automatic bit writes_dropped();
    return cycle >= rst_fall && cycle < rst_fall + RESET_STAGES;
  endfunction

  function automatic bit writes_closed();
    return cycle >= rst_fall + RESET_STAGES && (in_reset || cycle <= rst_rise + 1);
  endfunction

  function automatic bit llr_checkable(input int c);
    return c > rst_rise + RESET_STAGES + 1 && !in_reset;
  endfunction

  // clock
  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // half-iteration start
  task automatic begin_half(input int start_cycle);
    int x;
    int d;
    int first_banks [16];
    if (half_complete) begin
      prev_known = 1;
      prev_w = half_w;
      for (int i = 0; i < 16; i++)
        prev_share[i] = half_share[i];
      for (int i = 0; i < half_k; i++)
        expected_prev[i] = expected_now[i];
    end
    half_block = start_block;
    half_dir = start_dir;
    half_pause = start_pause;
    half_k = code_k[start_block];
    half_w = code_w[start_block];
    half_seed = int'(rnd());
    for (int b = 0; b < 16; b++)
      first_banks[b] = 0;
    for (int i = 0; i < 16; i++) begin
      half_share[i] = lane_share(half_k, half_w, i);
      half_count[i] = 0;
      pause_left[i] = 0;
      miss_until[i] = -100;
      ready_seen[i] = 0;
      ready_first[i] = -1;
      skip_left[i] = (start_pause == PAUSE_SKIP) ? start_skips[i] : 0;
      for (int t = 0; t < half_share[i]; t++) begin
        x = i * half_w + t;
        d = (half_dir == 1) ? code_pi[start_block][x] : code_pi_inv[start_block][x];
        expected_now[d] = value_of(half_seed, x);
        if (t == 0)
          first_banks[d / half_w]++;
      end
    end

    // The spine grants a bank at most four first requests per cycle.
    for (int i = 0; i < 16; i++) begin
      ready_by[i] = start_cycle + FIRST_READY_CYCLES;
      if (half_share[i] > 0) begin
        x = i * half_w;
        d = (half_dir == 1) ? code_pi[start_block][x] : code_pi_inv[start_block][x];
        ready_by[i] += (first_banks[d / half_w] - 1) / 4;
      end
    end

    // The AGUs run ahead after every half-iteration, for LTE in the opposite direction and for
    // HSPA+ in direction 0.
    half_predicted = !start_deferred && !config_pending && start_block == agu_block && start_dir == agu_dir;
    if (half_predicted)
      predicted_starts++;
    config_pending = 0;
    agu_block = start_block;
    agu_dir = code_hspa ? 0 : 1 - start_dir;
    if (verbose)
      $display("NOTE cycle %0d: lane_start block %0d dir %0d K=%0d W=%0d", start_cycle, half_block, half_dir, half_k, half_w);
    half_run = 1;
    half_complete = 0;
    half_measured = 0;
    started_since_reset = 1;
    half_start = start_cycle;
    half_last_write = -1;
    half_first_ready = -1;
    half_done_before = done_expect == 1;
    half_done_cleared = !lane_done;
    half_deferred = start_deferred;
    rd_act = start_reads;
    rd_check = start_reads && prev_known;
    for (int j = 0; j < 16; j++) begin
      rd_ptr[j] = 0;
      rd_len[j] = prev_known ? prev_share[j] : 0;
      rd_pause_left[j] = 0;
    end
  endtask

  task automatic abandon_state();
    half_run = 0;
    half_complete = 0;
    prev_known = 0;
    rd_act = 0;
    rd_check = 0;
    start_req = 0;
    tx_word.delete();
    tx_last.delete();
    tx_mbist.delete();
    tx_first = 1;
    rx_word.delete();
    rx_last.delete();
    rx_cycle.delete();
    rx_first = 1;
    mbist_wait = 0;
    done_expect = 0;
    agu_block = -1;
    config_pending = 0;
    start_offset = -1;
    done_offset = -1;
    done_start_pending = 0;
    start_optional = 0;
    optional_pending = 0;
    second_armed = 0;
    second_next = 0;
    early_reads = 0;
    started_since_reset = 0;
  endtask

  function automatic bit lane_paused(input int i);
    int since;
    since = cycle - half_start;
    case (half_pause)
      PAUSE_RANDOM, PAUSE_STARVE: begin
        if (half_pause == PAUSE_STARVE && since > STARVE_CYCLES)
          return 0;
        if (pause_left[i] > 0) begin
          pause_left[i]--;
          return 1;
        end
        if (rnd_below(100) < ((half_pause == PAUSE_STARVE) ? 12 : 6)) begin
          pause_left[i] = (rnd_below(2) == 0) ? 0 : rnd_below(24);
          return 1;
        end
        return 0;
      end
      PAUSE_ALL_EARLY:
        return since >= 12 && since < 60;
      PAUSE_ALL_START:
        return since < 40;
      PAUSE_SKIP: begin
        if (skip_left[i] > 0) begin
          if (lane_wr_ready[i])
            skip_left[i]--;
          return 1;
        end
        return 0;
      end
      default:
        return 0;
    endcase
  endfunction

  function automatic bit read_paused(input int j);
    if (half_pause != PAUSE_RANDOM)
      return 0;
    if (rd_pause_left[j] > 0) begin
      rd_pause_left[j]--;
      return 1;
    end
    if (rnd_below(100) < 8) begin
      rd_pause_left[j] = rnd_below(6);
      return 1;
    end
    return 0;
  endfunction

  task automatic push_read(input int j, input int issue, input byte expected, input bit known, input bit silent = 0);
    int slot;
    if (rd_count[j] >= 8) begin
      fail($sformatf("lane %0d: more than 8 reads outstanding", j));
      return;
    end
    slot = (rd_head[j] + rd_count[j]) % 8;
    rd_issue[j][slot] = issue;
    rd_expected[j][slot] = expected;
    rd_known[j][slot] = known;
    rd_silent[j][slot] = silent;
    rd_count[j]++;
  endtask

  // An offset of 0 puts the start in the cycle in which the last word moves. cfg_in_ready
  // already holds its value for this cycle, and the word is offered whenever ready is high.
  function automatic bit start_due();
    if (done_offset == 0)
      return half_run && half_done_cleared && lane_done;
    if (done_offset > 0)
      return !half_run && half_measured && cycle == half_done_cycle + done_offset;
    if (start_offset < 0)
      return 1;
    if (start_offset == 0)
      return tx_word.size() > 0 && tx_last[0] && tx_gap_pct == 0 && cfg_in_ready;
    return last_word_moved && cycle == last_word_cycle + start_offset;
  endfunction

  // inputs for this cycle
  task automatic drive_inputs();
    logic [287:0] llr_word;

    // reset
    if (rst_req > 0) begin
      rst_n = 0;
      rst_req--;
      if (!in_reset) begin
        in_reset = 1;
        rst_fall = cycle;
        abandon_state();
      end
    end else begin
      rst_n = 1;
      if (in_reset) begin
        in_reset = 0;
        rst_rise = cycle;
      end
    end

    // lane start
    lane_start = 0;
    lane_dir = rnd_below(2) == 1;
    lane_block = rnd_below(2) == 1;
    if (second_next) begin
      second_next = 0;
      lane_start = 1;
      lane_dir = second_dir[0];
      lane_block = second_block[0];
      second_cycle = cycle;
      ignored_starts++;
    end else if (start_req && start_due()) begin
      start_req = 0;
      lane_start = 1;
      lane_dir = start_dir[0];
      lane_block = start_block[0];
      start_offset = -1;
      start_pulse_cycle = cycle;
      early_reads = 0;
      if (done_offset >= 0 && rd_act && !reads_issued())
        fail("lane_start while reads of the half-iteration before are still due");
      if (second_armed) begin
        second_armed = 0;
        second_next = 1;
      end
      if (start_optional) begin
        if (done_expect != 1 || half_run)
          fail("an optional start needs lane_done high and no half-iteration");
        start_optional = 0;
        optional_pending = 1;
        optional_cycle = cycle;
      end else if (start_ignored) begin
        ignored_starts++;
      end else if (done_offset == 0) begin
        done_start_pending = 1;
      end else begin
        begin_half(cycle);
      end
      done_offset = -1;
    end

    // lane writes
    for (int i = 0; i < 16; i++) begin
      lane_wr_value[8*i +: 8] = 8'(rnd());
      lane_wr_valid[i] = 0;
      if (probe_wr) begin
        lane_wr_valid[i] = 1;
      end else if (reset_offer && cycle >= rst_fall && cycle <= rst_fall + RESET_STAGES + 1 && half_count[i] < half_share[i]) begin
        lane_wr_valid[i] = 1;
        lane_wr_value[8*i +: 8] = value_of(half_seed, i * half_w + half_count[i]);
      end else if (half_run && half_count[i] < half_share[i] && !lane_paused(i)) begin
        lane_wr_valid[i] = 1;
        lane_wr_value[8*i +: 8] = value_of(half_seed, i * half_w + half_count[i]);
      end
    end

    // lane reads
    for (int j = 0; j < 16; j++) begin
      lane_rd_en[j] = 0;
      lane_rd_offset[9*j +: 9] = 9'(rnd_below(BANK_CAPACITY));
      if (probe_rd) begin
        lane_rd_en[j] = 1;
        lane_rd_offset[9*j +: 9] = 9'(rnd());
        push_read(j, cycle, 0, 0);
      end else if (rd_act && rd_ptr[j] < rd_len[j] && !read_paused(j)) begin
        lane_rd_en[j] = 1;
        lane_rd_offset[9*j +: 9] = 9'(rd_ptr[j]);
        push_read(j, cycle, expected_prev[j * prev_w + rd_ptr[j]], rd_check);
        rd_ptr[j]++;
      end else if (early_reads && !started_since_reset) begin
        lane_rd_en[j] = 1;
        lane_rd_offset[9*j +: 9] = 9'(early_ptr[j]);
        push_read(j, cycle, 0, 0, 1);
        early_ptr[j]++;
      end else if (early_reads && !rd_act && early_ptr[j] < prev_share[j]) begin
        lane_rd_en[j] = 1;
        lane_rd_offset[9*j +: 9] = 9'(early_ptr[j]);
        push_read(j, cycle, expected_prev[j * prev_w + early_ptr[j]], prev_known);
        if (prev_known)
          early_checked++;
        early_ptr[j]++;
      end
    end

    // configuration in
    cfg_in_valid = 0;
    cfg_in_data = rnd();
    cfg_in_last = rnd_below(2) == 1;
    if (tx_word.size() > 0 && rnd_below(100) >= tx_gap_pct) begin
      cfg_in_valid = 1;
      cfg_in_data = tx_word[0];
      cfg_in_last = tx_last[0];
    end

    // configuration out
    case (out_ready_mode)
      READY_ALWAYS: cfg_out_ready = 1;
      READY_NEVER: cfg_out_ready = 0;
      READY_ALTERNATE: cfg_out_ready = out_ready_step % 2 == 0;
      READY_ONE_IN_THREE: cfg_out_ready = out_ready_step % 3 == 0;
      READY_FIRST_LOW: begin
        cfg_out_ready = !(out_ready_armed && cfg_out_valid && !prev_out_valid);
        if (!cfg_out_ready)
          out_ready_armed = 0;
      end
      default: cfg_out_ready = rnd_below(100) < 40;
    endcase
    out_ready_step++;

    // LLR bus
    for (int w = 0; w < 9; w++)
      llr_word[32*w +: 32] = rnd();
    llr_in = llr_word;
    llr_hist[cycle % 4] = llr_word;
  endtask

  // The readies of a cycle are the grants of one cycle, each for the bank of its lane's next
  // value, and a bank grants every asking lane while it has had fewer than four grants and
  // room in its model. We take a lane to ask once it has been granted for a few cycles in a
  // predicted start, where its address generator runs ahead (LTE, and HSPA+ in the natural
  // order, whose walk skips no pruned positions).
  task automatic check_grants();
    int next_bank [16];
    int granted [16];
    int drained;
    int x;
    int d;
    bit judged;

    if (in_reset || reset_settling()) begin
      for (int b = 0; b < 16; b++)
        bank_model[b] = 0;
      model_exact = 1;
      quiet_cycles = 0;
      return;
    end
    if ((lane_wr_ready & ~lane_wr_valid) != 0)
      model_exact = 0;
    quiet_cycles = (lane_wr_ready == 0) ? quiet_cycles + 1 : 0;
    if (quiet_cycles >= FIFO_DEPTH)
      model_exact = 1;
    for (int b = 0; b < 16; b++)
      granted[b] = 0;
    for (int i = 0; i < 16; i++) begin
      next_bank[i] = -1;
      if (half_run && cycle > half_start && half_count[i] < half_share[i]) begin
        x = i * half_w + half_count[i];
        d = (half_dir == 1) ? code_pi[half_block][x] : code_pi_inv[half_block][x];
        next_bank[i] = d / half_w;
      end
      if (lane_wr_ready[i] && next_bank[i] >= 0) begin
        granted[next_bank[i]]++;
        if (ready_first[i] < 0)
          ready_first[i] = cycle;
      end
    end

    judged = model_exact && half_run && half_predicted && half_pause == PAUSE_NONE && (!code_hspa || half_dir == 0) && cycle > half_start + MODEL_DRAIN_CYCLES;
    for (int i = 0; i < 16 && judged; i++) begin
      if (lane_wr_ready[i] || next_bank[i] < 0 || ready_first[i] < 0 || cycle < ready_first[i] + STEADY_CYCLES)
        continue;
      drained = bank_model[next_bank[i]] - (bank_model[next_bank[i]] > 0);
      if (granted[next_bank[i]] < GRANTS_PER_BANK && drained + granted[next_bank[i]] + 1 <= FIFO_DEPTH) begin
        grant_checks++;
        if (grant_checks <= 10)
          fail($sformatf("lane %0d not granted bank %0d, which had %0d grants and %0d entries in its model", i, next_bank[i], granted[next_bank[i]], bank_model[next_bank[i]]));
      end
    end

    for (int b = 0; b < 16; b++)
      bank_model[b] = bank_model[b] - (bank_model[b] > 0) + granted[b];
  endtask

  // outputs of this cycle and the transfers at the coming edge
  task automatic sample_outputs();
    bit all_written;
    bit handshake;
    bit allowed;
    int slot;
    int latency;

    // quiet while in reset
    if (writes_closed() && lane_wr_ready != 0)
      fail($sformatf("lane_wr_ready=%h in cycle c+%0d of the reset from cycle %0d", lane_wr_ready, cycle - rst_fall, rst_fall));
    if (reset_quiet()) begin
      if (cfg_in_ready)
        fail("cfg_in_ready high during reset");
      if (cfg_out_valid)
        fail("cfg_out_valid high during reset");
      if (lane_rd_valid != 0)
        fail($sformatf("lane_rd_valid=%h during reset", lane_rd_valid));
      if (lane_done)
        fail("lane_done high during reset");
    end

    // lane_done
    all_written = 1;
    for (int i = 0; i < 16; i++)
      if (half_count[i] != half_share[i])
        all_written = 0;
    if (optional_pending) begin
      if (!lane_done) begin
        optional_pending = 0;
        optional_taken = 1;
        begin_half(optional_cycle);
      end else if (cycle > optional_cycle + DONE_CLEAR_CYCLES) begin
        optional_pending = 0;
        optional_taken = 0;
        ignored_starts++;
      end
    end
    if (half_run) begin
      if (!lane_done && half_done_before && cycle <= half_start + 1) begin
        fail($sformatf("lane_done fell %0d cycles after lane_start", cycle - half_start));
        half_done_cleared = 1;
      end else if (!lane_done) begin
        half_done_cleared = 1;
      end else if (!half_done_cleared) begin
        if (cycle > half_start + DONE_CLEAR_CYCLES && !half_deferred)
          fail($sformatf("lane_done not cleared %0d cycles after lane_start", cycle - half_start));
      end else if (!all_written) begin
        fail("lane_done high before every lane has written its share");
        for (int i = 0; i < 16; i++)
          if (half_count[i] != half_share[i])
            $display("  lane %0d wrote %0d of %0d", i, half_count[i], half_share[i]);
        half_run = 0;
        done_expect = 2;
      end else begin
        if (cycle < half_last_write + DONE_AFTER_WRITE)
          fail($sformatf("lane_done %0d cycles after the last accepted write", cycle - half_last_write));
        half_run = 0;
        half_complete = 1;
        half_cycles = cycle - half_start;
        half_done_cycle = cycle;
        half_measured = 1;
        if (verbose)
          $display("NOTE cycle %0d: lane_done after %0d cycles", cycle, half_cycles);
        done_expect = 1;
      end
    end else if (!reset_settling() && !reset_quiet()) begin
      if (done_expect == 0 && lane_done)
        fail("lane_done high with no half-iteration run since reset");
      if (done_expect == 1 && !lane_done)
        fail("lane_done fell before the next lane_start");
    end
    if (done_start_pending) begin
      done_start_pending = 0;
      begin_half(cycle);
    end

    check_grants();

    // lane writes
    if ((lane_wr_valid & lane_wr_ready) != 0 && writes_dropped())
      $display("NOTE cycle %0d: writes %h accepted as reset began", cycle, lane_wr_valid & lane_wr_ready);
    for (int i = 0; i < 16; i++) begin
      if (writes_dropped() || writes_closed()) begin
        if (lane_wr_valid[i] && lane_wr_ready[i] && reset_offer)
          half_count[i]++;
        continue;
      end
      handshake = lane_wr_valid[i] && lane_wr_ready[i];
      allowed = half_run && cycle > half_start && half_count[i] < half_share[i] && !probe_wr;
      if (half_run && half_predicted && half_share[i] > 0 && !ready_seen[i]) begin
        if (lane_wr_ready[i]) begin
          ready_seen[i] = 1;
        end else if (cycle == ready_by[i]) begin
          late_ready++;
          if (late_ready <= 10)
            fail($sformatf("lane %0d: no lane_wr_ready within %0d cycles of a lane_start in the predicted direction", i, ready_by[i] - half_start));
        end
      end
      if (lane_wr_ready[i] && !allowed) begin
        if (half_run && half_count[i] >= half_share[i]) begin
          beyond_share++;
          if (beyond_share <= 10)
            fail($sformatf("lane %0d: lane_wr_ready beyond its share of %0d", i, half_share[i]));
        end else if (half_run && cycle == half_start) begin
          fail($sformatf("lane %0d: lane_wr_ready in the lane_start cycle", i));
        end else begin
          fail($sformatf("lane %0d: lane_wr_ready with no half-iteration running", i));
        end
        continue;
      end
      if (lane_wr_ready[i] && cycle <= miss_until[i]) begin
        early_ready++;
        if (early_ready <= 10)
          fail($sformatf("lane %0d: lane_wr_ready %0d cycles after a missed grant", i, cycle - (miss_until[i] - MISS_LOW_CYCLES)));
      end
      if (handshake) begin
        if (half_first_ready < 0)
          half_first_ready = cycle;
        half_count[i]++;
        half_last_write = cycle;
      end else if (lane_wr_ready[i]) begin
        miss_until[i] = cycle + MISS_LOW_CYCLES;
        misses++;
      end
      if (half_pause == PAUSE_STARVE && half_run && cycle > half_start + STARVE_CYCLES + 2 * MISS_LOW_CYCLES && half_count[i] < half_share[i] && !lane_wr_ready[i])
        refusals++;
    end

    // lane reads
    for (int j = 0; j < 16; j++) begin
      if (rd_count[j] > 0 && rd_issue[j][rd_head[j]] + READ_LATENCY < cycle) begin
        if (!rd_silent[j][rd_head[j]] && !(rd_issue[j][rd_head[j]] >= rst_fall - READ_LATENCY && rd_issue[j][rd_head[j]] <= rst_rise) && !in_reset)
          fail($sformatf("lane %0d: no lane_rd_valid for the read of cycle %0d", j, rd_issue[j][rd_head[j]]));
        rd_head[j] = (rd_head[j] + 1) % 8;
        rd_count[j]--;
      end
      if (lane_rd_valid[j] && !reset_quiet() && !reset_settling()) begin
        if (rd_count[j] == 0) begin
          fail($sformatf("lane %0d: lane_rd_valid without a read", j));
        end else begin
          slot = rd_head[j];
          latency = cycle - rd_issue[j][slot];
          if (rd_silent[j][slot])
            fail($sformatf("lane %0d: read of cycle %0d answered before the first lane_start after reset", j, rd_issue[j][slot]));
          else if (latency != READ_LATENCY)
            fail($sformatf("lane %0d: read latency %0d", j, latency));
          if (latency > read_latency_max)
            read_latency_max = latency;
          if (rd_known[j][slot]) begin
            reads_checked++;
            if (lane_rd_data[8*j +: 8] != rd_expected[j][slot])
              fail($sformatf("lane %0d: read of cycle %0d returned %02h, expected %02h", j, rd_issue[j][slot], lane_rd_data[8*j +: 8], rd_expected[j][slot]));
          end
          rd_head[j] = (rd_head[j] + 1) % 8;
          rd_count[j]--;
        end
      end
    end

    // configuration in
    handshake = cfg_in_valid && cfg_in_ready;
    if (handshake && tx_word.size() > 0) begin
      if (reset_tolerated()) begin
        $display("NOTE cycle %0d: configuration word accepted in the first cycle of reset, offered again", cycle);
      end else if (reset_forbidden()) begin
        fail("configuration word accepted while in reset");
      end else begin
        if (verbose)
          $display("NOTE cycle %0d: cfg_in word %08h%s", cycle, tx_word[0], tx_last[0] ? " last" : "");
        if (tx_first) begin
          tx_opcode = tx_word[0][31:24];
          if (out_wait_run >= 3)
            fail("packet accepted while a status packet waits on cfg_out_ready");
        end else if (tx_opcode == OP_CONFIG && half_run && cycle > half_start + 2) begin
          fail("CONFIG payload accepted while a half-iteration runs");
        end
        if (tx_last[0] && tx_mbist[0]) begin
          mbist_last_cycle = cycle;
          mbist_wait = 1;
          agu_block = -1;
        end
        if (tx_first && tx_word[0][31:24] == OP_CONFIG)
          config_pending = 1;
        if (tx_last[0] && tx_opcode == OP_CONFIG)
          config_sent = cycle;
        if (tx_last[0]) begin
          last_word_cycle = cycle;
          last_word_moved = 1;
        end
        tx_first = tx_last[0];
        void'(tx_word.pop_front());
        void'(tx_last.pop_front());
        void'(tx_mbist.pop_front());
      end
    end

    // configuration out
    if (cfg_out_valid && !reset_settling() && !reset_quiet()) begin
      if (mbist_wait) begin
        mbist_first_valid = cycle;
        mbist_wait = 0;
      end
      if (prev_out_valid && !prev_out_ready && (cfg_out_data != prev_out_data || cfg_out_last != prev_out_last))
        fail("cfg_out_data changed while waiting for cfg_out_ready");
      if (cfg_out_ready) begin
        if (verbose)
          $display("NOTE cycle %0d: cfg_out word %08h%s", cycle, cfg_out_data, cfg_out_last ? " last" : "");
        out_words++;
        if (cfg_out_last)
          out_last_cycle = cycle;
        rx_word.push_back(cfg_out_data);
        rx_last.push_back(cfg_out_last);
        rx_cycle.push_back(cycle);
        if (rx_first && cfg_out_data[31:24] == ST_CONFIG_DONE && config_pending) begin
          agu_block = 0;
          agu_dir = 0;
          config_pending = 0;
        end
        if (rx_first && cfg_out_data[31:24] == ST_ERROR)
          config_pending = 0;
        rx_first = cfg_out_last;
      end else begin
        out_waits++;
      end
    end else if (prev_out_valid && !prev_out_ready && !reset_settling() && !reset_quiet()) begin
      fail("cfg_out_valid dropped before cfg_out_ready");
    end
    out_wait_run = (cfg_out_valid && !cfg_out_ready) ? out_wait_run + 1 : 0;
    prev_out_valid = cfg_out_valid && !reset_settling() && !reset_quiet();
    prev_out_ready = cfg_out_ready;
    prev_out_data = cfg_out_data;
    prev_out_last = cfg_out_last;

    // LLR pass-through
    if (llr_checkable(cycle - LLR_LATENCY) && llr_out != llr_hist[(cycle - LLR_LATENCY) % 4])
      fail("llr_out does not follow llr_in one cycle later");
  endtask

  always @(negedge clk) begin
    if (!finished) begin
      drive_inputs();
      #(period_ns / 4.0);
      sample_outputs();
    end
  end

  // sequence helpers
  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic send_word(input logic [31:0] word, input bit last, input bit mbist = 0);
    tx_word.push_back(word);
    tx_last.push_back(last);
    tx_mbist.push_back(mbist);
  endtask

  task automatic wait_tx_empty(input int timeout = PACKET_TIMEOUT);
    int t0;
    t0 = cycle;
    while (tx_word.size() > 0) begin
      @(posedge clk);
      if (cycle - t0 > timeout) begin
        fail($sformatf("configuration word %08h not accepted in %0d cycles", tx_word[0], timeout));
        tx_word.delete();
        tx_last.delete();
        tx_mbist.delete();
        tx_first = 1;
        return;
      end
    end
  endtask

  // receive one status packet, whose header word count must agree with cfg_out_last
  task automatic receive_packet(output logic [31:0] header, output int payload [$], input int timeout = PACKET_TIMEOUT);
    int t0;
    int last_at;
    t0 = cycle;
    header = 0;
    payload.delete();
    forever begin
      last_at = -1;
      for (int n = 0; n < rx_last.size(); n++)
        if (rx_last[n] && last_at < 0)
          last_at = n;
      if (last_at >= 0)
        break;
      if (cycle - t0 > timeout) begin
        fail($sformatf("no status packet within %0d cycles", timeout));
        return;
      end
      @(posedge clk);
    end
    header = rx_word.pop_front();
    void'(rx_last.pop_front());
    rx_header_cycle = rx_cycle.pop_front();
    for (int n = 0; n < last_at; n++) begin
      payload.push_back(rx_word.pop_front());
      void'(rx_last.pop_front());
      void'(rx_cycle.pop_front());
    end
    if (header[23:16] != payload.size())
      fail($sformatf("status header %08h announces %0d words, cfg_out_last after %0d", header, header[23:16], payload.size()));
  endtask

  task automatic expect_packet(input logic [7:0] code, output logic [31:0] header, input int timeout = PACKET_TIMEOUT);
    int payload [$];
    receive_packet(header, payload, timeout);
    if (header[31:24] != code)
      fail($sformatf("status packet %08h, expected code %02h", header, code));
  endtask

  task automatic status_query(output logic [31:0] header);
    send_word({OP_STATUS, 8'd0, 16'd0}, 1);
    expect_packet(ST_STATUS, header);
  endtask

  // code-block tables and the CONFIG packet
  task automatic build_tables(input int standard, input int k0, input int k1);
    int k;
    for (int b = 0; b < 2; b++) begin
      k = (b == 0) ? k0 : k1;
      if (b == 1 && k1 == 0)
        k = k0;
      if (build_perm(standard, k) != 0)
        fail($sformatf("reference: no permutation for standard %0d K=%0d", standard, k));
      code_k[b] = k;
      code_w[b] = ref_w;
      code_hspa = standard == STD_HSPA;
      for (int n = 0; n < 6; n++)
        code_diff[b][n] = ref_diff[n];
      for (int x = 0; x < k; x++) begin
        code_pi[b][x] = ref_pi[x];
        code_pi_inv[b][x] = ref_pi_inv[x];
      end
    end
  endtask

  task automatic send_config(input int standard, input int k0, input int k1);
    int words;
    int blocks;
    blocks = (k1 != 0) ? 2 : 1;
    words = (standard == STD_LTE) ? 7 * blocks : blocks;
    build_tables(standard, k0, k1);
    send_word({OP_CONFIG, 8'(words), 14'd0, blocks == 2, standard == STD_HSPA}, 0);
    for (int b = 0; b < blocks; b++) begin
      send_word(32'(code_k[b]), standard == STD_HSPA && b == blocks - 1);
      if (standard == STD_LTE)
        for (int n = 0; n < 6; n++)
          send_word(32'(code_diff[b][n]), b == blocks - 1 && n == 5);
    end
  endtask

  task automatic configure(input int standard, input int k0, input int k1 = 0, input int limit = 0);
    logic [31:0] header;
    send_config(standard, k0, k1);
    expect_packet(ST_CONFIG_DONE, header);
    if (!header[0])
      fail($sformatf("CONFIG_DONE %08h without the configured flag", header));
    if (header[1] && !half_run)
      fail($sformatf("CONFIG_DONE %08h busy with no half-iteration started", header));
    if (limit > 0 && rx_header_cycle - config_sent > limit)
      fail($sformatf("CONFIG_DONE %0d cycles after the CONFIG packet, limit %0d", rx_header_cycle - config_sent, limit));
  endtask

  // one half-iteration: lane_start, all shares written, lane_done
  task automatic half_iteration(input int block, input int dir, input int pause = PAUSE_NONE, input bit reads = 1);
    int t0;
    start_block = block;
    start_dir = dir;
    start_pause = pause;
    start_reads = reads;
    start_ignored = 0;
    start_req = 1;
    while (start_req)
      @(posedge clk);
    t0 = cycle;
    while (half_run) begin
      @(posedge clk);
      if (cycle - t0 > HALF_TIMEOUT) begin
        fail($sformatf("half-iteration (K=%0d, dir %0d) from cycle %0d not done in %0d cycles, last write in cycle %0d", half_k, half_dir, half_start, HALF_TIMEOUT, half_last_write));
        for (int i = 0; i < 16; i++)
          $display("  lane %0d wrote %0d of %0d", i, half_count[i], half_share[i]);
        give_up();
      end
    end
    while (rd_act && !reads_drained())
      @(posedge clk);
    rd_act = 0;
    wait_cycles(READ_LATENCY + 1);
  endtask

  function automatic bit reads_issued();
    for (int j = 0; j < 16; j++)
      if (rd_ptr[j] < rd_len[j])
        return 0;
    return 1;
  endfunction

  function automatic bit reads_drained();
    for (int j = 0; j < 16; j++)
      if (rd_ptr[j] < rd_len[j] || rd_count[j] > 0)
        return 0;
    return 1;
  endfunction

  task automatic issue_ignored_start(input int block, input int dir);
    if (!half_run)
      fail("half-iteration already done, so the extra lane_start cannot be tested");
    start_block = block;
    start_dir = dir;
    start_ignored = 1;
    start_req = 1;
    while (start_req)
      @(posedge clk);
  endtask

  task automatic idle_start(input int block, input int dir, input int offset = -1);
    if (half_run)
      fail("a half-iteration runs, so this lane_start tests nothing");
    start_block = block;
    start_dir = dir;
    start_ignored = 1;
    last_word_moved = 0;
    start_offset = offset;
    start_req = 1;
    while (start_req)
      @(posedge clk);
    if (offset >= 0 && start_pulse_cycle - last_word_cycle != offset)
      fail($sformatf("lane_start %0d cycles after the packet, meant %0d", start_pulse_cycle - last_word_cycle, offset));
  endtask

  // write, then read back in both directions
  task automatic check_block(input int block, input int pause = PAUSE_NONE, output int worst);
    worst = 0;
    half_iteration(block, 0, pause, 1);
    if (half_measured && half_cycles > worst)
      worst = half_cycles;
    half_iteration(block, 1, pause, 1);
    if (half_measured && half_cycles > worst)
      worst = half_cycles;
    half_iteration(block, 0, pause, 1);
    if (half_measured && half_cycles > worst)
      worst = half_cycles;
    $display("NOTE K=%0d block %0d checked, worst half-iteration %0d cycles", code_k[block], block, worst);
  endtask

  task automatic reset_pulse(input int cycles);
    rst_req = cycles;
    while (!in_reset)
      @(posedge clk);
  endtask

  // tests

  // One CONFIG, then a half-iteration in each of the given directions. The first starts in
  // the cycle after CONFIG DONE, and every later one offset cycles after the lane_done of the
  // one before, where 0 is the lane_done cycle itself. Each half-iteration reads back the one
  // before it, across the CONFIG too.
  task automatic workload_chain(input int standard, input int k, input int dirs [$], input int offset, inout int worst);
    string name;
    int config_limit;
    int previous;
    int started;
    int gap;
    int length;
    int t0;

    name = (standard == STD_LTE) ? "LTE" : "HSPA+";
    config_limit = (standard == STD_LTE) ? LTE_CONFIG_LIMIT : HSPA_CONFIG_LIMIT;
    configure(standard, k, 0, config_limit);
    previous = -1;
    started = 0;
    gap = 0;
    for (int n = 0; n <= dirs.size(); n++) begin

      // next start, queued while the half-iteration before it runs
      if (n < dirs.size()) begin
        start_block = 0;
        start_dir = dirs[n];
        start_pause = PAUSE_NONE;
        start_reads = 1;
        start_ignored = 0;
        start_deferred = 0;
        done_offset = (n == 0) ? -1 : offset;
        start_req = 1;
      end
      t0 = cycle;
      while ((n < dirs.size()) ? (start_req || done_start_pending) : half_run) begin
        @(posedge clk);
        if (cycle - t0 > HALF_TIMEOUT) begin
          fail($sformatf("%s %0d half-iteration (dir %0d) from cycle %0d not done in %0d cycles", name, k, half_dir, half_start, HALF_TIMEOUT));
          give_up();
        end
      end

      // the half-iteration before it
      if (n > 0) begin
        length = half_done_cycle - started;
        $display("NOTE half-iteration %s %0d previous %s direction %0d offset %0d cycles %0d", name, k, (previous < 0) ? "config" : $sformatf("%0d", previous), dirs[n - 1], gap, length);
        if (length > worst)
          worst = length;
        previous = dirs[n - 1];
      end

      if (n < dirs.size()) begin
        started = half_start;
        gap = (n == 0) ? started - rx_header_cycle : started - half_done_cycle;
        if (n > 0 && gap != offset)
          fail($sformatf("lane_start %0d cycles after lane_done, meant %0d", gap, offset));
      end
    end
    while (rd_act && !reads_drained())
      @(posedge clk);
    rd_act = 0;
    wait_cycles(READ_LATENCY + 1);
  endtask

  // Every order of directions at both sizes: 0 and 1 as the first start after CONFIG, and
  // each of 0-0, 0-1, 1-1 and 1-0 started in the lane_done cycle and one cycle after it. A
  // last half-iteration reads back the one before.
  // HSPA+ goes first, because a lane reads the share of the half-iteration before, and the
  // 384 reads of an LTE 6144 share outlast an HSPA+ 5114 half-iteration.
  task automatic test_workload();
    int previous;
    int last_done;

    workload_chain(STD_HSPA, 5114, '{0, 0, 1, 1, 0}, 0, hspa_half_max);
    workload_chain(STD_HSPA, 5114, '{1, 1, 0, 0, 1}, 1, hspa_half_max);
    workload_chain(STD_LTE, 6144, '{0, 0, 1, 1, 0}, 0, lte_half_max);
    workload_chain(STD_LTE, 6144, '{1, 1, 0, 0, 1}, 1, lte_half_max);
    previous = half_dir;
    last_done = half_done_cycle;
    half_iteration(0, 0, PAUSE_NONE, 1);
    $display("NOTE half-iteration LTE 6144 previous %0d direction 0 offset %0d cycles %0d", previous, half_start - last_done, half_cycles);
    if (half_cycles > lte_half_max)
      lte_half_max = half_cycles;

    $display("FIGURE lte_half_cycles %0d", lte_half_max);
    $display("FIGURE hspa_half_cycles %0d", hspa_half_max);
    if (lte_half_max > LTE_HALF_LIMIT)
      fail($sformatf("LTE 6144 half-iteration of %0d cycles, limit %0d", lte_half_max, LTE_HALF_LIMIT));
    if (hspa_half_max > HSPA_HALF_LIMIT)
      fail($sformatf("HSPA+ 5114 half-iteration of %0d cycles, limit %0d", hspa_half_max, HSPA_HALF_LIMIT));
    if (read_latency_max == 0)
      fail("no read came back, so the read latency is not measured");
    else
      $display("FIGURE read_latency_cycles %0d", read_latency_max);
  endtask

  // Macros that a fault's instance path names, numbered as in the MBIST result packet:
  // 8p to 8p+3 the AGU tables of partition p, 8p+4 to 8p+7 its banks, 32 and 33 the top tables.
  // A path without a lane or bank number (u_agu, u_bank) names every lane table or bank.
  task automatic fault_macros(input string pattern, ref int macros [$]);
    string names [$];
    int start;
    int partition;
    int lane;
    int bank;
    int block;
    bit every_lane;
    bit every_bank;
    macros.delete();
    start = 0;
    for (int i = 0; i <= pattern.len(); i++) begin
      if (i == pattern.len() || pattern[i] == ".") begin
        names.push_back(pattern.substr(start, i - 1));
        start = i + 1;
      end
    end
    partition = -1;
    lane = -1;
    bank = -1;
    block = -1;
    every_lane = 0;
    every_bank = 0;
    foreach (names[n]) begin
      if (names[n].len() == 12 && names[n].substr(0, 10) == "u_partition")
        partition = names[n].substr(11, 11).atoi();
      else if (names[n].len() == 7 && names[n].substr(0, 5) == "g_lane")
        lane = names[n].substr(6, 6).atoi();
      else if (names[n].len() == 7 && names[n].substr(0, 5) == "g_bank")
        bank = names[n].substr(6, 6).atoi();
      else if (names[n].len() == 8 && names[n].substr(0, 6) == "g_table")
        block = names[n].substr(7, 7).atoi();
      else if (names[n] == "u_agu")
        every_lane = 1;
      else if (names[n] == "u_bank")
        every_bank = 1;
      else
        fail($sformatf("fault path %s: %s is not a partition, lane, bank or top table", pattern, names[n]));
    end
    if (partition > 3 || lane > 3 || bank > 3 || block > 1) begin
      fail($sformatf("fault path %s names a macro that does not exist", pattern));
      return;
    end
    if (block >= 0 && partition < 0 && lane < 0 && bank < 0 && !every_lane && !every_bank) begin
      macros.push_back(32 + block);
      return;
    end
    if (block >= 0 || (lane >= 0 || every_lane) == (bank >= 0 || every_bank)) begin
      fail($sformatf("fault path %s names no single kind of macro", pattern));
      return;
    end
    for (int p = 0; p < 4; p++)
      for (int index = 0; index < 4; index++)
        if ((partition < 0 || partition == p) && (index == lane || index == bank || (lane < 0 && bank < 0)))
          macros.push_back(8 * p + ((lane >= 0 || every_lane) ? index : 4 + index));
  endtask

  // Expected MBIST result from the +stuckN and +maskN faults. Read faults are found by March
  // C-, whose reads are up (r0), up (r1), down (r0), down (r1), up (r0) after the first up (w0),
  // so the first failing address is the first read in that order that returns a stuck bit
  // opposite to the background. A write-mask bit stuck enabled only shows in the byte-mask test
  // of the banks, which fails at the word the fault is in.
  task automatic predict_mbist();
    string prefix;
    string text;
    string fields [$];
    int start;
    int macros [$];
    int stuck_value [$];
    int stuck_first [$];
    int stuck_last [$];
    int stuck_macro [$];
    int mask_word [MACROS];
    int words;
    int x;
    bit found;
    bit up [5] = '{1, 1, 0, 0, 1};
    bit background [5] = '{0, 1, 0, 1, 0};

    mbist_faults = 0;
    for (int m = 0; m < MACROS; m++) begin
      mbist_expect_fail[m] = 0;
      mbist_expect_address[m] = 0;
      mask_word[m] = -1;
    end

    for (int n = 0; n < 8; n++) begin
      for (int kind = 0; kind < 2; kind++) begin
        prefix = (kind == 0) ? "stuck" : "mask";
        if (!$value$plusargs($sformatf("%s%0d=%%s", prefix, n), text))
          continue;
        mbist_faults = 1;
        fields.delete();
        start = 0;
        for (int i = 0; i <= text.len(); i++) begin
          if (i == text.len() || text[i] == ":") begin
            fields.push_back(text.substr(start, i - 1));
            start = i + 1;
          end
        end
        fault_macros(fields[0], macros);
        foreach (macros[k]) begin
          if (kind == 1) begin
            if (macros[k] % 8 < 4 || macros[k] >= 32 || fields.size() != 3 || mask_word[macros[k]] >= 0)
              fail($sformatf("+mask%0d=%s: one mask fault per bank, at one word", n, text));
            mask_word[macros[k]] = fields[2].atoi();
          end
          else begin
            stuck_macro.push_back(macros[k]);
            stuck_value.push_back(fields[2].atoi());
            stuck_first.push_back((fields.size() > 3) ? fields[3].atoi() : 0);
            stuck_last.push_back((fields.size() > 3) ? fields[fields.size() - 1].atoi() : 255);
          end
        end
      end
    end

    for (int m = 0; m < MACROS; m++) begin
      words = (m < 32 && m % 8 >= 4) ? 128 : 256;
      found = 0;
      for (int e = 0; e < 5 && !found; e++) begin
        for (int step = 0; step < words && !found; step++) begin
          x = up[e] ? step : words - 1 - step;
          foreach (stuck_macro[f])
            if (stuck_macro[f] == m && x >= stuck_first[f] && x <= stuck_last[f] && stuck_value[f] != background[e])
              found = 1;
        end
      end
      if (found) begin
        mbist_expect_fail[m] = 1;
        mbist_expect_address[m] = x;
      end
      else if (mask_word[m] >= 0) begin
        mbist_expect_fail[m] = 1;
        mbist_expect_address[m] = mask_word[m];
      end
      if (mbist_expect_fail[m])
        $display("NOTE MBIST expected to fail macro %0d at address %0d", m, mbist_expect_address[m]);
    end
  endtask

  task automatic check_mbist_result();
    logic [31:0] header;
    int payload [$];
    receive_packet(header, payload, 20000);
    if (header[31:24] != ST_MBIST) begin
      fail($sformatf("MBIST answered with %08h", header));
      return;
    end
    if (header[2] != mbist_faults)
      fail($sformatf("MBIST result header %08h, failing macro flag should be %0d", header, mbist_faults));
    if (header[1:0] != 2'b00)
      fail($sformatf("MBIST result header %08h, expected neither configured nor busy", header));
    if (payload.size() != MACROS)
      fail($sformatf("MBIST result has %0d words, expected %0d", payload.size(), MACROS));
    for (int m = 0; m < payload.size(); m++) begin
      if (payload[m][31:24] != m || payload[m][23:9] != 0)
        fail($sformatf("MBIST result word %0d is %08h", m, payload[m]));
      if (payload[m][8] && !mbist_expect_fail[m])
        fail($sformatf("MBIST: macro %0d fails at address %0d", m, payload[m][7:0]));
      else if (!payload[m][8] && mbist_expect_fail[m])
        fail($sformatf("MBIST: macro %0d passes, expected to fail at address %0d", m, mbist_expect_address[m]));
      else if (payload[m][7:0] != mbist_expect_address[m])
        fail($sformatf("MBIST: macro %0d reports address %0d, expected %0d", m, payload[m][7:0], mbist_expect_address[m]));
    end
    prev_known = 0;
    half_complete = 0;
  endtask

  task automatic run_mbist(input bit record);
    send_word({OP_MBIST, 8'd0, 16'd0}, 1, 1);
    check_mbist_result();
    if (record) begin
      mbist_cycles = mbist_first_valid - mbist_last_cycle;
      $display("FIGURE mbist_cycles %0d", mbist_cycles);
    end
  endtask

  // cfg_out_ready pattern from the next cycle on, starting at the given step
  task automatic set_out_ready(input int mode, input int phase = 0);
    out_ready_mode = mode;
    out_ready_step = phase;
    out_ready_armed = mode == READY_FIRST_LOW;
  endtask

  function automatic string ready_name(input int mode);
    case (mode)
      READY_ALWAYS: return "always";
      READY_NEVER: return "never";
      READY_ALTERNATE: return "alternate";
      READY_FIRST_LOW: return "first low";
      READY_ONE_IN_THREE: return "one in three";
      default: return "random";
    endcase
  endfunction

  task automatic wait_out_words(input int words);
    int t0;
    t0 = cycle;
    while (rx_word.size() < words) begin
      @(posedge clk);
      if (cycle - t0 > PACKET_TIMEOUT) begin
        fail($sformatf("%0d status words not received in %0d cycles", words, PACKET_TIMEOUT));
        return;
      end
    end
  endtask

  // The request goes out only after the held word has waited four cycles, when the block
  // may no longer take it.
  task automatic wait_out_held();
    int t0;
    t0 = cycle;
    while (!(cfg_out_valid && out_wait_run >= 4)) begin
      @(posedge clk);
      if (cycle - t0 > PACKET_TIMEOUT) begin
        fail("no status word waiting on cfg_out_ready");
        return;
      end
    end
  endtask

  // A pattern that never held a word back, or a first-low pattern that never fired, tested nothing.
  task automatic note_pattern(input string what, input int mode);
    $display("NOTE %s, ready %s: words %0d, waiting cycles %0d", what, ready_name(mode), out_words, out_waits);
    if (out_waits == 0)
      fail($sformatf("%s, ready %s: no word waited on cfg_out_ready", what, ready_name(mode)));
    if (out_ready_armed)
      fail($sformatf("%s, ready %s: cfg_out_valid never rose", what, ready_name(mode)));
  endtask

  task automatic expect_idle_status(input string what);
    logic [31:0] header;
    expect_packet(ST_STATUS, header);
    if (header[1:0] != 2'b00)
      fail($sformatf("%s: status %08h, expected an idle block without tables", what, header));
  endtask

  // STATUS, an unknown opcode and STATUS again, queued back to back, so that each request
  // arrives while the answer before it is still leaving. Every step of the pattern is tried
  // at the first request.
  task automatic status_bursts(input int mode, input int steps);
    string what;
    out_words = 0;
    out_waits = 0;
    for (int phase = 0; phase < steps; phase++) begin
      what = $sformatf("STATUS burst from step %0d of ready %s", phase, ready_name(mode));
      set_out_ready(mode, phase);
      send_word({OP_STATUS, 8'd0, 16'd0}, 1);
      send_word({8'h55, 8'd0, 16'd0}, 1);
      send_word({OP_STATUS, 8'd0, 16'd0}, 1);
      expect_idle_status(what);
      expect_error(1);
      expect_idle_status(what);
    end
    note_pattern($sformatf("%0d STATUS bursts", steps), mode);
  endtask

  // A STATUS request waits on cfg_in behind a held status word, then both packets leave in
  // order. An unknown opcode holds an ERROR packet instead, so that the order shows.
  task automatic status_behind_held(input logic [7:0] first_opcode, input int release_mode);
    string what;
    what = $sformatf("STATUS behind the answer to %02h, released %s", first_opcode, ready_name(release_mode));
    set_out_ready(READY_NEVER);
    send_word({first_opcode, 8'd0, 16'd0}, 1);
    wait_out_held();
    send_word({OP_STATUS, 8'd0, 16'd0}, 1);
    wait_cycles(20);
    if (tx_word.size() == 0)
      fail($sformatf("%s: request taken while the status word waited", what));
    if (rx_word.size() != 0)
      fail($sformatf("%s: status word moved with cfg_out_ready low", what));
    set_out_ready(release_mode);
    if (first_opcode == OP_STATUS)
      expect_idle_status(what);
    else
      expect_error(1);
    expect_idle_status(what);
    wait_tx_empty();
  endtask

  // Status packets drained under fixed cfg_out_ready patterns: the MBIST result (header and
  // 34 words) and STATUS answers. A word that waits must hold, and no word may be lost,
  // repeated or reordered, also when the next request arrives behind it. A reset drops a
  // packet that is partly sent.
  task automatic status_stream();
    int patterns [3] = '{READY_ALTERNATE, READY_FIRST_LOW, READY_ONE_IN_THREE};
    int held_after = 17;
    int dropped_after = 5;
    int first_cycle;
    int drop_cycle;
    int moved;
    int stale;
    int worst;
    logic [31:0] header;
    int payload [$];
    string what;

    first_cycle = cycle;

    // MBIST results under each pattern
    foreach (patterns[n]) begin
      set_out_ready(patterns[n]);
      out_words = 0;
      out_waits = 0;
      run_mbist(0);
      note_pattern("MBIST result", patterns[n]);
      $display("NOTE MBIST result, ready %s: header to last word %0d cycles", ready_name(patterns[n]), out_last_cycle - rx_header_cycle + 1);
    end

    // MBIST result held in mid-packet, with a STATUS request behind it
    what = $sformatf("MBIST result held after %0d words", held_after);
    set_out_ready(READY_ALWAYS);
    send_word({OP_MBIST, 8'd0, 16'd0}, 1, 1);
    wait_out_words(held_after);
    set_out_ready(READY_NEVER);
    wait_out_held();
    send_word({OP_STATUS, 8'd0, 16'd0}, 1);
    wait_cycles(20);
    if (tx_word.size() == 0)
      fail($sformatf("%s: STATUS request taken while the result waited", what));
    if (rx_word.size() != held_after)
      fail($sformatf("%s: %0d words moved", what, rx_word.size()));
    set_out_ready(READY_ALWAYS);
    check_mbist_result();
    expect_idle_status(what);
    wait_tx_empty();

    // STATUS answers under each pattern and from each step of it
    status_bursts(READY_ALTERNATE, 2);
    status_bursts(READY_ONE_IN_THREE, 3);
    for (int n = 0; n < 2; n++) begin
      set_out_ready(READY_FIRST_LOW);
      out_words = 0;
      out_waits = 0;
      send_word({OP_STATUS, 8'd0, 16'd0}, 1);
      expect_idle_status("STATUS, ready low in its first cycle");
      note_pattern("STATUS", READY_FIRST_LOW);
    end

    // STATUS requests behind a held status word
    status_behind_held(OP_STATUS, READY_ALWAYS);
    status_behind_held(OP_STATUS, READY_ALTERNATE);
    status_behind_held(OP_STATUS, READY_ONE_IN_THREE);
    status_behind_held(8'h55, READY_ALTERNATE);

    // MBIST result held in mid-packet, then reset
    what = "MBIST result cut by reset";
    drop_cycle = cycle;
    set_out_ready(READY_ALWAYS);
    send_word({OP_MBIST, 8'd0, 16'd0}, 1, 1);
    wait_out_words(dropped_after);
    set_out_ready(READY_NEVER);
    wait_out_held();
    moved = rx_word.size();
    if (!cfg_out_valid || cfg_out_last || cfg_out_data[31:24] != moved - 1)
      fail($sformatf("%s: %08h%s waits after %0d words, expected result word %0d", what, cfg_out_data, cfg_out_last ? " last" : "", moved, moved - 1));

    // Ready stays low until rst_n is high again. The bench does not judge cfg_out while the
    // reset stages fill, so a word that moved then would go unseen.
    reset_pulse(2);
    while (in_reset)
      @(posedge clk);
    set_out_ready(READY_ALWAYS);

    // nothing of the dropped packet
    stale = 0;
    for (int n = 0; n < 2 * (MACROS + 1); n++) begin
      @(posedge clk);
      if (cfg_out_valid)
        stale++;
    end
    if (stale > 0 || rx_word.size() != 0)
      fail($sformatf("%s: cfg_out_valid in %0d cycles and %0d words with no request", what, stale, rx_word.size()));

    // one STATUS answer of an idle block
    send_word({OP_STATUS, 8'd0, 16'd0}, 1);
    receive_packet(header, payload);
    if (header[31:24] != ST_STATUS || header[23:16] != 0 || payload.size() != 0)
      fail($sformatf("%s: STATUS answered with %08h and %0d words", what, header, payload.size()));
    if (header[1:0] != 2'b00)
      fail($sformatf("%s: status %08h, configured or busy after reset", what, header));
    wait_cycles(20);
    if (rx_word.size() != 0)
      fail($sformatf("%s: %0d words after the STATUS answer", what, rx_word.size()));

    // a working block after it
    configure(STD_LTE, 40, 104);
    check_block(0, PAUSE_NONE, worst);
    $display("NOTE %s: %0d words moved, result word %0d waiting, %0d cycles", what, moved, moved - 1, cycle - drop_cycle);

    set_out_ready(READY_ALWAYS);
    wait_cycles(20);
    if (rx_word.size() != 0)
      fail($sformatf("%0d status words after the last expected packet", rx_word.size()));
    $display("NOTE status stream patterns: %0d cycles", cycle - first_cycle);
  endtask

  task automatic test_mbist();
    logic [31:0] header;
    int worst;

    // result packet under random back-pressure
    out_ready_mode = READY_RANDOM;
    run_mbist(1);
    out_ready_mode = READY_ALWAYS;
    status_query(header);
    if (header[1:0] != 2'b00)
      fail($sformatf("status %08h after MBIST, expected an idle block without tables", header));

    // status packets under fixed ready patterns
    status_stream();

    configure(STD_LTE, 1024);
    check_block(0, PAUSE_NONE, worst);

    // reset in the middle of MBIST, then a full MBIST and a working block
    send_word({OP_MBIST, 8'd0, 16'd0}, 1, 1);
    wait_tx_empty();
    wait_cycles(400);
    reset_pulse(2);
    wait_cycles(20);
    status_query(header);
    if (header[0] || header[1])
      fail($sformatf("status %08h after a reset during MBIST", header));
    run_mbist(0);
    configure(STD_HSPA, 98);
    check_block(0, PAUSE_NONE, worst);
  endtask

  // faulty macros named on the command line
  task automatic test_mbist_fault();
    logic [31:0] header;
    int worst;

    if (!mbist_faults)
      fail("no macro fault on the command line");

    // back-to-back runs, so that a collar must drop the result it shifted out
    out_ready_mode = READY_RANDOM;
    run_mbist(0);
    out_ready_mode = READY_ALWAYS;
    run_mbist(0);

    // a one-cycle reset in the middle of MBIST, then a full run
    send_word({OP_MBIST, 8'd0, 16'd0}, 1, 1);
    wait_tx_empty();
    wait_cycles(1500);
    reset_pulse(1);
    wait_cycles(20);
    status_query(header);
    if (header[0] || header[1])
      fail($sformatf("status %08h after a reset during MBIST", header));
    run_mbist(0);

    // the fault-free words still work
    configure(STD_LTE, 40);
    check_block(0, PAUSE_NONE, worst);
  endtask

  // A reset of the given length about RESET_INTO_HALF cycles into an LTE 6144 half-iteration,
  // with every lane offering its next value in every cycle from c to c+3. The block is then
  // configured again and a half-iteration is written and read back in full.
  task automatic reset_in_traffic(input int length);
    logic [31:0] header;
    int written;
    int moved;

    start_block = 0;
    start_dir = 1 - half_dir;
    start_pause = PAUSE_NONE;
    start_reads = 1;
    start_ignored = 0;
    start_req = 1;
    while (start_req)
      @(posedge clk);
    while (cycle < half_start + RESET_INTO_HALF)
      @(posedge clk);
    if (!half_run || cycle - half_last_write > 2)
      fail($sformatf("no lane writing in cycle %0d, so the reset meets no traffic", cycle));
    written = 0;
    for (int i = 0; i < 16; i++)
      written += half_count[i];

    reset_offer = 1;
    reset_pulse(length);
    while (in_reset || cycle <= rst_fall + RESET_STAGES + 1)
      @(posedge clk);
    reset_offer = 0;
    moved = -written;
    for (int i = 0; i < 16; i++)
      moved += half_count[i];
    if (rst_rise - rst_fall != length)
      fail($sformatf("rst_n low for %0d cycles, meant %0d", rst_rise - rst_fall, length));
    $display("NOTE %0d-cycle reset in cycle %0d, %0d cycles into the half-iteration: %0d writes moved from cycle c to c+3", length, rst_fall, rst_fall - half_start, moved);

    status_query(header);
    if (header[1:0] != 2'b00)
      fail($sformatf("status %08h after a reset of %0d cycles in mid-traffic", header, length));
    configure(STD_LTE, 6144);
    half_iteration(0, 0, PAUSE_NONE, 1);
    half_iteration(0, 1, PAUSE_NONE, 1);
  endtask

  task automatic test_reset();
    logic [31:0] header;
    int worst;

    // reset alone: probes on every port while reset runs and in the first cycle after
    probe_wr = 1;
    probe_rd = 1;
    send_word({OP_STATUS, 8'd0, 16'd0}, 1);
    while (cycle < rst_rise + RESET_STAGES + 4)
      @(posedge clk);
    probe_wr = 0;
    probe_rd = 0;
    expect_packet(ST_STATUS, header);
    if (header[0] || header[1])
      fail($sformatf("status %08h after reset", header));
    start_block = 0;
    start_dir = 0;
    start_ignored = 1;
    start_req = 1;
    wait_cycles(60);

    // a one-cycle pulse while every lane writes
    configure(STD_LTE, 1024);
    half_iteration(0, 0, PAUSE_NONE, 0);
    start_block = 0;
    start_dir = 1;
    start_pause = PAUSE_NONE;
    start_reads = 1;
    start_ignored = 0;
    start_req = 1;
    wait_cycles(25);
    if (!half_run)
      fail("half-iteration ended before the reset pulse");
    reset_pulse(1);
    probe_wr = 1;
    probe_rd = 1;
    send_word({OP_STATUS, 8'd0, 16'd0}, 1);
    while (cycle < rst_rise + RESET_STAGES + 4)
      @(posedge clk);
    probe_wr = 0;
    probe_rd = 0;
    expect_packet(ST_STATUS, header);
    if (header[0] || header[1])
      fail($sformatf("status %08h after a reset pulse", header));
    configure(STD_LTE, 1024);
    check_block(0, PAUSE_NONE, worst);

    // a two-cycle pulse inside a CONFIG packet, with a status packet held on cfg_out
    out_ready_mode = READY_NEVER;
    send_word({OP_STATUS, 8'd0, 16'd0}, 1);
    wait_tx_empty();
    wait_cycles(30);
    if (!cfg_out_valid)
      fail("no status packet waiting on cfg_out_ready");
    reset_pulse(2);
    out_ready_mode = READY_ALWAYS;
    send_config(STD_LTE, 6144, 0);
    tx_gap_pct = 50;
    while (tx_word.size() > 4)
      @(posedge clk);
    reset_pulse(2);
    tx_gap_pct = 0;
    wait_cycles(RESET_STAGES + 4);
    if (rx_word.size() != 0)
      fail("status words from before the reset came out after it");
    status_query(header);
    if (header[0])
      fail($sformatf("status %08h: a CONFIG cut by reset left the block configured", header));
    configure(STD_HSPA, 93);
    check_block(0, PAUSE_NONE, worst);

    // resets of one, two and three cycles while every lane writes
    configure(STD_LTE, 6144);
    half_iteration(0, 0, PAUSE_NONE, 1);
    for (int length = 1; length <= 3; length++)
      reset_in_traffic(length);
  endtask

  task automatic test_small();
    int worst;
    configure(STD_LTE, 40, 104);
    check_block(0, PAUSE_NONE, worst);
    check_block(1, PAUSE_NONE, worst);
    configure(STD_LTE, 1504);
    check_block(0, PAUSE_NONE, worst);
    configure(STD_HSPA, 40, 78);
    check_block(0, PAUSE_NONE, worst);
    check_block(1, PAUSE_NONE, worst);
    configure(STD_HSPA, 93, 150);
    check_block(0, PAUSE_NONE, worst);
    check_block(1, PAUSE_NONE, worst);
    configure(STD_HSPA, 160, 530);
    check_block(0, PAUSE_NONE, worst);
    check_block(1, PAUSE_NONE, worst);
  endtask

  // CONFIG with two sizes: a lane_start during preprocessing, a block change with a lane_start
  // during its reload, and back to block 0 in the interleave direction first
  task automatic block_switch(input int standard, input int k0, input int k1);
    logic [31:0] header;
    int t0;

    send_config(standard, k0, k1);
    wait_tx_empty();
    wait_cycles(3);
    if (rx_word.size() != 0)
      fail("CONFIG_DONE came before the preprocessing could have run");
    start_block = 0;
    start_dir = 0;
    start_pause = PAUSE_NONE;
    start_reads = 0;
    start_ignored = 0;
    start_deferred = 1;
    start_req = 1;
    while (start_req)
      @(posedge clk);
    start_deferred = 0;
    expect_packet(ST_CONFIG_DONE, header);
    t0 = cycle;
    while (half_run) begin
      @(posedge clk);
      if (cycle - t0 > HALF_TIMEOUT) begin
        fail("half-iteration started during preprocessing never finished");
        give_up();
      end
    end
    half_iteration(0, 1, PAUSE_NONE, 1);

    start_block = 1;
    start_dir = 0;
    start_pause = PAUSE_NONE;
    start_reads = 1;
    start_ignored = 0;
    start_req = 1;
    while (start_req)
      @(posedge clk);
    wait_cycles(10);
    issue_ignored_start(0, 1);
    t0 = cycle;
    while (half_run) begin
      @(posedge clk);
      if (cycle - t0 > HALF_TIMEOUT) begin
        fail("block-1 half-iteration never finished");
        for (int i = 0; i < 16; i++)
          $display("  lane %0d wrote %0d of %0d", i, half_count[i], half_share[i]);
        give_up();
      end
    end
    $display("NOTE block change to K=%0d: first write %0d cycles after lane_start, lane_done after %0d", code_k[1], half_first_ready - half_start, half_cycles);
    while (rd_act && !reads_drained())
      @(posedge clk);
    rd_act = 0;
    half_iteration(1, 1, PAUSE_NONE, 1);
    half_iteration(1, 0, PAUSE_NONE, 1);

    half_iteration(0, 1, PAUSE_NONE, 1);
    half_iteration(0, 0, PAUSE_NONE, 1);
    half_iteration(0, 1, PAUSE_NONE, 1);
  endtask

  // A lane_start for block 1 in each cycle around the end of preprocessing, where the
  // block-0 load begins (283 cycles before CONFIG DONE). Every start waits for CONFIG DONE
  // and then for the reload of block 1. The next half-iteration reads back what it wrote.
  task automatic start_sweep(input int standard, input int k0, input int k1, input int first, input int last);
    logic [31:0] header;
    int answer;
    int t0;

    configure(standard, k0, k1);
    answer = rx_header_cycle - config_sent;
    for (int offset = answer - first; offset >= answer - last; offset--) begin
      send_config(standard, k0, k1);
      wait_tx_empty();
      while (cycle < config_sent + offset)
        @(posedge clk);
      start_block = 1;
      start_dir = 0;
      start_pause = PAUSE_NONE;
      start_reads = 0;
      start_ignored = 0;
      start_deferred = 1;
      start_req = 1;
      while (start_req)
        @(posedge clk);
      start_deferred = 0;
      expect_packet(ST_CONFIG_DONE, header);
      t0 = cycle;
      while (half_run) begin
        @(posedge clk);
        if (cycle - t0 > HALF_TIMEOUT) begin
          fail($sformatf("lane_start %0d cycles after CONFIG never ran", offset));
          give_up();
        end
      end
      half_iteration(1, 1, PAUSE_NONE, 1);
    end
  endtask

  task automatic test_blocks();
    block_switch(STD_HSPA, 5114, 40);
    block_switch(STD_LTE, 5248, 40);
    start_sweep(STD_HSPA, 40, 78, 278, 288);
  endtask

  // odd seeds use the two largest sizes, even seeds LTE 5248 (fourth-degree inverse) and HSPA+ 2400
  task automatic test_stalls();
    int worst;
    int lte_k;
    int hspa_k;
    lte_k = (seed % 2 == 1) ? 6144 : 5248;
    hspa_k = (seed % 2 == 1) ? 5114 : 2400;
    configure(STD_LTE, lte_k);
    half_iteration(0, 0, PAUSE_ALL_START, 0);
    half_iteration(0, 1, PAUSE_RANDOM, 1);
    half_iteration(0, 0, PAUSE_STARVE, 1);
    half_iteration(0, 1, PAUSE_ALL_EARLY, 1);
    half_iteration(0, 0, PAUSE_NONE, 1);
    configure(STD_HSPA, hspa_k);
    check_block(0, PAUSE_RANDOM, worst);
    half_iteration(0, 1, PAUSE_STARVE, 1);
    half_iteration(0, 0, PAUSE_NONE, 1);
    $display("NOTE %0d missed grants, %0d refused cycles at full rate", misses, refusals);
    if (misses == 0)
      fail("no lane left a granted cycle unused");
    if (refusals == 0)
      fail("no write was refused at full rate, so no bank was starved");
  endtask

  // HSPA+ sizes whose natural-order traffic keeps some write buffers deep, with up to four
  // writes arriving at once (found with the model's cycle estimate). In the sizes with a skip
  // pattern, lane i lets its first skips[i] grants pass unused, so that it starts five cycles
  // later for each, which crowds the buffers in another way. The patterns after the first
  // fill one buffer to 19 to 21 of its 24 slots (banks 0, 13 and 5), so that up to four
  // writes at once land in its top slots. The last pattern of seed 1 (K = 4434) fills the
  // buffer of bank 0 past slot 20, so that a drain merges an entry held there. Every
  // half-iteration is read back
  // by the next, across the CONFIG packets too. The run ends with a repeated direction, which
  // restarts the address generators while their pipelines hold the predicted one.
  task automatic test_sizes();
    int sizes [$];
    string skips [$];
    case (seed)
      1: begin
        sizes = '{3240, 4080, 4717, 2542, 4608, 3754, 4277, 4625, 4689, 4757, 4681, 4356, 4748, 4434};
        skips = '{"", "", "", "", "", "", "", "", "", "", "4511525435115155", "8693656699184819", "0329046499207296", "6811836840077482"};
      end
      default: begin
        sizes = '{4528, 3361, 4464, 5098, 4216, 3822, 4760, 4280, 4692, 4710, 4720, 4740};
        skips = '{"", "", "", "", "", "", "", "", "", "", "5124373511347670", "6001060061152156"};
      end
    endcase
    foreach (sizes[n]) begin
      configure(STD_HSPA, sizes[n]);
      if (skips[n].len() == 16) begin
        for (int i = 0; i < 16; i++)
          start_skips[i] = skips[n].getc(i) - 48;
        half_iteration(0, 0, PAUSE_SKIP, 1);
      end else begin
        half_iteration(0, 0, PAUSE_NONE, 1);
      end
      half_iteration(0, 1, PAUSE_NONE, 1);
    end
    half_iteration(0, 1, PAUSE_NONE, 1);
    half_iteration(0, 0, PAUSE_NONE, 1);
  endtask

  task automatic expect_error(input int code);
    logic [31:0] header;
    expect_packet(ST_ERROR, header);
    if (header[11:8] != code)
      fail($sformatf("error packet %08h, expected code %0d", header, code));
  endtask

  // A lane_start at an offset from the cycle in which the MBIST word moves, with the block
  // configured and idle, so that the MBIST commits in cycle ADMIT_CYCLES. A start before it
  // runs first and the MBIST waits for its lane_done. From the commit on every start is
  // ignored, and the next CONFIG must give a normal block, written and read back. The first
  // half-iteration after it goes against the start's direction, as for the ignored starts.
  task automatic mbist_start_race(input int offset, input int dir);
    logic [31:0] header;
    int t0;

    last_word_moved = 0;
    start_block = 0;
    start_dir = dir;
    start_pause = PAUSE_NONE;
    start_reads = 0;
    start_ignored = 0;
    start_deferred = 0;
    start_offset = offset;
    start_optional = 1;
    start_req = 1;
    send_word({OP_MBIST, 8'd0, 16'd0}, 1, 1);
    t0 = cycle;
    while (start_req || optional_pending) begin
      @(posedge clk);
      if (cycle - t0 > PACKET_TIMEOUT) begin
        fail("MBIST word not accepted from an idle block");
        give_up();
      end
    end
    if (optional_cycle - mbist_last_cycle != offset)
      fail($sformatf("lane_start %0d cycles after the MBIST word, meant %0d", optional_cycle - mbist_last_cycle, offset));
    if (optional_taken && offset >= ADMIT_CYCLES)
      fail($sformatf("lane_start %0d cycles after the MBIST word was taken", offset));
    else if (!optional_taken && offset < ADMIT_CYCLES)
      fail($sformatf("lane_start %0d cycles after the MBIST word was ignored", offset));
    else if (verbose && optional_taken)
      $display("NOTE lane_start %0d cycles after the MBIST word taken", offset);
    else if (verbose)
      $display("NOTE lane_start %0d cycles after the MBIST word ignored", offset);

    t0 = cycle;
    while (half_run) begin
      @(posedge clk);
      if (cycle - t0 > HALF_TIMEOUT) begin
        fail("half-iteration started just before MBIST never finished");
        give_up();
      end
    end
    check_mbist_result();
    if (optional_taken && mbist_first_valid <= half_done_cycle)
      fail("MBIST result came before lane_done");
    status_query(header);
    if (header[1:0] != 2'b00)
      fail($sformatf("status %08h after MBIST with a lane_start %0d cycles after its word", header, offset));

    configure(STD_LTE, 40);
    half_iteration(0, 1 - dir, PAUSE_NONE, 1);
    half_iteration(0, dir, PAUSE_NONE, 1);
    half_iteration(0, 1 - dir, PAUSE_NONE, 1);
  endtask

  // Two lane_start pulses in cycles e and e+1 with lane_done high, or as the first starts since
  // reset. Only the first is taken, so the halves swap once and lane_done falls in e+2. The
  // second carries other settings, so that taking it would move every value or swap the
  // halves back. Reads in the two cycles before e return the old read half, or no answer
  // before the first start after reset, and reads from e on the new one.
  task automatic double_start(input int block, input int dir, input int other_block, input int other_dir);
    int t0;
    int checked;
    bit after_start;

    if (half_run)
      fail("a half-iteration runs, so the double lane_start tests nothing");
    after_start = started_since_reset;
    if (after_start && (!prev_known || done_expect != 1))
      fail("old read half unknown or lane_done low, so the double lane_start tests nothing");
    checked = early_checked;
    for (int j = 0; j < 16; j++)
      early_ptr[j] = 0;
    early_reads = 1;
    wait_cycles(2);

    start_block = block;
    start_dir = dir;
    start_pause = PAUSE_NONE;
    start_reads = 1;
    start_ignored = 0;
    start_deferred = 0;
    second_block = other_block;
    second_dir = other_dir;
    second_armed = 1;
    start_req = 1;
    while (start_req || second_next)
      @(posedge clk);
    if (second_cycle != half_start + 1)
      fail($sformatf("second lane_start in cycle %0d, first in %0d", second_cycle, half_start));
    if (after_start && early_checked == checked)
      fail("no read of the old half checked before the double lane_start");

    t0 = cycle;
    while (half_run) begin
      @(posedge clk);
      if (cycle - t0 > HALF_TIMEOUT) begin
        fail($sformatf("half-iteration of the double lane_start in cycle %0d never finished", half_start));
        give_up();
      end
    end
    while (rd_act && !reads_drained())
      @(posedge clk);
    rd_act = 0;
    wait_cycles(READ_LATENCY + 1);
    if (verbose)
      $display("NOTE double lane_start in cycle %0d: block %0d dir %0d taken, block %0d dir %0d ignored", half_start, block, dir, other_block, other_dir);
  endtask

  task automatic test_cfg();
    logic [31:0] header;
    int payload [$];
    int worst;

    // Starts that the block must ignore go in the direction opposite to the next real one, so
    // that one taken by mistake writes every value to another place.

    // lane_start before any CONFIG
    idle_start(0, 1);
    wait_cycles(4);
    status_query(header);
    if (header[1:0] != 2'b00)
      fail($sformatf("status %08h after a lane_start before any CONFIG", header));
    idle_start(1, 1);

    // status packets held on cfg_out_ready
    out_ready_mode = READY_NEVER;
    for (int n = 0; n < 3; n++)
      send_word({OP_STATUS, 8'd0, 16'd0}, 1);
    wait_cycles(400);
    if (!cfg_out_valid)
      fail("no status packet waiting on cfg_out_ready");
    if (tx_word.size() == 0)
      fail("every packet accepted while a status packet waited");
    out_ready_mode = READY_ALWAYS;
    for (int n = 0; n < 3; n++)
      expect_packet(ST_STATUS, header);
    wait_tx_empty();

    // malformed packets, each answered with an error and then ignored
    send_word({8'h55, 8'd0, 16'd0}, 1);
    expect_error(1);
    send_word({OP_CONFIG, 8'd3, 16'h0001}, 0);
    send_word(32'd40, 0);
    send_word(32'd40, 0);
    send_word(32'd40, 1);
    expect_error(2);
    send_word({OP_CONFIG, 8'd7, 16'h0000}, 0);
    for (int n = 0; n < 5; n++)
      send_word(32'd40, n == 4);
    expect_error(2);
    send_word({OP_CONFIG, 8'd1, 16'h0001}, 0);
    send_word(32'd40, 0);
    send_word(32'd40, 0);
    send_word(32'd40, 1);
    expect_error(2);
    send_word({OP_STATUS, 8'd0, 16'd0}, 0);
    send_word(32'd0, 1);
    expect_error(2);
    send_word({OP_CONFIG, 8'd1, 16'h0001}, 0);
    send_word(32'd5115, 1);
    expect_error(3);
    send_word({OP_CONFIG, 8'd2, 16'h0003}, 0);
    send_word(32'd40, 0);
    send_word(32'd39, 1);
    expect_error(3);
    send_word({OP_CONFIG, 8'd7, 16'h0000}, 0);
    send_word(32'd8000, 0);
    for (int n = 0; n < 6; n++)
      send_word(32'd1, n == 5);
    expect_error(3);
    status_query(header);
    if (header[0])
      fail($sformatf("status %08h: configured by a malformed packet", header));

    // a start still unconfigured, and one in the last cycle before the first CONFIG opens the
    // block, then a block read back
    idle_start(0, 1);
    wait_cycles(20);
    send_config(STD_HSPA, 40, 0);
    idle_start(0, 1, ADMIT_CYCLES - 1);
    expect_packet(ST_CONFIG_DONE, header);
    if (!header[0])
      fail($sformatf("CONFIG_DONE %08h without the configured flag", header));
    check_block(0, PAUSE_NONE, worst);

    // a configured block keeps its tables through a malformed packet
    configure(STD_LTE, 1024);
    half_iteration(0, 0, PAUSE_NONE, 0);
    send_word({OP_CONFIG, 8'd1, 16'h0001}, 0);
    send_word(32'd6000, 1);
    expect_error(3);
    status_query(header);
    if (!header[0])
      fail($sformatf("status %08h: a malformed packet cleared the configuration", header));

    // CONFIG held until lane_done, and an extra lane_start ignored
    start_block = 0;
    start_dir = 1;
    start_pause = PAUSE_NONE;
    start_reads = 1;
    start_ignored = 0;
    start_req = 1;
    while (start_req)
      @(posedge clk);
    wait_cycles(10);
    send_config(STD_HSPA, 40, 0);
    wait_cycles(20);
    issue_ignored_start(0, 0);
    while (half_run)
      @(posedge clk);
    while (rd_act && !reads_drained())
      @(posedge clk);
    rd_act = 0;
    expect_packet(ST_CONFIG_DONE, header);
    check_block(0, PAUSE_NONE, worst);

    // cfg_in with gaps and a slow reader
    tx_gap_pct = 40;
    out_ready_mode = READY_RANDOM;
    configure(STD_LTE, 40);
    check_block(0, PAUSE_NONE, worst);
    tx_gap_pct = 0;
    out_ready_mode = READY_ALWAYS;

    // MBIST held until lane_done, then lane_start ignored until the next CONFIG
    configure(STD_LTE, 1024);
    half_iteration(0, 0, PAUSE_NONE, 0);
    start_block = 0;
    start_dir = 1;
    start_pause = PAUSE_NONE;
    start_reads = 1;
    start_ignored = 0;
    start_req = 1;
    while (start_req)
      @(posedge clk);
    status_query(header);
    if (!half_run)
      fail("STATUS not answered while the half-iteration ran");
    else if (header[1:0] != 2'b11)
      fail($sformatf("status %08h while a half-iteration runs", header));
    send_word({OP_MBIST, 8'd0, 16'd0}, 1, 1);
    while (half_run)
      @(posedge clk);
    while (rd_act && !reads_drained())
      @(posedge clk);
    rd_act = 0;
    check_mbist_result();
    if (mbist_first_valid <= half_done_cycle)
      fail("MBIST result came before lane_done");
    status_query(header);
    if (header[1:0] != 2'b00)
      fail($sformatf("status %08h after MBIST, expected an idle block without tables", header));
    half_complete = 0;
    start_block = 0;
    start_dir = 0;
    start_ignored = 1;
    start_req = 1;
    wait_cycles(100);
    configure(STD_HSPA, 160);
    check_block(0, PAUSE_NONE, worst);

    // lane_start from the MBIST word to two cycles after its commit
    for (int offset = 0; offset <= ADMIT_CYCLES + 2; offset++)
      mbist_start_race(offset, offset % 2);

    // lane_start in two consecutive cycles, idle with lane_done high
    configure(STD_HSPA, 160, 93);
    half_iteration(0, 0, PAUSE_NONE, 1);
    half_iteration(0, 1, PAUSE_NONE, 1);
    double_start(0, 0, 0, 1);
    half_iteration(0, 1, PAUSE_NONE, 1);
    double_start(0, 0, 1, 1);
    half_iteration(0, 1, PAUSE_NONE, 1);

    // the same as the first starts after reset and CONFIG
    reset_pulse(2);
    wait_cycles(RESET_STAGES + 4);
    configure(STD_HSPA, 160, 93);
    double_start(0, 0, 1, 1);
    half_iteration(0, 1, PAUSE_NONE, 1);
    wait_cycles(50);
    if (rx_word.size() != 0)
      fail("unexpected status words at the end");
  endtask

  // watchdog
  initial begin
    int limit;
    if (!$value$plusargs("max_cycles=%d", limit))
      limit = 400000;
    #1;
    while (cycle < limit)
      @(posedge clk);
    $display("ERROR watchdog: %0d cycles", limit);
    $display("BENCH FAIL");
    $finish;
  end

  // main sequence
  initial begin
    cycle = 0;
    errors = 0;
    finished = 0;
    rst_n = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    cfg_in_valid = 0;
    cfg_in_data = 0;
    cfg_in_last = 0;
    cfg_out_ready = 1;
    lane_wr_valid = 0;
    lane_wr_value = 0;
    lane_rd_en = 0;
    lane_rd_offset = 0;
    lane_start = 0;
    lane_dir = 0;
    lane_block = 0;
    llr_in = 0;
    in_reset = 1;
    rst_fall = 0;
    rst_rise = 0;
    rst_req = 8;
    start_req = 0;
    start_ignored = 0;
    start_reads = 0;
    start_deferred = 0;
    start_offset = -1;
    done_offset = -1;
    done_start_pending = 0;
    start_optional = 0;
    optional_pending = 0;
    optional_taken = 0;
    optional_cycle = 0;
    start_pulse_cycle = 0;
    last_word_moved = 0;
    last_word_cycle = 0;
    second_armed = 0;
    second_next = 0;
    second_block = 0;
    second_dir = 0;
    second_cycle = 0;
    started_since_reset = 0;
    early_reads = 0;
    early_checked = 0;
    half_deferred = 0;
    half_done_before = 0;
    start_block = 0;
    start_dir = 0;
    start_pause = 0;
    half_run = 0;
    half_complete = 0;
    half_measured = 0;
    half_k = 0;
    half_w = 1;
    half_start = 0;
    half_last_write = 0;
    half_cycles = 0;
    half_first_ready = 0;
    half_done_cycle = 0;
    half_done_cleared = 0;
    half_pause = 0;
    prev_known = 0;
    prev_w = 1;
    rd_act = 0;
    rd_check = 0;
    misses = 0;
    early_ready = 0;
    beyond_share = 0;
    refusals = 0;
    ignored_starts = 0;
    reads_checked = 0;
    read_latency_max = 0;
    probe_wr = 0;
    probe_rd = 0;
    reset_offer = 0;
    done_expect = 0;
    agu_block = -1;
    agu_dir = 0;
    config_pending = 0;
    config_sent = 0;
    rx_header_cycle = 0;
    rx_first = 1;
    half_predicted = 0;
    late_ready = 0;
    grant_checks = 0;
    model_exact = 1;
    quiet_cycles = 0;
    code_hspa = 0;
    for (int b = 0; b < 16; b++)
      bank_model[b] = 0;
    predicted_starts = 0;
    tx_first = 1;
    tx_gap_pct = 0;
    out_ready_mode = READY_ALWAYS;
    out_ready_step = 0;
    out_ready_armed = 0;
    out_words = 0;
    out_waits = 0;
    out_last_cycle = 0;
    prev_out_valid = 0;
    prev_out_ready = 0;
    prev_out_data = 0;
    prev_out_last = 0;
    out_wait_run = 0;
    tx_opcode = 0;
    mbist_last_cycle = 0;
    mbist_first_valid = 0;
    mbist_wait = 0;
    lte_half_max = 0;
    hspa_half_max = 0;
    mbist_cycles = 0;
    for (int i = 0; i < 16; i++) begin
      half_share[i] = 0;
      half_count[i] = 0;
      prev_share[i] = 0;
      pause_left[i] = 0;
      miss_until[i] = -100;
      rd_ptr[i] = 0;
      rd_len[i] = 0;
      rd_pause_left[i] = 0;
      early_ptr[i] = 0;
      rd_head[i] = 0;
      rd_count[i] = 0;
      ready_seen[i] = 0;
      ready_by[i] = 0;
      ready_first[i] = -1;
      skip_left[i] = 0;
      start_skips[i] = 0;
    end
    for (int n = 0; n < 4; n++)
      llr_hist[n] = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    probe_wr = test_name == "reset";
    probe_rd = test_name == "reset";
    rng = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    if (rng == 0)
      rng = 1;
    $display("NOTE test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    predict_mbist();

    wait_cycles(2);
    if (test_name != "reset")
      while (in_reset || cycle < rst_rise + RESET_STAGES + 2)
        @(posedge clk);
    case (test_name)
      "workload": test_workload();
      "mbist": test_mbist();
      "mbist_fault": test_mbist_fault();
      "reset": test_reset();
      "small": test_small();
      "blocks": test_blocks();
      "stalls": test_stalls();
      "cfg": test_cfg();
      "sizes": test_sizes();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(8);
    finished = 1;
    $display("NOTE %0d reads checked, %0d ignored lane_start pulses, %0d predicted starts, %0d cycles", reads_checked, ignored_starts, predicted_starts, cycle);
    if (beyond_share > 10)
      fail($sformatf("%0d more cycles of lane_wr_ready beyond the share", beyond_share - 10));
    if (early_ready > 10)
      fail($sformatf("%0d more cycles of lane_wr_ready within %0d cycles of a missed grant", early_ready - 10, MISS_LOW_CYCLES));
    if (errors == 0 && reads_checked == 0 && test_name != "unknown")
      fail("no read was checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
