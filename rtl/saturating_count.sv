// Population count saturated at LIMIT, as a thermometer (bit k-1: at least k bits set)
module saturating_count #(
  parameter int WIDTH = 16,
  parameter int LIMIT = 4
) (
  input  logic [WIDTH-1:0] bits,
  output logic [LIMIT-1:0] at_least
);

  localparam int LEAVES = (WIDTH < 2) ? 2 : (1 << $clog2(WIDTH));

  // merge two saturated thermometers
  function automatic logic [LIMIT-1:0] merge(input logic [LIMIT-1:0] left, input logic [LIMIT-1:0] right);
    logic [LIMIT:0] left_full;
    logic [LIMIT:0] right_full;
    logic [LIMIT-1:0] sum;
    left_full = {left, 1'b1};
    right_full = {right, 1'b1};
    for (int k = 1; k <= LIMIT; k++) begin
      sum[k-1] = 1'b0;
      for (int i = 0; i <= k; i++) begin
        sum[k-1] = sum[k-1] | (left_full[i] & right_full[k-i]);
      end
    end
    return sum;
  endfunction

  // balanced tree over the leaves, heap order
  // With no bit set the count is zero, so the tree is skipped, which keeps simulation fast.
  always_comb begin
    logic [LIMIT-1:0] node [1:2*LEAVES-1];
    at_least = '0;
    if (|bits) begin
      for (int leaf = 0; leaf < LEAVES; leaf++) begin
        node[LEAVES + leaf] = (leaf < WIDTH) ? {{(LIMIT-1){1'b0}}, bits[leaf]} : '0;
      end
      for (int index = LEAVES - 1; index >= 1; index--) begin
        node[index] = merge(node[2*index], node[2*index+1]);
      end
      at_least = node[1];
    end
  end

endmodule
