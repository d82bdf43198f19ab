// Write spine in the top strip: reservations, the 352-bit broadcast and half-iteration done.
// Each lane's reservation requests wait in its own queue, and the arbiter grants queue heads
// against the occupancy model of every bank buffer. The partitions' write requests are
// registered here and broadcast to all four partitions. lane_done is set once every lane has
// written its share and every partition reports its banks idle, and it is cleared by the next
// accepted lane_start. A lane_start counts only under the registered start-enable level.
module spine
  import ilv_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  // lane control, south pins of the top, and the decoder's registered start enable
  input  logic                      lane_start,
  input  logic                      start_enable,

  // shares of the loaded block
  input  logic [LANES*OFFSET_W-1:0] lane_share,

  // reservations from the partitions
  input  logic [LANES-1:0]          res_valid,
  input  logic [LANES*BANK_W-1:0]   res_bank,
  input  logic [LANES-1:0]          res_tag,
  output logic [LANES-1:0]          grant,
  output logic [LANES-1:0]          grant_tag,

  // write requests
  input  logic [LANES*REQ_W-1:0]    wr_req,
  output logic [LANES*REQ_W-1:0]    bcast,
  input  logic [PARTITIONS-1:0]     banks_idle,

  // half-iteration state
  output logic                      start_taken,
  output logic                      lane_done,
  output logic                      half_running,
  output logic                      half_running_next
);

  logic                             start_in;
  logic                             enable_in;
  logic                             start_accept;
  logic                             done_seen;
  logic                             done_seen_last;
  logic                             done_rise;
  logic                             done_next;
  logic [LANES-1:0]                 head_valid;
  logic [LANES-1:0][BANK_W-1:0]     head_bank;
  logic [LANES-1:0][BANK_W-1:0]     head_match;
  logic [LANES-1:0][BANK_W-1:0]     head_room;
  logic [LANES-1:0]                 queue_tag;
  logic [LANES-1:0]                 grant_next;
  logic [OFFSET_W-1:0]              write_count [LANES];
  logic [LANES-1:0]                 share_written;
  logic                             all_written;
  logic                             all_written_last;

  // start, accepted only while enabled and idle
  // The start-enable level takes one more register here, as it does at each partition's
  // north edge, and the partitions see lane_done one register later and decide with the
  // same logic. So every level accepts or ignores the same lane_start.
  always_ff @(posedge clk) begin
    if (rst) begin
      start_in <= 1'b0;
      enable_in <= 1'b0;
      done_seen <= 1'b0;
      done_seen_last <= 1'b0;
      half_running <= 1'b0;
    end
    else begin
      start_in <= lane_start;
      enable_in <= start_enable;
      done_seen <= lane_done;
      done_seen_last <= done_seen;
      half_running <= half_running_next;
    end
  end

  // The packet decoder keeps its own register of this next state at the strip's west end,
  // so that its commit logic does not wait for a wire from the strip's middle.
  assign half_running_next = start_accept | (half_running & ~done_rise);

  assign done_rise = done_seen & ~done_seen_last;
  assign start_accept = start_in & enable_in & (~half_running | done_rise);
  assign start_taken = start_accept;

  // reservation queues
  for (genvar lane = 0; lane < LANES; lane++) begin : g_queue
    spine_queue u_queue (
      .clk(clk),
      .rst(rst),
      .request_valid(res_valid[lane]),
      .request_bank(res_bank[BANK_W*lane +: BANK_W]),
      .request_tag(res_tag[lane]),
      .grant(grant_next[lane]),
      .head_valid(head_valid[lane]),
      .head_bank(head_bank[lane]),
      .head_match(head_match[lane]),
      .head_room(head_room[lane]),
      .tag(queue_tag[lane])
    );
  end

  // grants
  spine_arbiter u_arbiter (
    .clk(clk),
    .rst(rst),
    .restart(start_accept),
    .head_valid(head_valid),
    .head_bank(head_bank),
    .head_match(head_match),
    .head_room(head_room),
    .grant(grant_next)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      grant <= '0;
    end
    else begin
      grant <= grant_next;
    end
  end

  always_ff @(posedge clk) begin
    grant_tag <= queue_tag;
  end

  // spine register, broadcast to every partition
  for (genvar lane = 0; lane < LANES; lane++) begin : g_spine
    always_ff @(posedge clk) begin
      if (rst) begin
        bcast[REQ_W*lane + REQ_W - 1] <= 1'b0;
      end
      else begin
        bcast[REQ_W*lane + REQ_W - 1] <= wr_req[REQ_W*lane + REQ_W - 1];
      end
    end

    // The payload loads in every cycle, so that no clock gate in the strip waits for a
    // valid bit from a partition. The partitions qualify it with the valid bit.
    always_ff @(posedge clk) begin
      bcast[REQ_W*lane +: REQ_W - 1] <= wr_req[REQ_W*lane +: REQ_W - 1];
    end
  end

  // writes per lane against the shares
  for (genvar lane = 0; lane < LANES; lane++) begin : g_count
    always_ff @(posedge clk) begin
      if (rst) begin
        write_count[lane] <= '0;
      end
      else if (start_accept) begin
        write_count[lane] <= '0;
      end
      else if (bcast[REQ_W*lane + REQ_W - 1]) begin
        write_count[lane] <= write_count[lane] + 1'b1;
      end
    end

    assign share_written[lane] = (write_count[lane] == lane_share[OFFSET_W*lane +: OFFSET_W]);
  end

  // Lane 0 has a share in every configured block, so all-zero shares during a reload
  // never count as written.
  assign all_written = (&share_written) & (lane_share[OFFSET_W-1:0] != '0);

  // done
  // A partition's banks_idle describes the cycle before, so it is paired with the count of
  // that cycle. Every write had then left this register and the partitions' broadcast
  // registers, and what the partitions held reaches the SRAMs within three edges. lane_done
  // thus rises at the earliest in the cycle whose closing edge writes the last value, which
  // is safe because a read issued in that cycle reaches the SRAM one edge after the write.
  always_ff @(posedge clk) begin
    if (rst) begin
      all_written_last <= 1'b0;
    end
    else begin
      all_written_last <= all_written & ~start_accept;
    end
  end

  assign done_next = half_running & all_written_last & (&banks_idle);

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_done <= 1'b0;
    end
    else if (start_accept) begin
      lane_done <= 1'b0;
    end
    else if (done_next) begin
      lane_done <= 1'b1;
    end
  end

endmodule
