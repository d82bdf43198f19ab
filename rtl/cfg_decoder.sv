// Configuration packet decoder.
// Words are registered at the west edge and parsed one per cycle. After the last word the
// packet is checked for opcode, length and K; a bad packet is answered with an error status,
// a good one is held until the block is idle and then run (preprocessing and a reload of
// block 0 for CONFIG, the sequencer for MBIST) and answered with its status packet.
// cfg_in_ready falls with every last word and rises again once the answer has been sent.
module cfg_decoder
  import ilv_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  port_hold,

  // stream in
  input  logic                  cfg_in_valid,
  output logic                  cfg_in_ready,
  input  logic [31:0]           cfg_in_data,
  input  logic                  cfg_in_last,

  // half-iteration activity, lane_start from the pin
  input  logic                  lane_start,
  input  logic                  half_running,
  input  logic                  half_running_next,

  // preprocessing
  output logic                  preproc_start,
  output logic                  preproc_standard,
  output logic                  preproc_two_blocks,
  output logic [1:0][K_W-1:0]   preproc_k,
  output logic [1:0][K_W-1:0]   preproc_d1,
  output logic [1:0][K_W-1:0]   preproc_d2,
  output logic [1:0][K_W-1:0]   preproc_e1,
  output logic [1:0][K_W-1:0]   preproc_e2,
  output logic [1:0][K_W-1:0]   preproc_e3,
  output logic [1:0][K_W-1:0]   preproc_e4,
  input  logic                  preproc_done,
  input  logic                  preproc_busy,

  // table reload
  output logic                  reload_start,
  output logic                  reload_block,
  output logic                  tables_invalidate,
  input  logic                  reload_done,
  input  logic                  reload_busy,

  // MBIST
  output logic                  mbist_start,
  input  logic                  mbist_done,
  input  logic                  mbist_busy,

  // status packets
  output logic                  status_request,
  output logic [7:0]            status_opcode,
  output logic [3:0]            status_error,
  input  logic                  status_pending,

  // state
  output logic                  configured,
  output logic                  start_enable,
  output logic                  busy_flag
);

  localparam logic [7:0] OPCODE_CONFIG = 8'h10;
  localparam logic [7:0] OPCODE_STATUS = 8'h20;
  localparam logic [7:0] OPCODE_MBIST = 8'h30;
  localparam logic [7:0] REPLY_STATUS = 8'hA0;
  localparam logic [7:0] REPLY_CONFIG_DONE = 8'hA1;
  localparam logic [7:0] REPLY_MBIST = 8'hA2;
  localparam logic [7:0] REPLY_ERROR = 8'hAE;
  localparam logic [3:0] ERROR_OPCODE = 4'd1;
  localparam logic [3:0] ERROR_LENGTH = 4'd2;
  localparam logic [3:0] ERROR_K = 4'd3;
  localparam int PAYLOAD_WORDS = 14;
  localparam int LTE_WORDS = 7;

  typedef enum logic [2:0] {
    RECEIVE,
    CHECK,
    WAIT_IDLE,
    PREPROC,
    RELOAD,
    MBIST_RUN,
    REPLY
  } state_t;

  state_t      state;

  // input register
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_last;
  logic        accept;

  assign accept = cfg_in_valid & cfg_in_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end
    else begin
      word_valid <= accept;
    end
  end

  // The word loads every cycle and is read only under word_valid. Loaded under accept,
  // it sat behind a clock gate whose enable came from cfg_in_valid, and that branch of
  // the tree put these port registers 150 ps after the mean.
  always_ff @(posedge clk) begin
    word_data <= cfg_in_data;
    word_last <= cfg_in_last;
  end

  // header and payload
  logic        in_packet;
  logic [7:0]  opcode;
  logic [7:0]  header_count;
  logic        standard;
  logic        two_blocks;
  logic [4:0]  word_count;
  logic        k_error;
  logic [K_W-1:0] payload [PAYLOAD_WORDS];
  logic        k_word;
  logic        k_bad;
  logic [K_W-1:0] k_value;

  assign k_value = word_data[K_W-1:0];
  assign k_word = standard ? (word_count < 5'd2) : (word_count == 5'd0 || word_count == 5'(LTE_WORDS));

  // K range, LTE sizes in steps of 8, 16, 32 and 64 (3GPP TS 36.212, table 5.1.3-3)
  always_comb begin
    if (standard) begin
      k_bad = (k_value < 13'd40) | (k_value > 13'd5114);
    end
    else if (k_value < 13'd40 || k_value > 13'd6144) begin
      k_bad = 1'b1;
    end
    else if (k_value <= 13'd512) begin
      k_bad = (k_value[2:0] != 3'd0);
    end
    else if (k_value <= 13'd1024) begin
      k_bad = (k_value[3:0] != 4'd0);
    end
    else if (k_value <= 13'd2048) begin
      k_bad = (k_value[4:0] != 5'd0);
    end
    else begin
      k_bad = (k_value[5:0] != 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_packet <= 1'b0;
      word_count <= '0;
      k_error <= 1'b0;
      opcode <= '0;
      header_count <= '0;
      standard <= 1'b0;
      two_blocks <= 1'b0;
    end
    else if (word_valid && !in_packet) begin
      in_packet <= ~word_last;
      opcode <= word_data[31:24];
      header_count <= word_data[23:16];
      standard <= word_data[0];
      two_blocks <= word_data[1];
      word_count <= '0;
      k_error <= 1'b0;
    end
    else if (word_valid) begin
      in_packet <= ~word_last;
      if (word_count != 5'd31) begin
        word_count <= word_count + 5'd1;
      end
      if (k_word && k_bad) begin
        k_error <= 1'b1;
      end
    end
  end

  for (genvar index = 0; index < PAYLOAD_WORDS; index++) begin : g_payload
    always_ff @(posedge clk) begin
      if (word_valid && in_packet && word_count == 5'(index)) begin
        payload[index] <= word_data[K_W-1:0];
      end
    end
  end

  // preprocessing fields, block b at word b (HSPA+) or 7b (LTE)
  for (genvar block = 0; block < 2; block++) begin : g_block
    assign preproc_k[block] = standard ? payload[block] : payload[LTE_WORDS * block];
    assign preproc_d1[block] = payload[LTE_WORDS * block + 1];
    assign preproc_d2[block] = payload[LTE_WORDS * block + 2];
    assign preproc_e1[block] = payload[LTE_WORDS * block + 3];
    assign preproc_e2[block] = payload[LTE_WORDS * block + 4];
    assign preproc_e3[block] = payload[LTE_WORDS * block + 5];
    assign preproc_e4[block] = payload[LTE_WORDS * block + 6];
  end

  assign preproc_standard = standard;
  assign preproc_two_blocks = two_blocks;

  // packet check
  logic       opcode_known;
  logic [4:0] expected_words;
  logic       length_ok;

  assign opcode_known = (opcode == OPCODE_CONFIG) | (opcode == OPCODE_STATUS) | (opcode == OPCODE_MBIST);

  always_comb begin
    if (opcode != OPCODE_CONFIG) begin
      expected_words = 5'd0;
    end
    else if (standard) begin
      expected_words = two_blocks ? 5'd2 : 5'd1;
    end
    else begin
      expected_words = two_blocks ? 5'(2 * LTE_WORDS) : 5'(LTE_WORDS);
    end
  end

  assign length_ok = (word_count == expected_words) & (header_count == {3'd0, expected_words});

  // start-enable level
  // Open while configured or while a CONFIG waits or runs, closed while an MBIST waits. The
  // level leaves on start_enable, and the spine, every partition and this decoder register it
  // once more, so that all of them judge the lane_start registered on the same edge by the
  // level formed in the cycle before the start.
  logic start_open;
  logic start_level;
  logic start_seen;
  logic start_taken;

  always_comb begin
    if (state == WAIT_IDLE) begin
      start_open = (opcode == OPCODE_CONFIG);
    end
    else begin
      start_open = configured | (state == PREPROC) | (state == RELOAD);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start_enable <= 1'b0;
      start_level <= 1'b0;
      start_seen <= 1'b0;
    end
    else begin
      start_enable <= start_open;
      start_level <= start_enable;
      start_seen <= lane_start;
    end
  end

  assign start_taken = start_seen & start_level;

  // The spine raises half_running on the second edge after a lane_start, and the taken start
  // covers the cycle before that. A held packet commits only after the block has looked idle
  // for two cycles. An MBIST closes the level in its first waiting cycle, and the last start
  // let through then is seen in the next, so no MBIST commits under a taken start. A CONFIG
  // keeps the level open, and a start in its commit cycle is taken and waits for the reload.
  // Without a configuration a taken start can only be one that waits for this CONFIG, so it
  // does not hold the commit.
  // The commit reads the decoder's own register of the spine's half_running, loaded from
  // the spine's next state, so that it holds the same value in every cycle while the
  // register sits beside this logic at the strip's west end (the top's sign-off slack of the
  // seventh pass). The status flag keeps the spine's register.
  logic half_active;
  logic block_idle;
  logic idle_last;
  logic commit;
  logic half_running_local;

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_last <= 1'b0;
      half_running_local <= 1'b0;
    end
    else begin
      idle_last <= (state == WAIT_IDLE) & block_idle;
      half_running_local <= half_running_next;
    end
  end

  // Judged only after a reset has been seen; the flag has no load in the netlist.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
    else if (reset_seen) begin
      assert (half_running_local == half_running) else $error("decoder's half_running copy differs from the spine's");
    end
  end

  // The preprocessing unit, the reload unit and the MBIST sequencer become busy only on a
  // start from this decoder, which it never gives while it waits for the block to go idle.
  // Once the block looked idle in a waiting cycle, they are still idle in the next, so the
  // commit reads only the half-iteration's activity besides idle_last, and their busy
  // flags, registered at the strip's far ends, reach only idle_last (the top's routes on
  // the RTL of 2a8731b and 4fa3583 missed from them through the commit into prm_valid).
  // An RTL assertion holds the flags low wherever the commit reads idle_last.
  assign half_active = configured & (start_taken | half_running_local);
  assign block_idle = ~half_active & ~preproc_busy & ~reload_busy & ~mbist_busy;
  assign commit = (state == WAIT_IDLE) & ~half_active & idle_last;

  always_ff @(posedge clk) begin
    if (!rst && reset_seen && (state == WAIT_IDLE) && idle_last) begin
      assert (!preproc_busy && !reload_busy && !mbist_busy)
        else $error("a unit is busy in a waiting cycle after the block looked idle");
    end
  end

  // ready
  // Ready falls in the cycle after a last word is taken, so nothing of the next packet is
  // taken before this one has been answered. A CONFIG or MBIST packet is also held while the
  // block is busy: ready falls right after its header, which is decoded at the pin for that
  // reason, and rises again once the block is idle.
  logic packet_ending;
  logic pin_holds;
  logic word_holds;
  logic packet_holds;
  logic hold_packet;

  assign packet_ending = (accept & cfg_in_last) | (word_valid & word_last);
  assign pin_holds = accept & ~in_packet & ~word_valid
                   & ((cfg_in_data[31:24] == OPCODE_CONFIG) | (cfg_in_data[31:24] == OPCODE_MBIST));
  assign word_holds = word_valid & ~in_packet
                    & ((word_data[31:24] == OPCODE_CONFIG) | (word_data[31:24] == OPCODE_MBIST));
  assign packet_holds = in_packet & ((opcode == OPCODE_CONFIG) | (opcode == OPCODE_MBIST));
  assign hold_packet = ~block_idle & (pin_holds | word_holds | packet_holds);

  always_ff @(posedge clk) begin
    if (rst || port_hold) begin
      cfg_in_ready <= 1'b0;
    end
    else begin
      cfg_in_ready <= (state == RECEIVE) & ~status_pending & ~status_request & ~packet_ending & ~hold_packet;
    end
  end

  // sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= RECEIVE;
      configured <= 1'b0;
      status_request <= 1'b0;
      status_opcode <= '0;
      status_error <= '0;
      preproc_start <= 1'b0;
      reload_start <= 1'b0;
      reload_block <= 1'b0;
      mbist_start <= 1'b0;
    end
    else begin
      preproc_start <= 1'b0;
      reload_start <= 1'b0;
      mbist_start <= 1'b0;
      case (state)
        RECEIVE: begin
          if (word_valid && word_last) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          status_error <= 4'd0;
          if (!opcode_known) begin
            status_error <= ERROR_OPCODE;
            status_opcode <= REPLY_ERROR;
            status_request <= 1'b1;
            state <= REPLY;
          end
          else if (!length_ok) begin
            status_error <= ERROR_LENGTH;
            status_opcode <= REPLY_ERROR;
            status_request <= 1'b1;
            state <= REPLY;
          end
          else if (opcode == OPCODE_CONFIG && k_error) begin
            status_error <= ERROR_K;
            status_opcode <= REPLY_ERROR;
            status_request <= 1'b1;
            state <= REPLY;
          end
          else if (opcode == OPCODE_STATUS) begin
            status_opcode <= REPLY_STATUS;
            status_request <= 1'b1;
            state <= REPLY;
          end
          else begin
            state <= WAIT_IDLE;
          end
        end
        WAIT_IDLE: begin
          if (commit) begin
            configured <= 1'b0;
            if (opcode == OPCODE_MBIST) begin
              mbist_start <= 1'b1;
              state <= MBIST_RUN;
            end
            else begin
              preproc_start <= 1'b1;
              state <= PREPROC;
            end
          end
        end
        PREPROC: begin
          if (preproc_done) begin
            reload_start <= 1'b1;
            reload_block <= 1'b0;
            state <= RELOAD;
          end
        end
        RELOAD: begin
          if (reload_done) begin
            configured <= 1'b1;
            status_opcode <= REPLY_CONFIG_DONE;
            status_request <= 1'b1;
            state <= REPLY;
          end
        end
        MBIST_RUN: begin
          if (mbist_done) begin
            status_opcode <= REPLY_MBIST;
            status_request <= 1'b1;
            state <= REPLY;
          end
        end
        default: begin
          if (!status_pending) begin
            status_request <= 1'b0;
            state <= RECEIVE;
          end
        end
      endcase
    end
  end

  // The reload unit sends the invalidation at the same edge as this commit, not one later.
  assign tables_invalidate = commit;

  logic control_busy;

  assign control_busy = (state == WAIT_IDLE) | (state == PREPROC) | (state == RELOAD) | (state == MBIST_RUN);
  assign busy_flag = control_busy | half_running | preproc_busy | reload_busy | mbist_busy;

endmodule
