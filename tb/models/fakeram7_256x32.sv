// SRAM model, 256 words of 32 bits
module fakeram7_256x32 (
  output reg [31:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [31:0] wd_in,
  input             clk,
  input             ce_in
);

  localparam [31:0] IDLE_PATTERN = {16{2'b10}};

  reg [31:0] mem [0:255];

  // read the old word, then write the new one
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      // Alternate two fixed patterns while the macro is disabled, so that a
      // design that uses a read it did not enable sees wrong data.
      if (rd_out == IDLE_PATTERN)
        rd_out <= ~IDLE_PATTERN;
      else
        rd_out <= IDLE_PATTERN;
    end
  end

endmodule
