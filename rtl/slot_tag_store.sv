// Slot tags by window and position
module slot_tag_store
  import limonite_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,

  // slot in the input register
  input  logic [POSITION_BITS-1:0] slot_position,
  input  logic [1:0]               slot_window,
  input  logic                     symbol,
  input  logic                     frame_first,
  input  logic                     frame_last,
  input  logic                     config_read,
  input  logic [3:0]               llr_scale,

  // natural order, one slot ahead
  input  logic [POSITION_BITS-1:0] next_position,
  input  logic [1:0]               next_window,

  // forward, in its read-address cycle
  output logic                     forward_step,
  output logic                     forward_first,

  // acquisition and backward, in their read-address cycle
  output logic                     acquisition_step,
  output logic                     acquisition_first,
  output logic                     acquisition_last,
  output logic                     backward_step,
  output logic                     backward_first,
  output logic                     backward_last,

  // combiner inputs
  output logic                     combiner_valid,
  output logic                     combiner_read,
  output logic [3:0]               combiner_scale,

  // output register inputs
  output logic                     output_valid,
  output logic                     output_type,
  output logic                     output_frame_start
);

  localparam int WINDOWS = 4;
  localparam int COMBINER_STAGES = 5;
  localparam int OUTPUT_STAGES = LATENCY - 4 * WINDOW - 1;

  // tag bits
  localparam int SYMBOL = 7;
  localparam int FIRST = 6;
  localparam int LAST = 5;
  localparam int READ = 4;

  logic [7:0]               tags [WINDOWS][WINDOW];
  logic [7:0]               write_tag;
  logic [7:0]               natural_tag [WINDOWS];
  logic [7:0]               reverse_tag [WINDOWS];
  logic [7:0]               forward_tag;
  logic [7:0]               output_tag;
  logic [7:0]               acquisition_tag;
  logic [7:0]               backward_tag;
  logic [1:0]               forward_window;
  logic [1:0]               acquisition_window;
  logic [1:0]               backward_window;
  logic [POSITION_BITS-1:0] reverse_position;

  logic [1:0]               forward_q;
  logic [2:0]               acquisition_q;
  logic [2:0]               backward_q;

  // combiner: valid, read, scale; output: valid, read, frame start
  logic [5:0]               combiner_q [COMBINER_STAGES];
  logic [2:0]               output_q [OUTPUT_STAGES];

  assign write_tag = {symbol, frame_first, frame_last, config_read, llr_scale};

  // store, one clock gate per slot
  for (genvar window = 0; window < WINDOWS; window++) begin : g_window
    for (genvar position = 0; position < WINDOW; position++) begin : g_position
      logic       entry_clk;
      logic [7:0] tag_q;

      clock_gate #(.DRIVE(1)) u_gate (
        .clk         (clk),
        .enable      ((slot_window == 2'(window) && slot_position == POSITION_BITS'(position)) || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (!rst_n)
          tag_q <= '0;
        else
          tag_q <= write_tag;
      end

      assign tags[window][position] = tag_q;
    end
  end

  // select the position in every window, then the window of each reader
  assign reverse_position = POSITION_BITS'(WINDOW - 1) - slot_position;

  for (genvar window = 0; window < WINDOWS; window++) begin : g_select
    assign natural_tag[window] = tags[window][next_position];
    assign reverse_tag[window] = tags[window][reverse_position];
  end

  assign forward_window = next_window - 2'd2;
  assign acquisition_window = slot_window - 2'd1;
  assign backward_window = slot_window - 2'd3;

  assign forward_tag = natural_tag[forward_window];
  assign output_tag = natural_tag[next_window];
  assign acquisition_tag = reverse_tag[acquisition_window];
  assign backward_tag = reverse_tag[backward_window];

  // capture the reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_q <= '0;
      acquisition_q <= '0;
      backward_q <= '0;
    end else begin
      forward_q <= {forward_tag[SYMBOL], forward_tag[FIRST]};
      acquisition_q <= {acquisition_tag[SYMBOL], acquisition_tag[FIRST], acquisition_tag[LAST]};
      backward_q <= {backward_tag[SYMBOL], backward_tag[FIRST], backward_tag[LAST]};
    end
  end

  assign {forward_step, forward_first} = forward_q;
  assign {acquisition_step, acquisition_first, acquisition_last} = acquisition_q;
  assign {backward_step, backward_first, backward_last} = backward_q;

  // delay the combiner's tags to its inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < COMBINER_STAGES; stage++)
        combiner_q[stage] <= '0;
    end else begin
      combiner_q[0] <= {backward_tag[SYMBOL], backward_tag[READ], backward_tag[3:0]};
      for (int stage = 1; stage < COMBINER_STAGES; stage++)
        combiner_q[stage] <= combiner_q[stage - 1];
    end
  end

  assign {combiner_valid, combiner_read, combiner_scale} = combiner_q[COMBINER_STAGES - 1];

  // delay the output's tags to the output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < OUTPUT_STAGES; stage++)
        output_q[stage] <= '0;
    end else begin
      output_q[0] <= {output_tag[SYMBOL] | output_tag[READ], output_tag[READ], output_tag[FIRST]};
      for (int stage = 1; stage < OUTPUT_STAGES; stage++)
        output_q[stage] <= output_q[stage - 1];
    end
  end

  assign {output_valid, output_type, output_frame_start} = output_q[OUTPUT_STAGES - 1];

endmodule
