// Limonite-MAP parameters
package limonite_pkg;

  // window and latency
  localparam int WINDOW = 16;
  localparam int LATENCY = 4 * WINDOW + 16;
  localparam int RF_ENTRIES = 3 * WINDOW;
  localparam int RF_ADDRESS_BITS = $clog2(RF_ENTRIES);
  localparam int POSITION_BITS = $clog2(WINDOW);

  // metric widths
  localparam int SUBSET_METRIC_BITS = 5;
  localparam int ENTRY_BITS = 40;
  localparam int BRANCH_METRIC_BITS = 7;
  localparam int STATE_METRIC_BITS = 10;
  localparam int FORWARD_DIFF_BITS = 9;
  localparam int LLR_BITS = 5;
  localparam int LLR_COUNT = 15;

  // forward start metric of states other than 0
  localparam int FORWARD_INIT = 248;

  // combiner pipeline, inputs to registered LLRs
  localparam int COMBINER_DEPTH = 7;

  // configuration
  localparam logic [15:0] ID_VALUE = 16'h4C4D;
  localparam logic [15:0] FRAME_LENGTH_RESET = 16'h0200;
  localparam logic [3:0] LLR_SCALE_RESET = 4'd4;

endpackage
