// Delay line of 0 to 127 TX pairs on a two-clock macro with both ports on one clock.
module im2c_delay_line (
  input  logic        clk,
  input  logic        reset,
  input  logic        restart,
  input  logic [6:0]  delay,          // taken at reset and at restart
  input  logic        in_valid,       // pairs at least 6 cycles apart
  input  logic [63:0] in_data,
  input  logic [31:0] in_count,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic [31:0] out_count       // in_count of the pair that entered with out_data
);

  logic        start;
  logic [6:0]  zeros_left;
  logic [6:0]  zeros_left_q;
  logic [6:0]  write_pointer_q;
  logic [6:0]  delay_q;
  logic        ram_wen_q;
  logic [6:0]  ram_waddr_q;
  logic [63:0] ram_wdata_q;
  logic        ram_ren_q;
  logic [6:0]  ram_raddr_q;
  logic [63:0] ram_rdata;
  logic [63:0] landing_q;
  logic        zero_1_q;
  logic        zero_2_q;
  logic        zero_3_q;
  logic        zero_4_q;
  logic        valid_3_q;
  logic        valid_4_q;

  // A pair that arrives with restart is the first of the new line, pair j = 0.
  assign start = reset || restart;
  assign zeros_left = start ? delay : zeros_left_q;

  // STAGE 1: WRITE REGISTERS
  always_ff @(posedge clk) begin
    ram_wen_q <= in_valid && !reset;
    if (in_valid) begin
      ram_waddr_q <= start ? 7'd0 : write_pointer_q;
      ram_wdata_q <= in_data;
      zero_1_q <= zeros_left != 7'd0;
      out_count <= in_count;
    end
    if (start) begin
      delay_q <= delay;
      write_pointer_q <= {6'd0, in_valid};
    end else if (in_valid) begin
      write_pointer_q <= write_pointer_q + 7'd1;
    end
    if (in_valid && zeros_left != 7'd0) begin
      zeros_left_q <= zeros_left - 7'd1;
    end else begin
      zeros_left_q <= zeros_left;
    end
  end

  // STAGE 2: READ REGISTERS
  // The read follows the write by one edge, so a delay of 0 reads the word just written.
  always_ff @(posedge clk) begin
    ram_ren_q <= ram_wen_q && !start;
    ram_raddr_q <= ram_waddr_q - delay_q;
    zero_2_q <= zero_1_q;
  end

  im2c_dual_clock_ram_128x64 u_ram (
    .wclk  (clk),
    .wen   (ram_wen_q),
    .waddr (ram_waddr_q),
    .wdata (ram_wdata_q),
    .rclk  (clk),
    .ren   (ram_ren_q),
    .raddr (ram_raddr_q),
    .rdata (ram_rdata)
  );

  // STAGES 3 TO 5: MACRO READ, LANDING, ZERO FILL
  always_ff @(posedge clk) begin
    valid_3_q <= ram_ren_q && !start;
    zero_3_q <= zero_2_q;
    landing_q <= ram_rdata;
    valid_4_q <= valid_3_q && !start;
    zero_4_q <= zero_3_q;
    out_valid <= valid_4_q && !start;
    out_data <= zero_4_q ? 64'd0 : landing_q;
  end

endmodule
