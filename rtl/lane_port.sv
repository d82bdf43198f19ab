// Write side of one lane: address queue, reservations, ready and the write request.
// The AGU fills a queue of destination addresses. We request a reservation for each
// address in order, at most four unanswered, and every grant of the current epoch raises
// lane_wr_ready for exactly one cycle. A write accepted then leaves with the queue head.
// If the lane lets a ready cycle pass, the epoch toggles, grants still in flight are
// dropped and the requests start again from the missed address.
module lane_port
  import ilv_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                rst_n_early,

  // lane, south edge
  input  logic                lane_wr_valid,
  input  logic [VALUE_W-1:0]  lane_wr_value,
  output logic                lane_wr_ready,

  // half-iteration
  input  logic                start,
  input  logic [OFFSET_W-1:0] share,

  // address queue fill
  input  logic                addr_valid,
  input  logic [BANK_W-1:0]   addr_bank,
  input  logic [OFFSET_W-1:0] addr_offset,
  output logic                addr_ready,
  input  logic                addr_flush,

  // spine, north edge
  output logic                res_valid,
  output logic [BANK_W-1:0]   res_bank,
  output logic                res_tag,
  input  logic                grant,
  input  logic                grant_tag,
  output logic [REQ_W-1:0]    wr_req
);

  localparam int QUEUE_DEPTH = AGU_QUEUE_DEPTH;
  localparam int INDEX_W = $clog2(QUEUE_DEPTH);
  localparam int OUTSTANDING_MAX = 4;

  logic                  grant_in;
  logic                  grant_tag_in;
  logic                  grant_ready;
  logic                  grant_ok;
  logic                  epoch;
  logic                  accept;
  logic                  miss;
  logic                  ready_next;

  logic [QUEUE_DEPTH-1:0][BANK_W-1:0]   queue_bank;
  logic [QUEUE_DEPTH-1:0][OFFSET_W-1:0] queue_offset;
  logic [INDEX_W:0]      tail;
  logic [INDEX_W:0]      request_pointer;
  logic [INDEX_W:0]      write_pointer;
  logic [INDEX_W:0]      queue_used;
  logic [INDEX_W:0]      unrequested;
  logic                  push;

  logic                  active;
  logic [OFFSET_W-1:0]   request_count;
  logic [OFFSET_W-1:0]   request_base;
  logic [OFFSET_W-1:0]   write_count;
  logic [2:0]            outstanding;
  logic                  request_go;

  logic                  input_valid;
  logic [VALUE_W-1:0]    input_value;
  logic [BANK_W-1:0]     input_bank;
  logic [OFFSET_W-1:0]   input_offset;

  // grant, north edge
  // A grant raises ready straight from the spine's register, one cycle sooner than
  // through an input register. The request bookkeeping takes the registered copy.
  always_ff @(posedge clk) begin
    if (rst) begin
      grant_in <= 1'b0;
      grant_tag_in <= 1'b0;
    end
    else begin
      grant_in <= grant;
      grant_tag_in <= grant_tag;
    end
  end

  // ready
  // The lane's valid enters the ready flop unregistered, so a missed ready cycle
  // blocks the grant that arrives in the same cycle. The first reset stage closes the
  // port a cycle ahead of rst, so that no write moves while the registers are in reset.
  assign grant_ready = grant & (grant_tag == epoch);
  assign grant_ok = grant_in & (grant_tag_in == epoch);
  assign accept = lane_wr_ready & lane_wr_valid;
  assign miss = lane_wr_ready & ~lane_wr_valid;
  assign ready_next = grant_ready & ~miss & ~addr_flush & rst_n_early;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_wr_ready <= 1'b0;
    end
    else begin
      lane_wr_ready <= ready_next;
    end
  end

  // address queue
  // Packed, so that synthesis keeps one register name per bit that matches the RTL reading.
  assign queue_used = tail - write_pointer;
  assign unrequested = tail - request_pointer;
  assign addr_ready = ~queue_used[INDEX_W];
  assign push = addr_valid & addr_ready;

  always_ff @(posedge clk) begin
    if (push) begin
      queue_bank[tail[INDEX_W-1:0]] <= addr_bank;
      queue_offset[tail[INDEX_W-1:0]] <= addr_offset;
    end
  end

  // reservation request
  assign request_base = start ? '0 : request_count;
  assign request_go = (start | active) & ~addr_flush & (unrequested != '0) & (request_base < share) & ((outstanding < 3'(OUTSTANDING_MAX)) | grant_ok);

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end
    else begin
      res_valid <= request_go;
    end
  end

  // The bank and tag load in every cycle, and the spine takes them only with res_valid.
  // As an enable, request_go reached a clock gate through the whole start and queue logic.
  always_ff @(posedge clk) begin
    res_bank <= queue_bank[request_pointer[INDEX_W-1:0]];
    res_tag <= epoch;
  end

  // pointers, epoch and counts
  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= '0;
      request_pointer <= '0;
      write_pointer <= '0;
      request_count <= '0;
      write_count <= '0;
      outstanding <= '0;
      epoch <= 1'b0;
      active <= 1'b0;
    end
    else begin
      active <= start | (active & (write_count != share));
      write_count <= start ? '0 : write_count + OFFSET_W'(accept);

      if (addr_flush) begin
        tail <= '0;
        request_pointer <= '0;
        write_pointer <= '0;
        request_count <= request_base;
        outstanding <= '0;
        epoch <= ~epoch;
      end
      else if (miss) begin
        tail <= tail + (INDEX_W+1)'(push);
        request_pointer <= write_pointer;
        request_count <= write_count;
        outstanding <= '0;
        epoch <= ~epoch;
      end
      else begin
        tail <= tail + (INDEX_W+1)'(push);
        request_pointer <= request_pointer + (INDEX_W+1)'(request_go);
        write_pointer <= write_pointer + (INDEX_W+1)'(accept);
        request_count <= request_base + OFFSET_W'(request_go);
        outstanding <= outstanding + 3'(request_go) - 3'(grant_ok);
      end
    end
  end

  // lane input register, edge 1
  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end
    else begin
      input_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      input_value <= lane_wr_value;
      input_bank <= queue_bank[write_pointer[INDEX_W-1:0]];
      input_offset <= queue_offset[write_pointer[INDEX_W-1:0]];
    end
  end

  // write request register, edge 2
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_req[REQ_W-1] <= 1'b0;
    end
    else begin
      wr_req[REQ_W-1] <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid) begin
      wr_req[REQ_W-2:0] <= {input_bank, input_offset, input_value};
    end
  end

  // protocol checks, judged after the first reset
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
    else if (reset_seen) begin
      assert (outstanding <= 3'(OUTSTANDING_MAX)) else $error("more than four reservations outstanding");
      assert (!(accept && queue_used == '0)) else $error("write accepted without an address");
    end
  end

endmodule
