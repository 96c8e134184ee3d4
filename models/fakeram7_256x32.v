// Behavioural model of the fakeram7_256x32 single-port SRAM with the pins of its LEF.
module fakeram7_256x32 (
  clk,
  ce_in,
  we_in,
  addr_in,
  wd_in,
  rd_out
);

  input          clk;
  input          ce_in;
  input          we_in;
  input  [7:0]   addr_in;
  input  [31:0] wd_in;
  output [31:0] rd_out;

  reg    [31:0] memory [0:255];
  reg    [31:0] rd_out;

  // A write replaces the word. Every access with ce_in high returns the word held before the
  // edge; in a cycle after an edge without an access rd_out is unknown, as in the kit's model.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
