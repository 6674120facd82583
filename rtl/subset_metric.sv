// Subset metric unit
module subset_metric (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        enable,
  input  logic [31:0] sample,
  output logic [39:0] entry
);

  // ICGx8DC for more than 16 flops, to hold the clock-pin slew at SS
  localparam int GATE_DRIVE = 8;

  // (distance^2 >> 3) for distances 0 to 15
  function automatic logic [4:0] square_metric(input logic [3:0] distance);
    return 5'((8'(distance) * 8'(distance)) >> 3);
  endfunction

  // Stage 1 keeps, per pair, the sample's offset within a 32-wide period of
  // the A levels and the two edge cases beyond the outer points. The A and B
  // levels alternate every 16, so both distances follow from the one offset.
  logic [4:0] offset [4];
  logic [3:0] above_outer_a;
  logic [3:0] below_outer_b;

  for (genvar pair = 0; pair < 4; pair++) begin : g_offset
    logic [7:0] value;
    assign value = sample[31 - 8 * pair -: 8];

    // offset of x - L_A(0) + 16 in its period
    assign offset[pair] = value[4:0] + 5'd8;

    // x >= 120 lies 16 or more beyond the top A level; x < -120 likewise below the bottom B level
    assign above_outer_a[pair] = !value[7] && value[6:3] == 4'b1111;
    assign below_outer_b[pair] = value[7] && value[6:3] == 4'b0000;
  end

  // stage 1
  logic stage_clock;
  logic enable_q;
  logic [19:0] offset_q;
  logic [3:0] above_outer_a_q;
  logic [3:0] below_outer_b_q;

  clock_gate #(.DRIVE(GATE_DRIVE)) u_stage_gate (
    .clk        (clk),
    .enable     (enable || !rst_n),
    .test_enable(test_enable),
    .gated_clk  (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    offset_q <= {offset[3], offset[2], offset[1], offset[0]};
    above_outer_a_q <= above_outer_a;
    below_outer_b_q <= below_outer_b;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= enable;
    end
  end

  // distances and metrics of both subsets
  logic [39:0] metrics;

  for (genvar pair = 0; pair < 4; pair++) begin : g_metric
    logic [4:0] pair_offset;
    logic [3:0] low_bits;
    logic [3:0] complement;
    logic [3:0] distance_a;
    logic [3:0] distance_b;
    logic saturate_a;
    logic saturate_b;

    assign pair_offset = offset_q[5 * pair +: 5];
    assign low_bits = pair_offset[3:0];
    assign complement = 4'd0 - low_bits;

    // the distances to the nearest A and B levels add up to 16
    assign distance_a = pair_offset[4] ? low_bits : complement;
    assign distance_b = pair_offset[4] ? complement : low_bits;

    // saturate at a distance of 16 or more
    assign saturate_a = above_outer_a_q[pair] || pair_offset == 5'd0;
    assign saturate_b = below_outer_b_q[pair] || pair_offset == 5'd16;

    assign metrics[10 * pair +: 5] = saturate_a ? 5'd31 : square_metric(distance_a);
    assign metrics[10 * pair + 5 +: 5] = saturate_b ? 5'd31 : square_metric(distance_b);
  end

  // stage 2
  logic entry_clock;
  logic [39:0] entry_q;

  clock_gate #(.DRIVE(GATE_DRIVE)) u_entry_gate (
    .clk        (clk),
    .enable     (enable_q || !rst_n),
    .test_enable(test_enable),
    .gated_clk  (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    entry_q <= metrics;
  end

  assign entry = entry_q;

endmodule
