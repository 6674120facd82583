// LLR combiner
module llr_combiner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        valid_in,
  input  logic [62:0] forward_diff,
  input  logic [79:0] backward_metrics,
  input  logic [39:0] entry,
  input  logic [31:0] sample,
  input  logic [3:0]  scale,
  output logic [74:0] llr
);

  // Every stage register is split into gated groups of at most 40 flops, so
  // that an ICGx8DC keeps the clock-pin slew within 60 ps at SS.
  localparam int GATE_DRIVE = 8;
  localparam int GROUP_FLOPS = 40;

  function automatic int group_count(input int bits);
    return (bits + GROUP_FLOPS - 1) / GROUP_FLOPS;
  endfunction

  function automatic int group_low(input int bits, input int group);
    return group * ((bits + group_count(bits) - 1) / group_count(bits));
  endfunction

  function automatic int group_width(input int bits, input int group);
    int width;
    width = (bits + group_count(bits) - 1) / group_count(bits);
    return group_low(bits, group) + width > bits ? bits - group_low(bits, group) : width;
  endfunction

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

  function automatic int next_state(input int state, input int branch_input);
    return (((state >> 1) & 1) ^ (branch_input & 1)) + 2 * (((state >> 2) & 1) ^ ((branch_input >> 1) & 1)) + 4 * (state & 1);
  endfunction

  function automatic int branch_subset(input int state, input int branch_input);
    return (state & 1) + 2 * (branch_input & 1) + 4 * ((branch_input >> 1) & 1);
  endfunction

  // min(15, (magnitude * scale) >> 3)
  function automatic logic [3:0] scaled_magnitude(input logic [6:0] magnitude, input logic [3:0] scale_value);
    logic [7:0] eighths;
    eighths = 8'((11'(magnitude) * 11'(scale_value)) >> 3);
    return eighths[7:4] != 4'd0 ? 4'd15 : eighths[3:0];
  endfunction

  // 5-bit two's complement of a signed magnitude
  function automatic logic [4:0] signed_llr(input logic [3:0] magnitude, input logic negative);
    return negative ? 5'd0 - {1'b0, magnitude} : {1'b0, magnitude};
  endfunction

  // Kogge-Stone adder with carry in, modulo 2^13
  function automatic logic [12:0] prefix_add(input logic [12:0] first, input logic [12:0] second, input logic carry_in);
    logic [12:0] half_sum;
    logic [12:0] generate_bits;
    logic [12:0] propagate_bits;
    half_sum = first ^ second;
    generate_bits = first & second;
    generate_bits[0] = generate_bits[0] | (half_sum[0] & carry_in);
    propagate_bits = half_sum;
    for (int span = 1; span < 13; span = span * 2) begin
      for (int position = 12; position >= span; position--) begin
        generate_bits[position] = generate_bits[position] | (propagate_bits[position] & generate_bits[position - span]);
        propagate_bits[position] = propagate_bits[position] & propagate_bits[position - span];
      end
    end
    return half_sum ^ {generate_bits[11:0], carry_in};
  endfunction

  // first - second for 12-bit unsigned operands, as 13-bit two's complement
  function automatic logic [12:0] difference(input logic [11:0] first, input logic [11:0] second);
    return prefix_add({1'b0, first}, {1'b1, ~second}, 1'b1);
  endfunction

  // Totals are compared in offset binary (sign bit inverted), which orders
  // them as unsigned numbers and keeps their differences.
  function automatic logic no_greater(input logic [11:0] first, input logic [11:0] second);
    logic [12:0] second_less_first;
    second_less_first = difference(second, first);
    return !second_less_first[12];
  endfunction

  function automatic logic [11:0] minimum(input logic [11:0] first, input logic [11:0] second);
    return no_greater(first, second) ? first : second;
  endfunction

  // Minimum of four in one comparison level; returns the one-hot winner, the
  // lowest position winning a tie.
  function automatic logic [3:0] winner(input logic [3:0][11:0] value);
    logic [5:0] ordered;
    ordered[0] = no_greater(value[0], value[1]);
    ordered[1] = no_greater(value[0], value[2]);
    ordered[2] = no_greater(value[0], value[3]);
    ordered[3] = no_greater(value[1], value[2]);
    ordered[4] = no_greater(value[1], value[3]);
    ordered[5] = no_greater(value[2], value[3]);
    return {!ordered[2] && !ordered[4] && !ordered[5], !ordered[1] && !ordered[3] && ordered[5], !ordered[0] && ordered[3] && ordered[4], ordered[0] && ordered[1] && ordered[2]};
  endfunction

  function automatic logic [11:0] select_value(input logic [3:0][11:0] value, input logic [3:0] select);
    return ({12{select[0]}} & value[0]) | ({12{select[1]}} & value[1]) | ({12{select[2]}} & value[2]) | ({12{select[3]}} & value[3]);
  endfunction

  logic [6:1] valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[5:1], valid_in};
    end
  end

  // Stage 1: inputs
  //
  // The forward differences and the sample come straight from SRAM outputs,
  // so every input is registered before any logic.

  localparam int STAGE1_BITS = 63 + 80 + 40 + 32 + 4;

  logic [STAGE1_BITS-1:0] stage1_d;
  wire [STAGE1_BITS-1:0] stage1_q;
  logic [62:0] stage1_forward_q;
  logic [79:0] stage1_backward_q;
  logic [39:0] stage1_entry_q;
  logic [31:0] stage1_sample_q;
  logic [3:0] stage1_scale_q;

  assign stage1_d = {forward_diff, backward_metrics, entry, sample, scale};

  for (genvar group = 0; group < group_count(STAGE1_BITS); group++) begin : g_stage1
    localparam int LOW = group_low(STAGE1_BITS, group);
    localparam int WIDTH = group_width(STAGE1_BITS, group);
    logic group_clock;
    logic [WIDTH-1:0] value_q;

    clock_gate #(.DRIVE(GATE_DRIVE)) u_gate (
      .clk        (clk),
      .enable     (valid_in || !rst_n),
      .test_enable(test_enable),
      .gated_clk  (group_clock)
    );

    always_ff @(posedge group_clock) begin
      value_q <= stage1_d[LOW +: WIDTH];
    end

    assign stage1_q[LOW +: WIDTH] = value_q;
  end

  assign {stage1_forward_q, stage1_backward_q, stage1_entry_q, stage1_sample_q, stage1_scale_q} = stage1_q;

  // Stage 2: branch metrics, forward plus backward terms, nearest labels

  localparam int STAGE2_BITS = 32 * 11 + 56 + 40 + 12 + 12 + 4;

  wire [31:0][10:0] path;
  logic [55:0] branch_metrics;
  wire [3:0][2:0] label_a;
  wire [3:0][2:0] label_b;
  logic [STAGE2_BITS-1:0] stage2_d;
  wire [STAGE2_BITS-1:0] stage2_q;
  logic [31:0][10:0] stage2_path_q;
  logic [55:0] stage2_branch_q;
  logic [39:0] stage2_entry_q;
  logic [3:0][2:0] stage2_label_a_q;
  logic [3:0][2:0] stage2_label_b_q;
  logic [3:0] stage2_scale_q;

  branch_metric u_branch_metric (
    .entry (stage1_entry_q),
    .branch(branch_metrics)
  );

  for (genvar state = 0; state < 8; state++) begin : g_path_state
    for (genvar branch_input = 0; branch_input < 4; branch_input++) begin : g_path_input
      logic [9:0] backward_value;
      logic [12:0] backward_term;
      logic [12:0] sum;

      assign backward_value = stage1_backward_q[10 * next_state(state, branch_input) +: 10];
      assign backward_term = {{3{backward_value[9]}}, backward_value};

      if (state == 0) begin : g_zero
        assign sum = backward_term;
      end else begin : g_difference
        logic [8:0] forward_value;
        assign forward_value = stage1_forward_q[9 * state - 1 -: 9];
        assign sum = prefix_add({{4{forward_value[8]}}, forward_value}, backward_term, 1'b0);
      end

      assign path[4 * state + branch_input] = sum[10:0];
    end
  end

  // label the nearest point of A and B in each pair
  for (genvar pair = 0; pair < 4; pair++) begin : g_label
    logic [7:0] value;
    logic [3:0] period_a;
    logic [3:0] period_b;
    logic [2:0] point_a;
    logic [2:0] point_b;

    assign value = stage1_sample_q[31 - 8 * pair -: 8];

    // (x - L(0) + 16) >> 5, clamped to points 0 to 7
    assign period_a = 4'(({value[7], value} + 9'd136) >> 5);
    assign period_b = 4'(({value[7], value} + 9'd120) >> 5);
    assign point_a = period_a[3] ? 3'd7 : period_a[2:0];
    assign point_b = period_b[3] ? 3'd0 : period_b[2:0];

    // Gray label of the point index
    assign label_a[pair] = point_a ^ (point_a >> 1);
    assign label_b[pair] = point_b ^ (point_b >> 1);
  end

  assign stage2_d = {path, branch_metrics, stage1_entry_q, label_a, label_b, stage1_scale_q};

  for (genvar group = 0; group < group_count(STAGE2_BITS); group++) begin : g_stage2
    localparam int LOW = group_low(STAGE2_BITS, group);
    localparam int WIDTH = group_width(STAGE2_BITS, group);
    logic group_clock;
    logic [WIDTH-1:0] value_q;

    clock_gate #(.DRIVE(GATE_DRIVE)) u_gate (
      .clk        (clk),
      .enable     (valid_q[1] || !rst_n),
      .test_enable(test_enable),
      .gated_clk  (group_clock)
    );

    always_ff @(posedge group_clock) begin
      value_q <= stage2_d[LOW +: WIDTH];
    end

    assign stage2_q[LOW +: WIDTH] = value_q;
  end

  assign {stage2_path_q, stage2_branch_q, stage2_entry_q, stage2_label_a_q, stage2_label_b_q, stage2_scale_q} = stage2_q;

  // Stage 3: totals and minimums per state

  localparam int STAGE3_BITS = 8 * 12 + 8 * 2 + 4 * 8 * 12 + 40 + 12 + 12 + 4;

  wire [7:0][11:0] state_best;
  wire [7:0][1:0] state_input;
  wire [7:0][11:0] state_bit0_one;
  wire [7:0][11:0] state_bit0_zero;
  wire [7:0][11:0] state_bit1_one;
  wire [7:0][11:0] state_bit1_zero;
  logic [STAGE3_BITS-1:0] stage3_d;
  wire [STAGE3_BITS-1:0] stage3_q;
  logic [7:0][11:0] stage3_best_q;
  logic [7:0][1:0] stage3_input_q;
  logic [7:0][11:0] stage3_bit0_one_q;
  logic [7:0][11:0] stage3_bit0_zero_q;
  logic [7:0][11:0] stage3_bit1_one_q;
  logic [7:0][11:0] stage3_bit1_zero_q;
  logic [39:0] stage3_entry_q;
  logic [3:0][2:0] stage3_label_a_q;
  logic [3:0][2:0] stage3_label_b_q;
  logic [3:0] stage3_scale_q;

  for (genvar state = 0; state < 8; state++) begin : g_state
    wire [3:0][11:0] total;
    logic [5:0] ordered;
    logic [3:0] select;

    // add the branch metric, giving the total in offset binary
    for (genvar branch_input = 0; branch_input < 4; branch_input++) begin : g_input
      logic [10:0] path_value;
      logic [12:0] sum;

      assign path_value = stage2_path_q[4 * state + branch_input];
      assign sum = prefix_add({{2{path_value[10]}}, path_value}, {6'd0, stage2_branch_q[7 * branch_subset(state, branch_input) +: 7]}, 1'b0);
      assign total[branch_input] = {~sum[11], sum[10:0]};
    end

    // compare the six pairs of branches in parallel
    assign ordered[0] = no_greater(total[0], total[1]);
    assign ordered[1] = no_greater(total[0], total[2]);
    assign ordered[2] = no_greater(total[0], total[3]);
    assign ordered[3] = no_greater(total[1], total[2]);
    assign ordered[4] = no_greater(total[1], total[3]);
    assign ordered[5] = no_greater(total[2], total[3]);

    // one-hot select, the lower input winning a tie
    assign select[0] = ordered[0] && ordered[1] && ordered[2];
    assign select[1] = !ordered[0] && ordered[3] && ordered[4];
    assign select[2] = !ordered[1] && !ordered[3] && ordered[5];
    assign select[3] = !ordered[2] && !ordered[4] && !ordered[5];

    assign state_best[state] = select_value(total, select);
    assign state_input[state] = {select[2] || select[3], select[1] || select[3]};

    // keep the best branch for each value of b0 and b1
    assign state_bit0_one[state] = ordered[4] ? total[1] : total[3];
    assign state_bit0_zero[state] = ordered[1] ? total[0] : total[2];
    assign state_bit1_one[state] = ordered[5] ? total[2] : total[3];
    assign state_bit1_zero[state] = ordered[0] ? total[0] : total[1];
  end

  assign stage3_d = {state_best, state_input, state_bit0_one, state_bit0_zero, state_bit1_one, state_bit1_zero, stage2_entry_q, stage2_label_a_q, stage2_label_b_q, stage2_scale_q};

  for (genvar group = 0; group < group_count(STAGE3_BITS); group++) begin : g_stage3
    localparam int LOW = group_low(STAGE3_BITS, group);
    localparam int WIDTH = group_width(STAGE3_BITS, group);
    logic group_clock;
    logic [WIDTH-1:0] value_q;

    clock_gate #(.DRIVE(GATE_DRIVE)) u_gate (
      .clk        (clk),
      .enable     (valid_q[2] || !rst_n),
      .test_enable(test_enable),
      .gated_clk  (group_clock)
    );

    always_ff @(posedge group_clock) begin
      value_q <= stage3_d[LOW +: WIDTH];
    end

    assign stage3_q[LOW +: WIDTH] = value_q;
  end

  assign {stage3_best_q, stage3_input_q, stage3_bit0_one_q, stage3_bit0_zero_q, stage3_bit1_one_q, stage3_bit1_zero_q, stage3_entry_q, stage3_label_a_q, stage3_label_b_q, stage3_scale_q} = stage3_q;

  // Stage 4: minimums over states, decided subset

  localparam int STAGE4_BITS = 4 * 12 + 3 + 40 + 12 + 12 + 4;

  wire [3:0][11:0] pair_best;
  wire [3:0][2:0] pair_subset;
  wire [3:0][11:0] pair_bit0_one;
  wire [3:0][11:0] pair_bit0_zero;
  wire [3:0][11:0] pair_bit1_one;
  wire [3:0][11:0] pair_bit1_zero;
  logic [3:0] best_select;
  logic [2:0] decided_subset;
  logic [11:0] bit0_one;
  logic [11:0] bit0_zero;
  logic [11:0] bit1_one;
  logic [11:0] bit1_zero;
  logic [STAGE4_BITS-1:0] stage4_d;
  wire [STAGE4_BITS-1:0] stage4_q;
  logic [11:0] stage4_bit0_one_q;
  logic [11:0] stage4_bit0_zero_q;
  logic [11:0] stage4_bit1_one_q;
  logic [11:0] stage4_bit1_zero_q;
  logic [2:0] stage4_subset_q;
  logic [39:0] stage4_entry_q;
  logic [3:0][2:0] stage4_label_a_q;
  logic [3:0][2:0] stage4_label_b_q;
  logic [3:0] stage4_scale_q;

  // keep the better state of each pair, the lower state winning a tie
  for (genvar pair = 0; pair < 4; pair++) begin : g_state_pair
    logic lower_wins;

    assign lower_wins = no_greater(stage3_best_q[2 * pair], stage3_best_q[2 * pair + 1]);
    assign pair_best[pair] = lower_wins ? stage3_best_q[2 * pair] : stage3_best_q[2 * pair + 1];

    // subset k = s0 + 2 b0 + 4 b1 of the kept branch
    assign pair_subset[pair] = lower_wins ? {stage3_input_q[2 * pair], 1'b0} : {stage3_input_q[2 * pair + 1], 1'b1};

    assign pair_bit0_one[pair] = minimum(stage3_bit0_one_q[2 * pair], stage3_bit0_one_q[2 * pair + 1]);
    assign pair_bit0_zero[pair] = minimum(stage3_bit0_zero_q[2 * pair], stage3_bit0_zero_q[2 * pair + 1]);
    assign pair_bit1_one[pair] = minimum(stage3_bit1_one_q[2 * pair], stage3_bit1_one_q[2 * pair + 1]);
    assign pair_bit1_zero[pair] = minimum(stage3_bit1_zero_q[2 * pair], stage3_bit1_zero_q[2 * pair + 1]);
  end

  // then the best of the four pairs, the lowest winning a tie
  assign best_select = winner(pair_best);
  assign decided_subset = ({3{best_select[0]}} & pair_subset[0]) | ({3{best_select[1]}} & pair_subset[1]) | ({3{best_select[2]}} & pair_subset[2]) | ({3{best_select[3]}} & pair_subset[3]);

  assign bit0_one = select_value(pair_bit0_one, winner(pair_bit0_one));
  assign bit0_zero = select_value(pair_bit0_zero, winner(pair_bit0_zero));
  assign bit1_one = select_value(pair_bit1_one, winner(pair_bit1_one));
  assign bit1_zero = select_value(pair_bit1_zero, winner(pair_bit1_zero));

  assign stage4_d = {bit0_one, bit0_zero, bit1_one, bit1_zero, decided_subset, stage3_entry_q, stage3_label_a_q, stage3_label_b_q, stage3_scale_q};

  for (genvar group = 0; group < group_count(STAGE4_BITS); group++) begin : g_stage4
    localparam int LOW = group_low(STAGE4_BITS, group);
    localparam int WIDTH = group_width(STAGE4_BITS, group);
    logic group_clock;
    logic [WIDTH-1:0] value_q;

    clock_gate #(.DRIVE(GATE_DRIVE)) u_gate (
      .clk        (clk),
      .enable     (valid_q[3] || !rst_n),
      .test_enable(test_enable),
      .gated_clk  (group_clock)
    );

    always_ff @(posedge group_clock) begin
      value_q <= stage4_d[LOW +: WIDTH];
    end

    assign stage4_q[LOW +: WIDTH] = value_q;
  end

  assign {stage4_bit0_one_q, stage4_bit0_zero_q, stage4_bit1_one_q, stage4_bit1_zero_q, stage4_subset_q, stage4_entry_q, stage4_label_a_q, stage4_label_b_q, stage4_scale_q} = stage4_q;

  // Stage 5: coded magnitudes, type metrics of k*

  localparam int STAGE5_BITS = 8 + 8 + 8 + 20 + 20 + 12 + 12 + 4;

  // |one - zero| clamped to 127, and its sign. From 128 on the scaled
  // magnitude saturates anyway.
  function automatic logic [7:0] raw_magnitude(input logic [11:0] one, input logic [11:0] zero);
    logic [12:0] forward;
    logic [12:0] reverse;
    logic [11:0] magnitude;
    forward = difference(one, zero);
    reverse = difference(zero, one);
    magnitude = forward[12] ? reverse[11:0] : forward[11:0];
    return {magnitude[11:7] != 5'd0 ? 7'd127 : magnitude[6:0], forward[12]};
  endfunction

  logic [7:0] magnitude_bit0;
  logic [7:0] magnitude_bit1;
  logic [3:0] type_zero_pattern;
  wire [3:0][4:0] metric_zero;
  wire [3:0][4:0] metric_one;
  wire [3:0][2:0] label_zero;
  wire [3:0][2:0] label_one;
  logic [6:0] type_zero;
  logic [6:0] type_one;
  logic [7:0] type_difference;
  logic [7:0] type_reverse;
  logic [6:0] type_magnitude;
  logic [STAGE5_BITS-1:0] stage5_d;
  wire [STAGE5_BITS-1:0] stage5_q;
  logic [6:0] stage5_magnitude_bit0_q;
  logic stage5_negative_bit0_q;
  logic [6:0] stage5_magnitude_bit1_q;
  logic stage5_negative_bit1_q;
  logic [6:0] stage5_magnitude_type_q;
  logic stage5_negative_type_q;
  logic [3:0][4:0] stage5_excess_zero_q;
  logic [3:0][4:0] stage5_excess_one_q;
  logic [3:0][2:0] stage5_label_zero_q;
  logic [3:0][2:0] stage5_label_one_q;
  logic [3:0] stage5_scale_q;

  assign magnitude_bit0 = raw_magnitude(stage4_bit0_one_q, stage4_bit0_zero_q);
  assign magnitude_bit1 = raw_magnitude(stage4_bit1_one_q, stage4_bit1_zero_q);

  // pick the metric and label of each pair in both types of k*
  assign type_zero_pattern = type_zero_b(stage4_subset_q);

  for (genvar pair = 0; pair < 4; pair++) begin : g_type
    logic [4:0] metric_a;
    logic [4:0] metric_b;

    assign metric_a = stage4_entry_q[10 * pair +: 5];
    assign metric_b = stage4_entry_q[10 * pair + 5 +: 5];
    assign metric_zero[pair] = type_zero_pattern[pair] ? metric_b : metric_a;
    assign metric_one[pair] = type_zero_pattern[pair] ? metric_a : metric_b;
    assign label_zero[pair] = type_zero_pattern[pair] ? stage4_label_b_q[pair] : stage4_label_a_q[pair];
    assign label_one[pair] = type_zero_pattern[pair] ? stage4_label_a_q[pair] : stage4_label_b_q[pair];
  end

  // take raw(b2) = T_1(k*) - T_0(k*) as magnitude and sign
  assign type_zero = 7'(metric_zero[0]) + 7'(metric_zero[1]) + 7'(metric_zero[2]) + 7'(metric_zero[3]);
  assign type_one = 7'(metric_one[0]) + 7'(metric_one[1]) + 7'(metric_one[2]) + 7'(metric_one[3]);
  assign type_difference = {1'b0, type_one} - {1'b0, type_zero};
  assign type_reverse = {1'b0, type_zero} - {1'b0, type_one};
  assign type_magnitude = type_difference[7] ? type_reverse[6:0] : type_difference[6:0];

  // register the excess 31 - m of each pair
  assign stage5_d = {magnitude_bit0, magnitude_bit1, type_magnitude, type_difference[7], ~metric_zero, ~metric_one, label_zero, label_one, stage4_scale_q};

  for (genvar group = 0; group < group_count(STAGE5_BITS); group++) begin : g_stage5
    localparam int LOW = group_low(STAGE5_BITS, group);
    localparam int WIDTH = group_width(STAGE5_BITS, group);
    logic group_clock;
    logic [WIDTH-1:0] value_q;

    clock_gate #(.DRIVE(GATE_DRIVE)) u_gate (
      .clk        (clk),
      .enable     (valid_q[4] || !rst_n),
      .test_enable(test_enable),
      .gated_clk  (group_clock)
    );

    always_ff @(posedge group_clock) begin
      value_q <= stage5_d[LOW +: WIDTH];
    end

    assign stage5_q[LOW +: WIDTH] = value_q;
  end

  assign {stage5_magnitude_bit0_q, stage5_negative_bit0_q, stage5_magnitude_bit1_q, stage5_negative_bit1_q, stage5_magnitude_type_q, stage5_negative_type_q, stage5_excess_zero_q, stage5_excess_one_q, stage5_label_zero_q, stage5_label_one_q, stage5_scale_q} = stage5_q;

  // Stage 6: point bit magnitudes, scaled coded bits
  //
  // Only the nearest point of a 1D subset can lie within 16 of the sample, so
  // every other point saturates at 31. With a = T_0(k*), b = T_1(k*) and the
  // excess e_t = 31 - m of each pair, U(p, i, v) is therefore a or b, plus e_t
  // where the nearest point in type t has label bit i unequal to v. The near
  // type is the one with the smaller T, and two magnitudes cover every label
  // bit of a pair:
  //   equal labels in both types:  min(e_near, e_far + |b - a|)
  //   unequal labels:              min(e_near, |b - a|)
  // The subset metrics m come from the entry, which holds those of the same
  // sample, so only the labels are derived from the sample itself.

  localparam int STAGE6_BITS = 20 + 20 + 12 + 12 + 5 + 5 + 5 + 4;

  wire [3:0][4:0] equal_magnitude;
  wire [3:0][4:0] unequal_magnitude;
  wire [3:0][2:0] labels_unequal;
  wire [3:0][2:0] point_negative;
  logic type_one_nearer;
  logic [6:0] type_distance;
  logic [STAGE6_BITS-1:0] stage6_d;
  wire [STAGE6_BITS-1:0] stage6_q;
  logic [3:0][4:0] stage6_equal_magnitude_q;
  logic [3:0][4:0] stage6_unequal_magnitude_q;
  logic [3:0][2:0] stage6_labels_unequal_q;
  logic [3:0][2:0] stage6_point_negative_q;
  logic [3:0] stage6_scaled_bit0_q;
  logic stage6_negative_bit0_q;
  logic [3:0] stage6_scaled_bit1_q;
  logic stage6_negative_bit1_q;
  logic [3:0] stage6_scaled_type_q;
  logic stage6_negative_type_q;
  logic [3:0] stage6_scale_q;

  assign type_one_nearer = stage5_negative_type_q;
  assign type_distance = stage5_magnitude_type_q;

  for (genvar pair = 0; pair < 4; pair++) begin : g_point
    logic [4:0] excess_near;
    logic [4:0] excess_far;
    logic [7:0] far_cost;

    assign excess_near = type_one_nearer ? stage5_excess_one_q[pair] : stage5_excess_zero_q[pair];
    assign excess_far = type_one_nearer ? stage5_excess_zero_q[pair] : stage5_excess_one_q[pair];
    assign far_cost = 8'(excess_far) + 8'(type_distance);

    assign equal_magnitude[pair] = far_cost < 8'(excess_near) ? far_cost[4:0] : excess_near;
    assign unequal_magnitude[pair] = type_distance < 7'(excess_near) ? type_distance[4:0] : excess_near;

    // the sign follows the label bit in the nearer type
    for (genvar label_bit = 0; label_bit < 3; label_bit++) begin : g_label_bit
      logic zero;
      logic one;

      assign zero = stage5_label_zero_q[pair][label_bit];
      assign one = stage5_label_one_q[pair][label_bit];
      assign labels_unequal[pair][label_bit] = zero ^ one;
      assign point_negative[pair][label_bit] = type_one_nearer ? one : zero;
    end
  end

  assign stage6_d = {equal_magnitude, unequal_magnitude, labels_unequal, point_negative, scaled_magnitude(stage5_magnitude_bit0_q, stage5_scale_q), stage5_negative_bit0_q, scaled_magnitude(stage5_magnitude_bit1_q, stage5_scale_q), stage5_negative_bit1_q, scaled_magnitude(stage5_magnitude_type_q, stage5_scale_q), stage5_negative_type_q, stage5_scale_q};

  for (genvar group = 0; group < group_count(STAGE6_BITS); group++) begin : g_stage6
    localparam int LOW = group_low(STAGE6_BITS, group);
    localparam int WIDTH = group_width(STAGE6_BITS, group);
    logic group_clock;
    logic [WIDTH-1:0] value_q;

    clock_gate #(.DRIVE(GATE_DRIVE)) u_gate (
      .clk        (clk),
      .enable     (valid_q[5] || !rst_n),
      .test_enable(test_enable),
      .gated_clk  (group_clock)
    );

    always_ff @(posedge group_clock) begin
      value_q <= stage6_d[LOW +: WIDTH];
    end

    assign stage6_q[LOW +: WIDTH] = value_q;
  end

  assign {stage6_equal_magnitude_q, stage6_unequal_magnitude_q, stage6_labels_unequal_q, stage6_point_negative_q, stage6_scaled_bit0_q, stage6_negative_bit0_q, stage6_scaled_bit1_q, stage6_negative_bit1_q, stage6_scaled_type_q, stage6_negative_type_q, stage6_scale_q} = stage6_q;

  // Stage 7: scaled and signed LLRs

  localparam int STAGE7_BITS = 75;

  wire [STAGE7_BITS-1:0] stage7_d;
  wire [STAGE7_BITS-1:0] stage7_q;

  assign stage7_d[4:0] = signed_llr(stage6_scaled_bit0_q, stage6_negative_bit0_q);
  assign stage7_d[9:5] = signed_llr(stage6_scaled_bit1_q, stage6_negative_bit1_q);
  assign stage7_d[14:10] = signed_llr(stage6_scaled_type_q, stage6_negative_type_q);

  for (genvar pair = 0; pair < 4; pair++) begin : g_scale_pair
    logic [3:0] equal_scaled;
    logic [3:0] unequal_scaled;

    assign equal_scaled = scaled_magnitude(7'(stage6_equal_magnitude_q[pair]), stage6_scale_q);
    assign unequal_scaled = scaled_magnitude(7'(stage6_unequal_magnitude_q[pair]), stage6_scale_q);

    for (genvar label_bit = 0; label_bit < 3; label_bit++) begin : g_label_bit
      localparam int LLR_INDEX = 3 + 3 * pair + label_bit;
      assign stage7_d[5 * LLR_INDEX +: 5] = signed_llr(stage6_labels_unequal_q[pair][label_bit] ? unequal_scaled : equal_scaled, stage6_point_negative_q[pair][label_bit]);
    end
  end

  for (genvar group = 0; group < group_count(STAGE7_BITS); group++) begin : g_stage7
    localparam int LOW = group_low(STAGE7_BITS, group);
    localparam int WIDTH = group_width(STAGE7_BITS, group);
    logic group_clock;
    logic [WIDTH-1:0] llr_q;

    clock_gate #(.DRIVE(GATE_DRIVE)) u_gate (
      .clk        (clk),
      .enable     (valid_q[6] || !rst_n),
      .test_enable(test_enable),
      .gated_clk  (group_clock)
    );

    always_ff @(posedge group_clock) begin
      llr_q <= stage7_d[LOW +: WIDTH];
    end

    assign stage7_q[LOW +: WIDTH] = llr_q;
  end

  assign llr = stage7_q;

endmodule
