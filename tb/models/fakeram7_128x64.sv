// SRAM model, 128 words of 64 bits
module fakeram7_128x64 (
  output reg [63:0] rd_out,
  input      [6:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  localparam [63:0] IDLE_PATTERN = {32{2'b10}};

  reg [63:0] mem [0:127];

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
