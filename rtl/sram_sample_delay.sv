// Sample delay banks
module sram_sample_delay (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] slot_word,

  // slot written and address read by the next access
  input  logic [8:0]  write_slot,
  input  logic [7:0]  read_address,

  output logic [31:0] sample
);

  logic [31:0] write_data_q;
  logic [1:0]  write_q;
  logic [7:0]  address_q [2];
  logic        read_bank_q;
  logic [31:0] bank_data [2];

  always_ff @(posedge clk)
    write_data_q <= slot_word;

  // Slots alternate between the banks, and the slot read is always of the
  // other parity, so each bank does one access per cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      address_q[0] <= '0;
      address_q[1] <= '0;
      read_bank_q <= 1'b0;
    end else begin
      write_q[0] <= ~write_slot[0];
      write_q[1] <= write_slot[0];
      address_q[0] <= write_slot[0] ? read_address : write_slot[8:1];
      address_q[1] <= write_slot[0] ? write_slot[8:1] : read_address;
      read_bank_q <= write_q[0];
    end
  end

  fakeram7_256x32 u_sample_bank0 (
    .rd_out  (bank_data[0]),
    .addr_in (address_q[0]),
    .we_in   (write_q[0]),
    .wd_in   (write_data_q),
    .clk     (clk),
    .ce_in   (1'b1)
  );

  fakeram7_256x32 u_sample_bank1 (
    .rd_out  (bank_data[1]),
    .addr_in (address_q[1]),
    .we_in   (write_q[1]),
    .wd_in   (write_data_q),
    .clk     (clk),
    .ce_in   (1'b1)
  );

  assign sample = bank_data[read_bank_q];

endmodule
