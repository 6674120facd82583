// SRAM model, 32 words of 46 bits
module fakeram_32x46 (
  output reg [45:0] rd_out,
  input      [4:0]  addr_in,
  input             we_in,
  input      [45:0] wd_in,
  input             clk,
  input             ce_in
);

  localparam [45:0] IDLE_PATTERN = {23{2'b10}};

  reg [45:0] mem [0:31];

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
