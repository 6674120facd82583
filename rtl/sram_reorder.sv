// LLR reorder banks
module sram_reorder
  import limonite_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_enable,

  // combiner inputs of the slot, and the read data below its zero top byte
  input  logic                           symbol,
  input  logic                           read,
  input  logic [23:0]                    read_data,

  input  logic [LLR_COUNT*LLR_BITS-1:0]  llr,

  // window parity and position of the output's read
  input  logic                           window,
  input  logic [POSITION_BITS-1:0]       position,

  output logic [LLR_COUNT*LLR_BITS-1:0]  word
);

  localparam int WORD_BITS = LLR_COUNT * LLR_BITS;
  localparam int READ_DATA_BITS = 24;
  localparam logic [POSITION_BITS-1:0] LAST_POSITION = POSITION_BITS'(WINDOW - 1);

  logic [COMBINER_DEPTH-1:0] valid_q;
  logic [COMBINER_DEPTH-1:0] read_q;
  logic [READ_DATA_BITS-1:0] read_data_q [COMBINER_DEPTH];
  logic [POSITION_BITS-1:0]  reverse_position;
  logic [WORD_BITS-1:0]      word_q;
  logic                      word_clk;

  logic [1:0]                write_q;
  logic [4:0]                address_q [2];
  logic                      read_pair_q;
  logic [45:0]               bank_data [4];

  // slot flags along the combiner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      read_q <= '0;
    end else begin
      valid_q <= {valid_q[COMBINER_DEPTH-2:0], symbol | read};
      read_q <= {read_q[COMBINER_DEPTH-2:0], read};
    end
  end

  // Hold a read's data beside the combiner, which has no use for it.
  for (genvar stage = 0; stage < COMBINER_DEPTH; stage++) begin : g_read_data
    logic                      stage_read;
    logic [READ_DATA_BITS-1:0] stage_data;
    logic                      stage_clk;
    logic [READ_DATA_BITS-1:0] data_q;

    if (stage == 0) begin : g_first
      assign stage_read = read;
      assign stage_data = read_data;
    end else begin : g_next
      assign stage_read = read_q[stage - 1];
      assign stage_data = read_data_q[stage - 1];
    end

    clock_gate #(.DRIVE(3)) u_gate (
      .clk         (clk),
      .enable      (stage_read | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk)
      data_q <= stage_data;

    assign read_data_q[stage] = data_q;
  end

  // word to write, LLRs or read data
  clock_gate #(.DRIVE(8)) u_word_gate (
    .clk         (clk),
    .enable      (valid_q[COMBINER_DEPTH-1] | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk)
    word_q <= read_q[COMBINER_DEPTH-1] ? WORD_BITS'(read_data_q[COMBINER_DEPTH-1]) : llr;

  assign reverse_position = LAST_POSITION - position;

  // The combiner writes one pair in reverse order while the output reads the
  // other in natural order.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      address_q[0] <= '0;
      address_q[1] <= '0;
      read_pair_q <= 1'b0;
    end else begin
      write_q[0] <= window;
      write_q[1] <= ~window;
      address_q[0] <= 5'(window ? reverse_position : position);
      address_q[1] <= 5'(window ? position : reverse_position);
      read_pair_q <= write_q[0];
    end
  end

  // pair 0
  fakeram_32x46 u_reorder_bank0 (
    .rd_out  (bank_data[0]),
    .addr_in (address_q[0]),
    .we_in   (write_q[0]),
    .wd_in   (word_q[45:0]),
    .clk     (clk),
    .ce_in   (1'b1)
  );

  fakeram_32x46 u_reorder_bank1 (
    .rd_out  (bank_data[1]),
    .addr_in (address_q[0]),
    .we_in   (write_q[0]),
    .wd_in   (46'(word_q[WORD_BITS-1:46])),
    .clk     (clk),
    .ce_in   (1'b1)
  );

  // pair 1
  fakeram_32x46 u_reorder_bank2 (
    .rd_out  (bank_data[2]),
    .addr_in (address_q[1]),
    .we_in   (write_q[1]),
    .wd_in   (word_q[45:0]),
    .clk     (clk),
    .ce_in   (1'b1)
  );

  fakeram_32x46 u_reorder_bank3 (
    .rd_out  (bank_data[3]),
    .addr_in (address_q[1]),
    .we_in   (write_q[1]),
    .wd_in   (46'(word_q[WORD_BITS-1:46])),
    .clk     (clk),
    .ce_in   (1'b1)
  );

  assign word = read_pair_q ? {bank_data[3][WORD_BITS-47:0], bank_data[2]} : {bank_data[1][WORD_BITS-47:0], bank_data[0]};

endmodule
