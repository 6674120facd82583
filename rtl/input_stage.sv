// Input register and frame tracking
module input_stage (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] in_data,
  input  logic        in_valid,
  input  logic        in_type,
  input  logic        in_frame_start,

  input  logic [15:0] frame_length,

  // slot in the input register
  output logic [31:0] word,
  output logic        symbol,
  output logic        frame_first,
  output logic        frame_last,
  output logic        config_read,
  output logic        config_write,
  output logic        dropped,
  output logic        short_frame
);

  logic        valid_q;
  logic        type_q;
  logic        frame_start_q;
  logic [31:0] data_q;

  logic        frame_active_q;
  logic        frame_counted_q;
  logic [15:0] frame_remaining_q;

  logic        sample_word;
  logic        continuing;

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      type_q <= 1'b0;
      frame_start_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
      type_q <= in_type;
      frame_start_q <= in_frame_start;
    end
  end

  always_ff @(posedge clk)
    data_q <= in_data;

  assign word = data_q;

  // classify the slot
  assign sample_word = valid_q & ~type_q;
  assign config_read = valid_q & type_q & ~data_q[31];
  assign config_write = valid_q & type_q & data_q[31];

  assign frame_first = sample_word & frame_start_q;
  assign continuing = sample_word & ~frame_start_q & frame_active_q;
  assign symbol = frame_first | continuing;
  assign dropped = sample_word & ~frame_start_q & ~frame_active_q;

  // A start ends a running frame early only when that frame has a count limit.
  assign short_frame = frame_first & frame_active_q & frame_counted_q;

  assign frame_last = frame_first ? (frame_length == 16'd1) : (continuing & frame_counted_q & (frame_remaining_q == 16'd1));

  // frame state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_active_q <= 1'b0;
      frame_counted_q <= 1'b0;
      frame_remaining_q <= '0;
    end else if (frame_first) begin
      frame_active_q <= ~frame_last;
      frame_counted_q <= frame_length != '0;
      frame_remaining_q <= frame_length - 16'd1;
    end else if (continuing) begin
      frame_active_q <= ~frame_last;
      frame_remaining_q <= frame_remaining_q - 16'd1;
    end
  end

endmodule
