// Population count saturated at LIMIT, as a thermometer (bit k-1: at least k bits set)
module saturating_count #(
  parameter int WIDTH = 16,
  parameter int LIMIT = 4
) (
  input  logic [WIDTH-1:0] bits,
  output logic [LIMIT-1:0] at_least
);

  localparam int LEAVES = (WIDTH < 2) ? 2 : (1 << $clog2(WIDTH));

  logic [LIMIT-1:0] node [1:2*LEAVES-1] /* verilator split_var */;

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

  // leaves
  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf
    if (leaf < WIDTH) begin : g_bit
      assign node[LEAVES + leaf] = {{(LIMIT-1){1'b0}}, bits[leaf]};
    end
    else begin : g_pad
      assign node[LEAVES + leaf] = '0;
    end
  end

  // balanced tree
  for (genvar index = 1; index < LEAVES; index++) begin : g_tree
    assign node[index] = merge(node[2*index], node[2*index+1]);
  end

  assign at_least = node[1];

endmodule
