// Status packet builder on the cfg_out stream
module status_builder
  import mbist_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  port_hold,

  // request from the decoder
  input  logic                  request,
  input  logic [7:0]            request_opcode,
  input  logic [3:0]            request_error,
  output logic                  pending,

  // flags
  input  logic                  configured,
  input  logic                  busy,
  input  logic                  mbist_fail,

  // MBIST results
  output logic [5:0]            result_index,
  input  logic [RESULT_W-1:0]   result_word,

  // stream out
  output logic                  cfg_out_valid,
  input  logic                  cfg_out_ready,
  output logic [31:0]           cfg_out_data,
  output logic                  cfg_out_last
);

  localparam logic [7:0] OPCODE_MBIST_RESULT = 8'hA2;

  logic [7:0]  opcode;
  logic [3:0]  error;
  logic [5:0]  words_left;
  logic        active;
  logic        header_next;
  logic [15:0] flags;
  logic [5:0]  payload_words;

  // The packet's next word, formed from the builder's registers and the results
  // multiplexer. It is offered while the builder is active.
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_last;
  logic        word_taken;

  // Output stage: the port register and a skid register behind it. The port's ready
  // reaches only the port register's load and the skid's valid bit; the builder
  // advances on the skid being empty, a register, so that cfg_out_ready never enters
  // the counters or the results multiplexer (the top's hold and setup on the RTL of
  // e0faf77, run top_regroup).
  logic        out_load;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_last;

  assign pending = active | cfg_out_valid | skid_valid;

  assign flags = {4'd0, error, 5'd0, mbist_fail & (opcode == OPCODE_MBIST_RESULT), busy, configured};
  assign payload_words = (request_opcode == OPCODE_MBIST_RESULT) ? 6'(MACROS) : 6'd0;

  // header first, then one word per macro
  assign word_valid = active;
  assign word_data = header_next ? {opcode, 2'b00, words_left, flags}
                                 : {2'b00, result_index, 15'd0, result_word};
  assign word_last = header_next ? (words_left == '0) : (words_left == 6'd1);
  assign word_taken = word_valid & ~skid_valid;

  assign out_load = ~cfg_out_valid | cfg_out_ready;

  // Macro m is read while word m of the payload is formed, m = MACROS - words_left. The
  // index is a register of its own, counted with words_left, so that the results
  // multiplexer starts from a register and not from a subtraction (the top's route on the
  // RTL of 93e6cc5); an assertion holds it to MACROS - words_left in every cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      header_next <= 1'b0;
      words_left <= '0;
      result_index <= 6'(MACROS);
      opcode <= '0;
      error <= '0;
    end
    else if (port_hold) begin
    end
    else if (request && !pending) begin
      active <= 1'b1;
      header_next <= 1'b1;
      opcode <= request_opcode;
      error <= request_error;
      words_left <= payload_words;
      result_index <= 6'(MACROS) - payload_words;
    end
    else if (word_taken) begin
      if (header_next) begin
        header_next <= 1'b0;
        active <= (words_left != '0);
      end
      else begin
        words_left <= words_left - 6'd1;
        result_index <= result_index + 6'd1;
        active <= (words_left != 6'd1);
      end
    end
  end

  // A word taken while the port register holds a word that the port did not accept
  // waits in the skid register, which the port register takes first. The port register
  // loads in every cycle, with an AND-OR that keeps its own value while the port waits,
  // so that it sits on no clock gate (a gate enabled from cfg_out_ready put these port
  // registers 30 ps late at the fast corner, run top_regroup).
  logic out_take_skid;
  logic out_take_word;
  logic out_keep;

  assign out_take_skid = out_load & skid_valid;
  assign out_take_word = out_load & ~skid_valid & word_valid;
  assign out_keep = ~(out_take_skid | out_take_word);

  always_ff @(posedge clk) begin
    if (rst || port_hold) begin
      cfg_out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end
    else if (out_load) begin
      cfg_out_valid <= skid_valid | word_valid;
      skid_valid <= 1'b0;
    end
    else if (word_taken) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    cfg_out_data <= {32{~rst}}
                  & (({32{out_take_skid}} & skid_data)
                   | ({32{out_take_word}} & word_data)
                   | ({32{out_keep}} & cfg_out_data));
    cfg_out_last <= ~(rst | port_hold)
                  & ((out_take_skid & skid_last)
                   | (out_take_word & word_last)
                   | (~out_load & cfg_out_last));
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= word_data;
      skid_last <= word_last;
    end
  end

  // checks, judged after the first reset
  logic        reset_seen = 1'b0;
  logic        port_waited;
  logic [31:0] waited_data;
  logic        waited_last;

  always_ff @(posedge clk) begin
    port_waited <= ~rst & ~port_hold & cfg_out_valid & ~cfg_out_ready;
    waited_data <= cfg_out_data;
    waited_last <= cfg_out_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
    else if (reset_seen) begin
      assert (result_index == 6'(MACROS) - words_left) else $error("status result index differs from the words left");
      assert (!skid_valid || cfg_out_valid) else $error("status skid register holds a word with the port register empty");
      // a word that the port did not accept stays on the port, unchanged, until it is
      // accepted or the port is held in reset
      if (port_waited && !port_hold) begin
        assert (cfg_out_valid && cfg_out_data == waited_data && cfg_out_last == waited_last)
          else $error("status word changed or dropped while cfg_out_ready was low");
      end
    end
  end

endmodule
