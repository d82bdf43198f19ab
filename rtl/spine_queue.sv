// Reservation queue of one lane in the spine
module spine_queue
  import ilv_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              request_valid,
  input  logic [BANK_W-1:0] request_bank,
  input  logic              request_tag,
  input  logic              grant,
  output logic              head_valid,
  output logic [BANK_W-1:0] head_bank,
  output logic [BANK_W-1:0] head_match,
  output logic [BANK_W-1:0] head_room,
  output logic              tag
);

  localparam int DEPTH = RES_QUEUE_DEPTH;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [BANK_W-1:0]  entry [DEPTH];
  logic [BANK_W-1:0]  kept [DEPTH];
  logic [BANK_W-1:0]  shifted [DEPTH];
  logic [BANK_W-1:0]  entry_next [DEPTH];
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] kept_count;
  logic [COUNT_W-1:0] shifted_count;
  logic [COUNT_W-1:0] count_next;
  logic               new_epoch;
  logic [DEPTH-1:0]   load;
  logic [DEPTH-1:0]   kept_write;
  logic [DEPTH-1:0]   shifted_write;

  // The head's valid bit is a register of its own, loaded with the count, so that the
  // arbiter's rank and grant start from a register and not from a compare of the count
  // (the top's route on the RTL of 93e6cc5); an assertion holds it to count != 0.
  assign head_bank = entry[0];

  // A request with the other tag starts a new epoch and drops every older entry.
  assign new_epoch = request_valid & (request_tag != tag);

  // The next state is prepared with and without a dequeue, and the grant, which
  // arrives late in the cycle, only selects between them. The request is placed
  // with an AND-OR and not a multiplexer, because synthesis folds a multiplexer
  // that can keep an entry's own value into the entry's clock enable, and the
  // grant would come back into that enable.
  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      if (new_epoch) begin
        kept_write[index] = (index == 0);
        shifted_write[index] = (index == 0);
      end
      else begin
        kept_write[index] = request_valid & (count == COUNT_W'(index));
        shifted_write[index] = request_valid & (count == COUNT_W'(index + 1));
      end
      kept[index] = ({BANK_W{kept_write[index]}} & request_bank) | ({BANK_W{~kept_write[index]}} & entry[index]);
      shifted[index] = ({BANK_W{shifted_write[index]}} & request_bank)
                     | ({BANK_W{~shifted_write[index]}} & entry[(index < DEPTH - 1) ? index + 1 : index]);
    end
  end

  always_comb begin
    kept_count = count;
    shifted_count = count - 1'b1;
    if (new_epoch) begin
      kept_count = COUNT_W'(1);
      shifted_count = COUNT_W'(1);
    end
    else if (request_valid) begin
      kept_count = count + 1'b1;
      shifted_count = count;
    end
  end

  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      entry_next[index] = grant ? shifted[index] : kept[index];
    end
    count_next = grant ? shifted_count : kept_count;
  end

  // An entry changes only on a request or on a grant, and a grant needs a valid
  // head, so request_valid and the head's valid bit say when an entry may change. The
  // entries load in every cycle and sit on no clock gate: behind their gates they were
  // launched about 50 ps after the arbiter's registers at SS, on the top's worst paths
  // (sign-off run signoff_regroup_top). The load condition is kept for the check below,
  // which holds every entry to its value outside it. The last entry never takes a
  // shifted value.
  for (genvar index = 0; index < DEPTH; index++) begin : g_load
    if (index < DEPTH - 1) begin : g_shifting
      assign load[index] = request_valid | head_valid;
    end
    else begin : g_last
      assign load[index] = request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      head_valid <= 1'b0;
      tag <= 1'b0;
    end
    else begin
      count <= count_next;
      head_valid <= grant ? (shifted_count != '0) : (kept_count != '0);
      if (request_valid) begin
        tag <= request_tag;
      end
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    always_ff @(posedge clk) begin
      entry[index] <= entry_next[index];
    end
  end

  // Two registered copies of the head's bank, loaded with the head's next value in every
  // cycle like the head itself: one for the arbiter's same-bank compares and one for its
  // room select. On the head alone, each bit drove about 64 arbiter loads through four
  // buffers, 240 ps before the first compare (the top's sign-off run signoff_tap_top). Each
  // copy is a unit of its own, which synthesis keeps, so that it is not merged with the head.
  spine_head_copy u_match_copy (
    .clk(clk),
    .head_next(entry_next[0]),
    .head(head_match)
  );

  spine_head_copy u_room_copy (
    .clk(clk),
    .head_next(entry_next[0]),
    .head(head_room)
  );

  // overflow, head and entry checks, judged after the first reset
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
    else if (reset_seen) begin
      assert (!(request_valid && !new_epoch && !grant && count == COUNT_W'(DEPTH))) else $error("reservation queue overflow");
      assert (head_valid == (count != '0)) else $error("reservation queue head valid differs from its count");
      for (int index = 0; index < DEPTH; index++) begin
        assert (load[index] || entry_next[index] == entry[index]) else $error("reservation queue entry %0d changes without a request or a valid head", index);
      end
      assert (head_match === entry[0] && head_room === entry[0]) else $error("reservation queue head copy differs from the head");
    end
  end

endmodule

// One registered copy of a reservation queue's head bank
module spine_head_copy
  import ilv_pkg::*;
(
  input  logic              clk,
  input  logic [BANK_W-1:0] head_next,
  output logic [BANK_W-1:0] head
);

  always_ff @(posedge clk) begin
    head <= head_next;
  end

endmodule
