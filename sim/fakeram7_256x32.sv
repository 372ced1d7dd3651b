// Behavioral model of the 256x32 single-port SRAM macro.
module fakeram7_256x32 (
  output logic [31:0]  rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [31:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [31:0] words [256];

  // A read in a write cycle returns the word from before the write. rd_out holds while ce_in is low.
  always_ff @(posedge clk)
    if (ce_in) begin
      rd_out <= words[addr_in];
      if (we_in)
        words[addr_in] <= wd_in;
    end

endmodule
