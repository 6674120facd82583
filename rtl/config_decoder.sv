// Configuration registers
module config_decoder
  import limonite_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // slot in the input register
  input  logic [31:0] word,
  input  logic        config_read,
  input  logic        config_write,
  input  logic        dropped,
  input  logic        short_frame,

  output logic [15:0] frame_length,
  output logic [3:0]  llr_scale,

  // sample, or the read data in its place, one cycle later
  output logic [31:0] slot_word
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_WINDOW = 8'h01;
  localparam logic [7:0] ADDRESS_FRAME_LENGTH = 8'h02;
  localparam logic [7:0] ADDRESS_LLR_SCALE = 8'h03;
  localparam logic [7:0] ADDRESS_STATUS = 8'h04;
  localparam logic [7:0] ADDRESS_DROP_COUNT = 8'h05;

  logic [7:0]  address;
  logic [15:0] write_data;
  logic        access;
  logic        bad_address;

  logic        write_frame_length;
  logic        write_llr_scale;
  logic        write_status;
  logic        write_drop_count;

  logic [15:0] frame_length_q;
  logic [3:0]  llr_scale_q;
  logic [2:0]  status_q;
  logic [15:0] drop_count_q;
  logic [31:0] slot_word_q;

  logic        status_change;
  logic        drop_count_change;
  logic [15:0] read_value;

  logic        frame_length_clk;
  logic        llr_scale_clk;
  logic        status_clk;
  logic        drop_count_clk;

  // decode the word
  assign address = word[23:16];
  assign write_data = word[15:0];
  assign access = config_read | config_write;
  assign bad_address = access & (address > ADDRESS_DROP_COUNT);

  assign write_frame_length = config_write & (address == ADDRESS_FRAME_LENGTH);
  assign write_llr_scale = config_write & (address == ADDRESS_LLR_SCALE);
  assign write_status = config_write & (address == ADDRESS_STATUS);
  assign write_drop_count = config_write & (address == ADDRESS_DROP_COUNT);

  assign status_change = dropped | short_frame | bad_address | write_status;
  assign drop_count_change = dropped | write_drop_count;

  // gate each register by its own update
  clock_gate #(.DRIVE(2)) u_frame_length_gate (
    .clk         (clk),
    .enable      (write_frame_length | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (frame_length_clk)
  );

  clock_gate #(.DRIVE(1)) u_llr_scale_gate (
    .clk         (clk),
    .enable      (write_llr_scale | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (llr_scale_clk)
  );

  clock_gate #(.DRIVE(1)) u_status_gate (
    .clk         (clk),
    .enable      (status_change | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (status_clk)
  );

  clock_gate #(.DRIVE(2)) u_drop_count_gate (
    .clk         (clk),
    .enable      (drop_count_change | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (drop_count_clk)
  );

  // registers
  always_ff @(posedge frame_length_clk) begin
    if (!rst_n)
      frame_length_q <= FRAME_LENGTH_RESET;
    else
      frame_length_q <= write_data;
  end

  always_ff @(posedge llr_scale_clk) begin
    if (!rst_n)
      llr_scale_q <= LLR_SCALE_RESET;
    else
      llr_scale_q <= write_data[3:0];
  end

  // A slot is either a symbol or a word, so a clear never meets a set.
  always_ff @(posedge status_clk) begin
    if (!rst_n)
      status_q <= '0;
    else if (write_status)
      status_q <= status_q & ~write_data[2:0];
    else
      status_q <= status_q | {bad_address, short_frame, dropped};
  end

  always_ff @(posedge drop_count_clk) begin
    if (!rst_n)
      drop_count_q <= '0;
    else if (write_drop_count)
      drop_count_q <= '0;
    else if (drop_count_q != 16'hFFFF)
      drop_count_q <= drop_count_q + 16'd1;
  end

  assign frame_length = frame_length_q;
  assign llr_scale = llr_scale_q;

  // read multiplexer
  always_comb begin
    case (address)
      ADDRESS_ID:           read_value = ID_VALUE;
      ADDRESS_WINDOW:       read_value = 16'(WINDOW);
      ADDRESS_FRAME_LENGTH: read_value = frame_length_q;
      ADDRESS_LLR_SCALE:    read_value = {12'h000, llr_scale_q};
      ADDRESS_STATUS:       read_value = {13'h0000, status_q};
      ADDRESS_DROP_COUNT:   read_value = drop_count_q;
      default:              read_value = '0;
    endcase
  end

  // put the read data in place of the sample
  always_ff @(posedge clk)
    slot_word_q <= config_read ? {8'h00, address, read_value} : word;

  assign slot_word = slot_word_q;

endmodule
