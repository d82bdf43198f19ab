// Reservation grants and the per-bank occupancy model.
// Each lane's queue head asks for one bank. A lane's rank is the number of heads for the
// same bank ahead of it in a priority order that rotates by one lane every cycle, and the
// lane is granted when its rank is below the bank's room, at most four and at most what
// the buffer can hold after this cycle's drain. The model adds the grants and drains one
// entry per cycle while it holds one. The bank buffer sees the same writes six cycles later
// and frees at least one entry in every cycle in which it holds one, so it never holds more
// than the model and cannot overflow.
module spine_arbiter
  import ilv_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         restart,
  input  logic [LANES-1:0]             head_valid,
  input  logic [LANES-1:0][BANK_W-1:0] head_bank,
  input  logic [LANES-1:0][BANK_W-1:0] head_match,
  input  logic [LANES-1:0][BANK_W-1:0] head_room,
  output logic [LANES-1:0]             grant
);

  localparam int BANKS = LANES;
  localparam int LIMIT = 4;
  localparam int OCCUPANCY_W = $clog2(FIFO_DEPTH + 1);

  logic [LANES-1:0]             from_pointer;
  logic [LANES-1:0]             from_shifted;
  logic [LANES-1:0]             refused;
  logic [LANES-1:0][BANKS-1:0]  bank_select;
  logic [LANES-1:0][LANES-2:0]  contender;
  logic [LANES-1:0][LIMIT-1:0]  rank;
  logic [LANES-1:0][LIMIT-1:0]  lane_room;
  logic [OCCUPANCY_W-1:0]       occupancy [BANKS];
  logic [OCCUPANCY_W-1:0]       drained [BANKS];
  logic [BANKS-1:0][LIMIT-1:0]  room;
  logic [BANKS-1:0][LIMIT-1:0]  candidates;
  logic [BANKS-1:0][LIMIT-1:0]  granted;
  logic [BANKS-1:0]             bank_drain;

  // rotating priority
  // The rotation starts again at every half-iteration, so that its length does not depend
  // on the time since reset. Bit i of the thermometer code is set while lane i is at or
  // after the pointer of the rotation (lane >= pointer). It is a register of its own,
  // shifted by one lane a cycle and full again after the last lane, so that no compare
  // of a binary pointer fans out into every lane's rank.
  assign from_shifted = {from_pointer[LANES-2:0], 1'b0};

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      from_pointer <= '1;
    end
    else if (from_shifted == '0) begin
      from_pointer <= '1;
    end
    else begin
      from_pointer <= from_shifted;
    end
  end

  // The binary pointer that the code stands for, kept for the assertion only: judged
  // after a reset has been seen; neither register has a load in the netlist.
  logic [$clog2(LANES)-1:0] pointer = '0;
  logic                     pointer_reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      pointer <= '0;
    end
    else begin
      pointer <= pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer_reset_seen <= 1'b1;
    end
    else if (pointer_reset_seen) begin
      for (int lane = 0; lane < LANES; lane++) begin
        assert (from_pointer[lane] == (lane >= pointer))
          else $error("rotation code differs from the rotation pointer");
      end
    end
  end

  // lanes refused in the last cycle go first
  always_ff @(posedge clk) begin
    if (rst) begin
      refused <= '0;
    end
    else begin
      refused <= head_valid & ~grant;
    end
  end

  // bank room from the occupancy model, bit k-1: room for k more
  // A non-empty model drains one in the same cycle, so k fit while occupancy + k - 1 is at
  // most the depth. An empty one takes four in any case. The room is registered beside the
  // occupancy it follows (see the occupancy model), so that no grant waits for a compare.

  // rank among the heads for the same bank
  // The compares read the queues' match copies of their heads and the room select the
  // room copies; the bank decode for the per-bank grants reads the heads themselves.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_rank
    for (genvar other = 0; other < LANES; other++) begin : g_other
      if (other != lane) begin : g_contender
        localparam int SLOT = (other < lane) ? other : other - 1;
        logic ahead;
        logic rotation_ahead;
        if (other < lane) begin : g_below
          assign rotation_ahead = from_pointer[other] | ~from_pointer[lane];
        end
        else begin : g_above
          assign rotation_ahead = from_pointer[other] & ~from_pointer[lane];
        end
        assign ahead = (refused[other] & ~refused[lane]) | ((refused[other] == refused[lane]) & rotation_ahead);
        assign contender[lane][SLOT] = head_valid[other] & (head_match[other] == head_match[lane]) & ahead;
      end
    end

    saturating_count #(
      .WIDTH(LANES - 1),
      .LIMIT(LIMIT)
    ) u_rank (
      .bits(contender[lane]),
      .at_least(rank[lane])
    );

    assign bank_select[lane] = BANKS'(head_valid[lane]) << head_bank[lane];
    assign lane_room[lane] = room[head_room[lane]];
    // rank below room: some k with rank at most k and room above k
    assign grant[lane] = head_valid[lane] & |(~rank[lane] & lane_room[lane]);
  end

  // grants per bank, the lesser of the heads asking and the room
  logic [LIMIT-2:0][LANES-1:0] ranked;

  for (genvar k = 0; k < LIMIT - 1; k++) begin : g_ranked
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign ranked[k][lane] = rank[lane][k];
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_granted
    logic [LANES-1:0] asking;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_asking
      assign asking[lane] = bank_select[lane][bank];
    end

    assign candidates[bank][0] = |asking;
    for (genvar k = 2; k <= LIMIT; k++) begin : g_k
      assign candidates[bank][k-1] = |(asking & ranked[k-2]);
    end
    assign granted[bank] = candidates[bank] & room[bank];
  end

  // occupancy model
  // The next room is formed from the drained occupancy for each number of grants, in
  // parallel with the grants, and picked by them: room for k after n grants is
  // drained + n + k - 1 at most the depth.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_model
    logic [LIMIT:0][LIMIT-1:0] room_after;

    assign bank_drain[bank] = (occupancy[bank] != '0);
    assign drained[bank] = occupancy[bank] - OCCUPANCY_W'(bank_drain[bank]);

    for (genvar n = 0; n <= LIMIT; n++) begin : g_after
      for (genvar k = 1; k <= LIMIT; k++) begin : g_k
        assign room_after[n][k-1] = (drained[bank] <= OCCUPANCY_W'(FIFO_DEPTH - k + 1 - n));
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        occupancy[bank] <= '0;
        room[bank] <= '1;
      end
      else begin
        case (granted[bank])
          4'b0001: begin
            occupancy[bank] <= drained[bank] + OCCUPANCY_W'(1);
            room[bank] <= room_after[1];
          end
          4'b0011: begin
            occupancy[bank] <= drained[bank] + OCCUPANCY_W'(2);
            room[bank] <= room_after[2];
          end
          4'b0111: begin
            occupancy[bank] <= drained[bank] + OCCUPANCY_W'(3);
            room[bank] <= room_after[3];
          end
          4'b1111: begin
            occupancy[bank] <= drained[bank] + OCCUPANCY_W'(4);
            room[bank] <= room_after[4];
          end
          default: begin
            occupancy[bank] <= drained[bank];
            room[bank] <= room_after[0];
          end
        endcase
      end
    end

    // Judged only after a reset has been seen, since the model holds no value before it.
    // The flag has no load in the netlist.
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
      if (rst) begin
        reset_seen <= 1'b1;
      end
      else if (reset_seen) begin
        assert (occupancy[bank] <= OCCUPANCY_W'(FIFO_DEPTH)) else $error("occupancy model above the FIFO depth");
        for (int k = 1; k <= LIMIT; k++) begin
          assert (room[bank][k-1] == (occupancy[bank] <= OCCUPANCY_W'(FIFO_DEPTH - k + 1)))
            else $error("registered bank room differs from the occupancy model");
        end
      end
    end
  end

endmodule
