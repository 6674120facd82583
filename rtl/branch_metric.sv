// Branch metrics of the eight subsets
module branch_metric (
  input  logic [39:0] entry,
  output logic [55:0] branch
);

  // 1D subsets of type 0 of each subset, bit p set where pair p uses B.
  // Type 1 is the complement.
  function automatic logic [3:0] type_zero_b(input logic [2:0] subset);
    case (subset)
      3'd0: return 4'b0000;  // D0 AAAA
      3'd1: return 4'b1000;  // D1 AAAB
      3'd2: return 4'b1100;  // D2 AABB
      3'd3: return 4'b0100;  // D3 AABA
      3'd4: return 4'b0110;  // D4 ABBA
      3'd5: return 4'b1110;  // D5 ABBB
      3'd6: return 4'b1010;  // D6 ABAB
      default: return 4'b0010;  // D7 ABAA
    endcase
  endfunction

  // metric of pair p in 1D subset s (0 for A, 1 for B)
  logic [4:0] pair_metric [4][2];

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    assign pair_metric[pair][0] = entry[10 * pair +: 5];
    assign pair_metric[pair][1] = entry[10 * pair + 5 +: 5];
  end

  // add pairs A and B, and pairs C and D, for all four patterns of each
  logic [5:0] low_sum [2][2];
  logic [5:0] high_sum [2][2];

  for (genvar first = 0; first < 2; first++) begin : g_first
    for (genvar second = 0; second < 2; second++) begin : g_second
      assign low_sum[first][second] = 6'(pair_metric[0][first]) + 6'(pair_metric[1][second]);
      assign high_sum[first][second] = 6'(pair_metric[2][first]) + 6'(pair_metric[3][second]);
    end
  end

  // type metrics and their minimum for each subset
  for (genvar subset = 0; subset < 8; subset++) begin : g_subset
    localparam logic [3:0] ZERO = type_zero_b(3'(subset));
    localparam logic [3:0] ONE = ~type_zero_b(3'(subset));
    logic [6:0] type_zero;
    logic [6:0] type_one;

    assign type_zero = 7'(low_sum[ZERO[0]][ZERO[1]]) + 7'(high_sum[ZERO[2]][ZERO[3]]);
    assign type_one = 7'(low_sum[ONE[0]][ONE[1]]) + 7'(high_sum[ONE[2]][ONE[3]]);
    assign branch[7 * subset +: 7] = type_one < type_zero ? type_one : type_zero;
  end

endmodule
