// Limonite-MAP detector
module limonite_map
  import limonite_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] in_data,
  input  logic        in_valid,
  input  logic        in_type,
  input  logic        in_frame_start,

  input  logic        scan_en,
  // Chains are stitched after placement, so the RTL leaves scan_in unread.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,

  output logic        out_valid,
  output logic        out_type,
  output logic        out_frame_start,
  output logic [74:0] out_llr
);

  localparam int METRICS_BITS = 8 * STATE_METRIC_BITS;
  localparam int DIFF_BITS = 7 * FORWARD_DIFF_BITS;
  localparam int WORD_BITS = LLR_COUNT * LLR_BITS;

  // input stage and configuration
  logic [31:0]                word;
  logic                       symbol;
  logic                       frame_first;
  logic                       frame_last;
  logic                       config_read;
  logic                       config_write;
  logic                       dropped;
  logic                       short_frame;
  logic [15:0]                frame_length;
  logic [3:0]                 llr_scale;
  logic [31:0]                slot_word;

  // schedule
  logic [POSITION_BITS-1:0]   next_position;
  logic [1:0]                 next_window;
  logic [POSITION_BITS-1:0]   slot_position;
  logic [1:0]                 slot_window;
  logic                       reverse_first;
  logic [RF_ADDRESS_BITS-1:0] forward_address;
  logic [RF_ADDRESS_BITS-1:0] acquisition_address;
  logic [RF_ADDRESS_BITS-1:0] backward_address;
  logic [RF_ADDRESS_BITS-1:0] write_address;
  logic                       write_enable;
  logic [POSITION_BITS-1:0]   bank_position;
  logic                       bank_window;
  logic [8:0]                 sample_write_slot;
  logic [7:0]                 sample_read_address;
  logic [POSITION_BITS-1:0]   reorder_position;
  logic                       reorder_window;

  // slot tags
  logic                       forward_step;
  logic                       forward_first;
  logic                       acquisition_step;
  logic                       acquisition_first;
  logic                       acquisition_last;
  logic                       backward_step;
  logic                       backward_first;
  logic                       backward_last;
  logic                       combiner_valid;
  logic                       combiner_read;
  logic [3:0]                 combiner_scale;
  logic                       output_valid;
  logic                       output_type;
  logic                       output_frame_start;

  // datapath
  logic [ENTRY_BITS-1:0]      entry;
  logic [ENTRY_BITS-1:0]      forward_entry;
  logic [ENTRY_BITS-1:0]      acquisition_entry;
  logic [ENTRY_BITS-1:0]      backward_entry;
  logic [DIFF_BITS-1:0]       forward_diff;
  logic [METRICS_BITS-1:0]    acquisition_metrics;
  logic                       acquisition_restart;
  logic                       acquisition_restart_next;
  logic [METRICS_BITS-1:0]    backward_metrics;
  logic [ENTRY_BITS-1:0]      combiner_entry;
  logic [DIFF_BITS-1:0]       stored_diff;
  logic [31:0]                sample;
  logic [WORD_BITS-1:0]       llr;
  logic [WORD_BITS-1:0]       reorder_word;

  // output register
  logic                       out_valid_q;
  logic                       out_type_q;
  logic                       out_frame_start_q;
  logic [WORD_BITS-1:0]       out_llr_q;

  input_stage u_input (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_data        (in_data),
    .in_valid       (in_valid),
    .in_type        (in_type),
    .in_frame_start (in_frame_start),
    .frame_length   (frame_length),
    .word           (word),
    .symbol         (symbol),
    .frame_first    (frame_first),
    .frame_last     (frame_last),
    .config_read    (config_read),
    .config_write   (config_write),
    .dropped        (dropped),
    .short_frame    (short_frame)
  );

  config_decoder u_config (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .word         (word),
    .config_read  (config_read),
    .config_write (config_write),
    .dropped      (dropped),
    .short_frame  (short_frame),
    .frame_length (frame_length),
    .llr_scale    (llr_scale),
    .slot_word    (slot_word)
  );

  window_control u_window (
    .clk                 (clk),
    .rst_n               (rst_n),
    .symbol              (symbol),
    .next_position       (next_position),
    .next_window         (next_window),
    .slot_position       (slot_position),
    .slot_window         (slot_window),
    .reverse_first       (reverse_first),
    .forward_address     (forward_address),
    .acquisition_address (acquisition_address),
    .backward_address    (backward_address),
    .write_address       (write_address),
    .write_enable        (write_enable),
    .bank_position       (bank_position),
    .bank_window         (bank_window),
    .sample_write_slot   (sample_write_slot),
    .sample_read_address (sample_read_address),
    .reorder_position    (reorder_position),
    .reorder_window      (reorder_window)
  );

  slot_tag_store u_tag_store (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (scan_en),
    .slot_position      (slot_position),
    .slot_window        (slot_window),
    .symbol             (symbol),
    .frame_first        (frame_first),
    .frame_last         (frame_last),
    .config_read        (config_read),
    .llr_scale          (llr_scale),
    .next_position      (next_position),
    .next_window        (next_window),
    .forward_step       (forward_step),
    .forward_first      (forward_first),
    .acquisition_step   (acquisition_step),
    .acquisition_first  (acquisition_first),
    .acquisition_last   (acquisition_last),
    .backward_step      (backward_step),
    .backward_first     (backward_first),
    .backward_last      (backward_last),
    .combiner_valid     (combiner_valid),
    .combiner_read      (combiner_read),
    .combiner_scale     (combiner_scale),
    .output_valid       (output_valid),
    .output_type        (output_type),
    .output_frame_start (output_frame_start)
  );

  subset_metric u_subset_metric (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .enable      (symbol),
    .sample      (word),
    .entry       (entry)
  );

  branch_metric_rf u_branch_rf (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_enable         (scan_en),
    .write_enable        (write_enable),
    .write_address       (write_address),
    .write_data          (entry),
    .forward_enable      (forward_step),
    .forward_address     (forward_address),
    .forward_data        (forward_entry),
    .acquisition_enable  (acquisition_step),
    .acquisition_address (acquisition_address),
    .acquisition_data    (acquisition_entry),
    .backward_enable     (backward_step),
    .backward_address    (backward_address),
    .backward_data       (backward_entry)
  );

  // Each recursion unit drives only the outputs of its own role.
  /* verilator lint_off PINCONNECTEMPTY */
  acs_recursion #(
    .FORWARD (1'b1),
    .HANDOFF (1'b0)
  ) u_forward (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_enable          (scan_en),
    .step                 (forward_step),
    .frame_first          (forward_first),
    .frame_last           (1'b0),
    .period_first         (1'b0),
    .entry                (forward_entry),
    .handoff_metrics      ('0),
    .handoff_restart      (1'b0),
    .handoff_restart_next (1'b0),
    .metrics              (),
    .restart              (),
    .restart_next         (),
    .step_metrics         (),
    .step_entry           (),
    .forward_diff         (forward_diff)
  );

  acs_recursion #(
    .FORWARD (1'b0),
    .HANDOFF (1'b0)
  ) u_acquisition (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_enable          (scan_en),
    .step                 (acquisition_step),
    .frame_first          (acquisition_first),
    .frame_last           (acquisition_last),
    .period_first         (reverse_first),
    .entry                (acquisition_entry),
    .handoff_metrics      ('0),
    .handoff_restart      (1'b0),
    .handoff_restart_next (1'b0),
    .metrics              (acquisition_metrics),
    .restart              (acquisition_restart),
    .restart_next         (acquisition_restart_next),
    .step_metrics         (),
    .step_entry           (),
    .forward_diff         ()
  );

  acs_recursion #(
    .FORWARD (1'b0),
    .HANDOFF (1'b1)
  ) u_backward (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_enable          (scan_en),
    .step                 (backward_step),
    .frame_first          (backward_first),
    .frame_last           (backward_last),
    .period_first         (reverse_first),
    .entry                (backward_entry),
    .handoff_metrics      (acquisition_metrics),
    .handoff_restart      (acquisition_restart),
    .handoff_restart_next (acquisition_restart_next),
    .metrics              (),
    .restart              (),
    .restart_next         (),
    .step_metrics         (backward_metrics),
    .step_entry           (combiner_entry),
    .forward_diff         ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  sram_forward_metric u_forward_metric (
    .clk        (clk),
    .rst_n      (rst_n),
    .window     (bank_window),
    .position   (bank_position),
    .write_data (forward_diff),
    .read_data  (stored_diff)
  );

  sram_sample_delay u_sample_delay (
    .clk          (clk),
    .rst_n        (rst_n),
    .slot_word    (slot_word),
    .write_slot   (sample_write_slot),
    .read_address (sample_read_address),
    .sample       (sample)
  );

  llr_combiner u_combiner (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (scan_en),
    .valid_in         (combiner_valid),
    .forward_diff     (stored_diff),
    .backward_metrics (backward_metrics),
    .entry            (combiner_entry),
    .sample           (sample),
    .scale            (combiner_scale),
    .llr              (llr)
  );

  sram_reorder u_reorder (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .symbol      (combiner_valid),
    .read        (combiner_read),
    .read_data   (sample[23:0]),
    .llr         (llr),
    .window      (reorder_window),
    .position    (reorder_position),
    .word        (reorder_word)
  );

  // output register, every field zero outside a valid slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_type_q <= 1'b0;
      out_frame_start_q <= 1'b0;
      out_llr_q <= '0;
    end else begin
      out_valid_q <= output_valid;
      out_type_q <= output_type;
      out_frame_start_q <= output_frame_start;
      out_llr_q <= reorder_word & {WORD_BITS{output_valid}};
    end
  end

  assign out_valid = out_valid_q;
  assign out_type = out_type_q;
  assign out_frame_start = out_frame_start_q;
  assign out_llr = out_llr_q;
  assign scan_out = '0;

endmodule
