// Add-compare-select step
module acs_core #(
  parameter bit FORWARD = 1'b1
) (
  input  logic [79:0] metrics_in,
  input  logic [55:0] branch,
  output logic [79:0] metrics_out
);

  // Candidate c of target state t. Forward, the target is the next state and
  // c holds the upper two bits of the previous state. Backward, the target is
  // the previous state and c is the input u.
  function automatic int metric_index(input int target, input int candidate);
    int s0;
    int s1;
    int s2;
    int b0;
    int b1;
    if (FORWARD) begin
      s0 = (target >> 2) & 1;
      s1 = candidate & 1;
      s2 = (candidate >> 1) & 1;
      return s0 + 2 * s1 + 4 * s2;
    end
    s0 = target & 1;
    s1 = (target >> 1) & 1;
    s2 = (target >> 2) & 1;
    b0 = candidate & 1;
    b1 = (candidate >> 1) & 1;
    return (s1 ^ b0) + 2 * (s2 ^ b1) + 4 * s0;
  endfunction

  function automatic int subset_index(input int target, input int candidate);
    int s0;
    int b0;
    int b1;
    if (FORWARD) begin
      s0 = (target >> 2) & 1;
      b0 = (candidate & 1) ^ (target & 1);
      b1 = ((candidate >> 1) & 1) ^ ((target >> 1) & 1);
      return s0 + 2 * b0 + 4 * b1;
    end
    s0 = target & 1;
    b0 = candidate & 1;
    b1 = (candidate >> 1) & 1;
    return s0 + 2 * b0 + 4 * b1;
  endfunction

  // position of the comparison of candidates first < second
  function automatic int pair_index(input int first, input int second);
    return first == 0 ? second - 1 : first + second;
  endfunction

  // Kogge-Stone adder with carry in, modulo 2^12
  function automatic logic [11:0] prefix_add(input logic [11:0] first, input logic [11:0] second, input logic carry_in);
    logic [11:0] half_sum;
    logic [11:0] generate_bits;
    logic [11:0] propagate_bits;
    half_sum = first ^ second;
    generate_bits = first & second;
    generate_bits[0] = generate_bits[0] | (half_sum[0] & carry_in);
    propagate_bits = half_sum;
    for (int span = 1; span < 12; span = span * 2) begin
      for (int position = 11; position >= span; position--) begin
        generate_bits[position] = generate_bits[position] | (propagate_bits[position] & generate_bits[position - span]);
        propagate_bits[position] = propagate_bits[position] & propagate_bits[position - span];
      end
    end
    return half_sum ^ {generate_bits[10:0], carry_in};
  endfunction

  // metric + branch - reference, modulo 2^10
  function automatic logic [9:0] normalised_sum(input logic [9:0] metric, input logic [6:0] branch_metric, input logic [9:0] reference);
    logic [11:0] first;
    logic [11:0] second;
    logic [11:0] third;
    logic [11:0] partial;
    logic [10:0] carry;
    logic [11:0] total;
    first = {2'b00, metric};
    second = {2'b11, ~reference};
    third = {5'b00000, branch_metric};

    // pair the metric with the reference first, which every target shares
    partial = (first ^ second) ^ third;
    carry = (third[10:0] & (first[10:0] | second[10:0])) | (~third[10:0] & first[10:0] & second[10:0]);
    total = prefix_add(partial, {carry, 1'b1}, 1'b0);
    return total[9:0];
  endfunction

  // left metric + left branch <= right metric + right branch, exact over all
  // inputs, given right branch - left branch as a difference or its negation
  function automatic logic not_greater(input logic [9:0] left_metric, input logic [9:0] right_metric, input logic [7:0] branch_difference, input logic negate);
    logic [11:0] right_term;
    logic [11:0] left_term;
    logic [11:0] branch_term;
    logic [11:0] partial;
    logic [10:0] carry;
    logic [11:0] difference;
    right_term = {{2{right_metric[9]}}, right_metric};
    left_term = ~{{2{left_metric[9]}}, left_metric};
    branch_term = {{4{branch_difference[7] ^ negate}}, branch_difference ^ {8{negate}}};
    partial = right_term ^ left_term ^ branch_term;
    carry = (branch_term[10:0] & (right_term[10:0] | left_term[10:0])) | (~branch_term[10:0] & right_term[10:0] & left_term[10:0]);
    difference = prefix_add(partial, {carry, 1'b1}, negate);
    return ~difference[11];
  endfunction

  logic [9:0] metric [8];
  logic [6:0] branch_metric [8];

  // unpack the buses
  for (genvar index = 0; index < 8; index++) begin : g_unpack
    assign metric[index] = metrics_in[10 * index +: 10];
    assign branch_metric[index] = branch[7 * index +: 7];
  end

  // differences of branch metrics, higher subset less lower subset
  logic [7:0] branch_difference [8][8];
  for (genvar high = 1; high < 8; high++) begin : g_high
    for (genvar low = 0; low < high; low++) begin : g_low
      assign branch_difference[low][high] = {1'b0, branch_metric[high]} - {1'b0, branch_metric[low]};
    end
  end

  for (genvar target = 0; target < 8; target++) begin : g_state
    logic [9:0] candidate [4];
    logic [5:0] ordered;
    logic [3:0] wins [4];

    // add the branch and subtract state zero's metric for every candidate
    for (genvar index = 0; index < 4; index++) begin : g_candidate
      assign candidate[index] = normalised_sum(metric[metric_index(target, index)], branch_metric[subset_index(target, index)], metric[0]);
    end

    // compare the six pairs in parallel, without the common normalisation
    for (genvar first = 0; first < 3; first++) begin : g_first
      for (genvar second = first + 1; second < 4; second++) begin : g_second
        localparam int FIRST_SUBSET = subset_index(target, first);
        localparam int SECOND_SUBSET = subset_index(target, second);
        localparam int LOW_SUBSET = FIRST_SUBSET < SECOND_SUBSET ? FIRST_SUBSET : SECOND_SUBSET;
        localparam int HIGH_SUBSET = FIRST_SUBSET < SECOND_SUBSET ? SECOND_SUBSET : FIRST_SUBSET;
        assign ordered[pair_index(first, second)] = not_greater(metric[metric_index(target, first)], metric[metric_index(target, second)], branch_difference[LOW_SUBSET][HIGH_SUBSET], SECOND_SUBSET < FIRST_SUBSET);
      end
    end

    // candidate i wins when it is no worse than every higher one and better than every lower one
    for (genvar first = 0; first < 4; first++) begin : g_wins
      for (genvar second = 0; second < 4; second++) begin : g_against
        if (first < second) begin : g_higher
          assign wins[first][second] = ordered[pair_index(first, second)];
        end else if (first > second) begin : g_lower
          assign wins[first][second] = ~ordered[pair_index(second, first)];
        end else begin : g_self
          assign wins[first][second] = 1'b1;
        end
      end
    end

    // select one-hot
    assign metrics_out[10 * target +: 10] = ({10{&wins[0]}} & candidate[0]) | ({10{&wins[1]}} & candidate[1]) | ({10{&wins[2]}} & candidate[2]) | ({10{&wins[3]}} & candidate[3]);
  end

endmodule
