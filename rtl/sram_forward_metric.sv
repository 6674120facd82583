// Forward metric banks
module sram_forward_metric
  import limonite_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // window parity and position of the forward unit's write
  input  logic                           window,
  input  logic [POSITION_BITS-1:0]       position,

  input  logic [7*FORWARD_DIFF_BITS-1:0] write_data,
  output logic [7*FORWARD_DIFF_BITS-1:0] read_data
);

  localparam logic [POSITION_BITS-1:0] LAST_POSITION = POSITION_BITS'(WINDOW - 1);

  logic [POSITION_BITS-1:0] reverse_position;
  logic [1:0]  write_q;
  logic [6:0]  address_q [2];
  logic        read_bank_q;
  logic [63:0] bank_data [2];

  assign reverse_position = LAST_POSITION - position;

  // The bank of the window's parity is written in natural order while the
  // other is read in reverse order for the combiner.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      address_q[0] <= '0;
      address_q[1] <= '0;
      read_bank_q <= 1'b0;
    end else begin
      write_q[0] <= ~window;
      write_q[1] <= window;
      address_q[0] <= 7'(window ? reverse_position : position);
      address_q[1] <= 7'(window ? position : reverse_position);
      read_bank_q <= write_q[0];
    end
  end

  fakeram7_128x64 u_forward_bank0 (
    .rd_out  (bank_data[0]),
    .addr_in (address_q[0]),
    .we_in   (write_q[0]),
    .wd_in   ({1'b0, write_data}),
    .clk     (clk),
    .ce_in   (1'b1)
  );

  fakeram7_128x64 u_forward_bank1 (
    .rd_out  (bank_data[1]),
    .addr_in (address_q[1]),
    .we_in   (write_q[1]),
    .wd_in   ({1'b0, write_data}),
    .clk     (clk),
    .ce_in   (1'b1)
  );

  assign read_data = bank_data[read_bank_q][7*FORWARD_DIFF_BITS-1:0];

endmodule
