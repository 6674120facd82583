// State metric recursion
module acs_recursion
  import limonite_pkg::*;
#(
  parameter bit FORWARD = 1'b0,
  parameter bit HANDOFF = 1'b0
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_enable,

  // slot tags in the read-address cycle
  input  logic                           step,
  input  logic                           frame_first,

  // register-file read data, two cycles later
  input  logic [ENTRY_BITS-1:0]          entry,

  // Frame ends, period starts and the hand-off serve the reverse units only.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                           frame_last,
  input  logic                           period_first,
  input  logic [8*STATE_METRIC_BITS-1:0] handoff_metrics,
  input  logic                           handoff_restart,
  input  logic                           handoff_restart_next,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [8*STATE_METRIC_BITS-1:0] metrics,
  output logic                           restart,
  output logic                           restart_next,

  // input metrics and entry of each step, for the combiner
  output logic [8*STATE_METRIC_BITS-1:0] step_metrics,
  output logic [ENTRY_BITS-1:0]          step_entry,

  // input metrics of each step as differences, for the forward bank
  output logic [7*FORWARD_DIFF_BITS-1:0] forward_diff
);

  localparam int METRICS_BITS = 8 * STATE_METRIC_BITS;
  localparam int BRANCH_BITS = 8 * BRANCH_METRIC_BITS;
  localparam int DIFF_BITS = 7 * FORWARD_DIFF_BITS;
  localparam logic [STATE_METRIC_BITS-1:0] INIT_OTHER = STATE_METRIC_BITS'(FORWARD_INIT);
  localparam logic [METRICS_BITS-1:0] INIT_METRICS = {{7{INIT_OTHER}}, {STATE_METRIC_BITS{1'b0}}};

  // tags by stage: 0 register-file address, 1 entry, 2 step
  logic [2:0]                step_q;
  logic [2:0]                first_q;

  logic [BRANCH_BITS-1:0]    branch;
  logic [BRANCH_BITS-1:0]    branch_q;
  logic [METRICS_BITS-1:0]   metrics_q;
  logic [METRICS_BITS-1:0]   input_metrics;
  logic [METRICS_BITS-1:0]   step_result;

  logic                      branch_clk;
  logic                      metrics_clk;
  logic                      metrics_enable;

  // carry the tags along the read pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_q <= '0;
      first_q <= '0;
    end else begin
      step_q <= {step_q[1:0], step};
      first_q <= {first_q[1:0], frame_first};
    end
  end

  // branch metrics of the entry
  branch_metric u_branch_metric (
    .entry  (entry),
    .branch (branch)
  );

  // 56 flops, so the strongest gate
  clock_gate #(.DRIVE(8)) u_branch_gate (
    .clk         (clk),
    .enable      (step_q[1] | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (branch_clk)
  );

  always_ff @(posedge branch_clk)
    branch_q <= branch;

  // one step
  acs_core #(.FORWARD(FORWARD)) u_acs_core (
    .metrics_in  (input_metrics),
    .branch      (branch_q),
    .metrics_out (step_result)
  );

  // state registers, 80 flops
  clock_gate #(.DRIVE(8)) u_metrics_gate (
    .clk         (clk),
    .enable      (metrics_enable | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (metrics_clk)
  );

  assign metrics = metrics_q;

  if (FORWARD) begin : g_forward
    logic [STATE_METRIC_BITS-1:0] zero_metric;
    logic [DIFF_BITS-1:0]         difference_d;
    logic [DIFF_BITS-1:0]         forward_diff_q;
    logic                         diff_clk;

    // A frame's first symbol starts from the encoder's start state.
    assign input_metrics = first_q[2] ? INIT_METRICS : metrics_q;
    assign metrics_enable = step_q[2];

    always_ff @(posedge metrics_clk)
      metrics_q <= step_result;

    // differences from state 0, saturated to 9 bits
    assign zero_metric = metrics_q[STATE_METRIC_BITS-1:0];

    for (genvar state = 1; state < 8; state++) begin : g_difference
      logic [STATE_METRIC_BITS-1:0] state_metric;
      logic [STATE_METRIC_BITS:0]   difference;
      logic [2:0]                   top_bits;
      logic [FORWARD_DIFF_BITS-1:0] saturated;

      assign state_metric = metrics_q[STATE_METRIC_BITS*state +: STATE_METRIC_BITS];
      assign difference = {state_metric[STATE_METRIC_BITS-1], state_metric} - {zero_metric[STATE_METRIC_BITS-1], zero_metric};
      assign top_bits = difference[STATE_METRIC_BITS:FORWARD_DIFF_BITS-1];
      assign saturated = (top_bits == 3'b000 || top_bits == 3'b111) ? difference[FORWARD_DIFF_BITS-1:0] : {top_bits[2], {(FORWARD_DIFF_BITS-1){~top_bits[2]}}};
      assign difference_d[FORWARD_DIFF_BITS*(state-1) +: FORWARD_DIFF_BITS] = first_q[2] ? FORWARD_DIFF_BITS'(FORWARD_INIT) : saturated;
    end

    // 63 flops
    clock_gate #(.DRIVE(8)) u_diff_gate (
      .clk         (clk),
      .enable      (step_q[2] | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (diff_clk)
    );

    always_ff @(posedge diff_clk)
      forward_diff_q <= difference_d;

    assign forward_diff = forward_diff_q;
    assign restart = 1'b0;
    assign restart_next = 1'b0;
    assign step_metrics = '0;
    assign step_entry = '0;
  end else begin : g_reverse
    logic [1:0] last_q;
    logic [2:0] period_first_q;
    logic       restart_q;
    logic       restart_d;
    logic       keep_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_q <= '0;
        period_first_q <= '0;
      end else begin
        last_q <= {last_q[0], frame_last};
        period_first_q <= {period_first_q[1:0], period_first};
      end
    end

    // Z after this cycle
    always_comb begin
      if (step_q[2])
        restart_d = first_q[2];
      else if (period_first_q[2])
        restart_d = HANDOFF ? handoff_restart : 1'b0;
      else
        restart_d = restart_q;
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        restart_q <= 1'b0;
      else
        restart_q <= restart_d;
    end

    assign restart = restart_q;
    assign restart_next = restart_d;

    // Select the next step's input one cycle ahead, so that the loop sees
    // registered selects only.
    always_ff @(posedge clk) begin
      if (!rst_n)
        keep_q <= 1'b0;
      else
        keep_q <= ~period_first_q[1] & ~last_q[1] & ~restart_d;
    end

    // Outside a step, the first slot of a period loads the input metrics.
    assign metrics_enable = step_q[2] | period_first_q[2];

    always_ff @(posedge metrics_clk)
      metrics_q <= step_q[2] ? step_result : input_metrics;

    if (HANDOFF) begin : g_handoff
      logic                    load_q;
      logic [METRICS_BITS-1:0] step_metrics_q;
      logic [ENTRY_BITS-1:0]   entry_q;
      logic [ENTRY_BITS-1:0]   step_entry_q;
      logic                    entry_clk;
      logic                    step_clk;
      logic                    step_entry_clk;

      always_ff @(posedge clk) begin
        if (!rst_n)
          load_q <= 1'b0;
        else
          load_q <= period_first_q[1] & ~last_q[1] & ~handoff_restart_next;
      end

      assign input_metrics = ({METRICS_BITS{keep_q}} & metrics_q) | ({METRICS_BITS{load_q}} & handoff_metrics);

      // entry and input metrics of each step, for the combiner
      clock_gate #(.DRIVE(4)) u_entry_gate (
        .clk         (clk),
        .enable      (step_q[1] | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk)
        entry_q <= entry;

      clock_gate #(.DRIVE(8)) u_step_gate (
        .clk         (clk),
        .enable      (step_q[2] | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (step_clk)
      );

      always_ff @(posedge step_clk)
        step_metrics_q <= input_metrics;

      clock_gate #(.DRIVE(4)) u_step_entry_gate (
        .clk         (clk),
        .enable      (step_q[2] | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (step_entry_clk)
      );

      always_ff @(posedge step_entry_clk)
        step_entry_q <= entry_q;

      assign step_metrics = step_metrics_q;
      assign step_entry = step_entry_q;
    end else begin : g_own
      assign input_metrics = {METRICS_BITS{keep_q}} & metrics_q;
      assign step_metrics = '0;
      assign step_entry = '0;
    end

    assign forward_diff = '0;
  end

endmodule
