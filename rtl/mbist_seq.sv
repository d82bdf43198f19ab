// MBIST sequencer for all 34 macros.
// It runs March C- over a 256-word sequence (the 128-word banks skip the upper half), then a
// byte-mask test on the banks that writes inverted data under byte masks 0x55 and 0xAA. One
// operation goes out per cycle as a registered command that every collar follows in lockstep.
// Afterwards the result chains are shifted into local registers, where the status builder
// reads them by macro number.
module mbist_seq
  import mbist_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // control
  input  logic                  start,
  output logic                  busy,
  output logic                  done,
  output logic                  any_fail,

  // broadcast to the collars
  output logic [CMD_W-1:0]      mbist_cmd,
  output logic                  mbist_chain_shift,

  // result chains, partitions 0 to 3 then the top
  input  logic [ilv_pkg::PARTITIONS:0] chain_in,

  // result read-out
  input  logic [5:0]            result_index,
  output logic [RESULT_W-1:0]   result_word
);

  localparam int PART_CHAIN_BITS = COLLARS_PER_PART * RESULT_W;
  localparam int TOP_CHAIN_BITS = TOP_COLLARS * RESULT_W;
  localparam int LAST_ELEMENT = 10;

  // Cycles from a shift on mbist_chain_shift to its bit on chain_in: the top's stage and the
  // partition's north-edge register out, the partition's output register and the top's
  // return register back.
  localparam int CHAIN_LATENCY = 4;

  // Idle cycles between the last operation and the first shift, so that the last compare
  // has reached its result segment: three command stages, the macro read and the compare.
  localparam int DRAIN_CYCLES = 6;

  typedef enum logic [2:0] {
    IDLE,
    LEAD,
    TEST,
    DRAIN,
    SHIFT,
    FINISH
  } state_t;

  state_t      state;
  logic [3:0]  element;
  logic [7:0]  address;
  logic        second_op;
  logic [6:0]  count;
  logic [CHAIN_LATENCY-1:0] capture_delay;
  logic [6:0]  capture_count;
  logic [PART_CHAIN_BITS-1:0] part_results [ilv_pkg::PARTITIONS];
  logic [TOP_CHAIN_BITS-1:0] top_results;

  // element table
  logic        has_read;
  logic        has_write;
  logic        read_even;
  logic        read_odd;
  logic        write_data;
  logic        write_even_inverted;
  logic        mask_even;
  logic        mask_odd;
  logic        descending;
  logic        two_port_only;

  always_comb begin
    has_read = 1'b1;
    has_write = 1'b1;
    read_even = 1'b0;
    read_odd = 1'b0;
    write_data = 1'b0;
    write_even_inverted = 1'b0;
    mask_even = 1'b1;
    mask_odd = 1'b1;
    descending = 1'b0;
    two_port_only = 1'b0;
    case (element)

      // March C-
      4'd0: begin
        has_read = 1'b0;
      end
      4'd1: begin
        write_data = 1'b1;
      end
      4'd2: begin
        read_even = 1'b1;
        read_odd = 1'b1;
      end
      4'd3: begin
        write_data = 1'b1;
        descending = 1'b1;
      end
      4'd4: begin
        read_even = 1'b1;
        read_odd = 1'b1;
        descending = 1'b1;
      end
      4'd5: begin
        has_write = 1'b0;
      end

      // byte masks on the banks
      4'd6: begin
        has_read = 1'b0;
        write_data = 1'b1;
        mask_odd = 1'b0;
        two_port_only = 1'b1;
      end
      // The masked even bytes get the opposite of what they hold, so that a write-mask
      // bit stuck enabled there changes the word.
      4'd7: begin
        read_even = 1'b1;
        write_data = 1'b1;
        write_even_inverted = 1'b1;
        mask_even = 1'b0;
        two_port_only = 1'b1;
      end
      4'd8: begin
        read_even = 1'b1;
        read_odd = 1'b1;
        mask_odd = 1'b0;
        two_port_only = 1'b1;
      end
      4'd9: begin
        read_odd = 1'b1;
        write_even_inverted = 1'b1;
        mask_even = 1'b0;
        two_port_only = 1'b1;
      end
      default: begin
        has_write = 1'b0;
        two_port_only = 1'b1;
      end
    endcase
  end

  // address walk
  logic        issue_read;
  logic        last_address;
  logic        element_end;
  logic [7:0]  next_address;
  logic [7:0]  first_address;

  assign issue_read = has_read & ~second_op;

  always_comb begin
    if (descending) begin
      last_address = (address == 8'd0);
      next_address = address - 8'd1;
    end
    else begin
      last_address = two_port_only ? (address == 8'd127) : (address == 8'd255);
      next_address = address + 8'd1;
    end
  end

  assign element_end = last_address & ~(issue_read & has_write);

  // Elements 3 and 4 walk down, so they start at the top address.
  assign first_address = (element == 4'd2 || element == 4'd3) ? 8'd255 : 8'd0;

  // sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      element <= '0;
      address <= '0;
      second_op <= 1'b0;
      count <= '0;
    end
    else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= LEAD;
            element <= '0;
            address <= '0;
            second_op <= 1'b0;
          end
        end
        LEAD: begin
          state <= TEST;
        end
        TEST: begin
          if (issue_read && has_write) begin
            second_op <= 1'b1;
          end
          else if (element_end && element == LAST_ELEMENT[3:0]) begin
            state <= DRAIN;
            count <= '0;
          end
          else if (element_end) begin
            element <= element + 4'd1;
            address <= first_address;
            second_op <= 1'b0;
          end
          else begin
            address <= next_address;
            second_op <= 1'b0;
          end
        end
        DRAIN: begin
          count <= count + 7'd1;
          if (count == 7'(DRAIN_CYCLES - 1)) begin
            state <= SHIFT;
            count <= '0;
          end
        end
        SHIFT: begin
          count <= count + 7'd1;
          if (count == 7'(PART_CHAIN_BITS - 1)) begin
            state <= FINISH;
          end
        end
        default: begin
          if (capture_delay == '0) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // command and shift registers
  always_ff @(posedge clk) begin
    if (rst) begin
      mbist_cmd <= '0;
      mbist_chain_shift <= 1'b0;
    end
    else begin
      mbist_cmd <= '0;
      mbist_chain_shift <= (state == SHIFT);
      // One command with no operation ahead of the first March write, so that every
      // collar has switched its macro pins to the test side a cycle before it writes.
      if (state == LEAD) begin
        mbist_cmd[CMD_ACTIVE] <= 1'b1;
      end
      if (state == TEST) begin
        mbist_cmd[CMD_ACTIVE] <= 1'b1;
        mbist_cmd[CMD_READ] <= issue_read;
        mbist_cmd[CMD_WRITE] <= ~issue_read;
        mbist_cmd[CMD_DATA_EVEN] <= issue_read ? read_even : write_data ^ write_even_inverted;
        mbist_cmd[CMD_DATA_ODD] <= issue_read ? read_odd : write_data;
        mbist_cmd[CMD_MASK_EVEN] <= mask_even;
        mbist_cmd[CMD_MASK_ODD] <= mask_odd;
        mbist_cmd[CMD_TWO_PORT_ONLY] <= two_port_only;
        mbist_cmd[CMD_ADDR_LSB +: CMD_ADDR_W] <= address;
      end
    end
  end

  // result capture
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_delay <= '0;
      capture_count <= '0;
    end
    else begin
      capture_delay <= {capture_delay[CHAIN_LATENCY-2:0], mbist_chain_shift};
      if (state == IDLE) begin
        capture_count <= '0;
      end
      else if (capture_delay[CHAIN_LATENCY-1]) begin
        capture_count <= capture_count + 7'd1;
      end
    end
  end

  for (genvar part = 0; part < ilv_pkg::PARTITIONS; part++) begin : g_part_results
    always_ff @(posedge clk) begin
      if (capture_delay[CHAIN_LATENCY-1]) begin
        part_results[part] <= {part_results[part][PART_CHAIN_BITS-2:0], chain_in[part]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture_delay[CHAIN_LATENCY-1] && capture_count < 7'(TOP_CHAIN_BITS)) begin
      top_results <= {top_results[TOP_CHAIN_BITS-2:0], chain_in[ilv_pkg::PARTITIONS]};
    end
  end

  // read-out by macro number
  // The first segment shifted out of a chain belongs to the collar nearest the chain's
  // output, macro 8p for partition p, so it ends up in the top bits.
  logic [RESULT_W-1:0] results [MACROS];

  for (genvar part = 0; part < ilv_pkg::PARTITIONS; part++) begin : g_part_words
    for (genvar collar = 0; collar < COLLARS_PER_PART; collar++) begin : g_collar
      assign results[COLLARS_PER_PART * part + collar] =
        part_results[part][PART_CHAIN_BITS - 1 - RESULT_W * collar -: RESULT_W];
    end
  end

  for (genvar collar = 0; collar < TOP_COLLARS; collar++) begin : g_top_words
    assign results[ilv_pkg::PARTITIONS * COLLARS_PER_PART + collar] =
      top_results[TOP_CHAIN_BITS - 1 - RESULT_W * collar -: RESULT_W];
  end

  assign result_word = (result_index < 6'(MACROS)) ? results[result_index] : '0;

  // summary
  logic fail_seen;

  always_comb begin
    fail_seen = 1'b0;
    for (int macro = 0; macro < MACROS; macro++) begin
      fail_seen = fail_seen | results[macro][RESULT_W-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
      any_fail <= 1'b0;
    end
    else begin
      done <= (state == FINISH) && (capture_delay == '0);
      if (start && state == IDLE) begin
        any_fail <= 1'b0;
      end
      else if (state == FINISH && capture_delay == '0) begin
        any_fail <= fail_seen;
      end
    end
  end

  // The busy flag is a register of its own, set and cleared with the state, so that the
  // decoder's commit starts from a register and not from a decode of the state (the
  // top's sign-off on the RTL of 2a8731b); an assertion holds it to state != IDLE.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end
    else if (state == IDLE) begin
      busy <= start;
    end
    else if (state != LEAD && state != TEST && state != DRAIN && state != SHIFT && capture_delay == '0) begin
      busy <= 1'b0;
    end
  end

  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
    else if (reset_seen) begin
      assert (busy == (state != IDLE)) else $error("MBIST busy flag differs from the sequencer state");
    end
  end

endmodule
