// Two-clock FIFO of 64 words on the fakeregfile_64x64 macro, with Gray pointers and a flush handshake.
module im2c_dual_clock_fifo_64x64 #(
  parameter int WIDTH = 64,                 // at most 64, the rest of the word is written 0
  parameter bit WRITE_ANSWERS_IN_RESET = 1'b0,
  parameter bit READ_ANSWERS_IN_RESET = 1'b0
) (
  input  logic             write_clk,
  input  logic             write_reset,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             write_drop,
  output logic             write_flush_event,
  input  logic             read_clk,
  input  logic             read_reset,
  input  logic             pop_enable,
  output logic             pop,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  output logic             read_drop,
  output logic             read_flush_event
);

  localparam int ADDR_WIDTH = 6;

  logic                  ram_wen;
  logic [ADDR_WIDTH-1:0] ram_waddr;
  logic [WIDTH-1:0]      ram_wdata;
  logic                  ram_ren;
  logic [ADDR_WIDTH-1:0] ram_raddr;
  logic [63:0]           ram_rdata;
  logic [ADDR_WIDTH:0]   write_gray;
  logic [ADDR_WIDTH:0]   read_gray;
  logic                  drop_toggle;
  logic                  write_flag;
  logic                  write_ack;
  logic                  read_flag;
  logic                  read_ack;

  im2c_fifo_write_side #(
    .ADDR_WIDTH      (ADDR_WIDTH),
    .WIDTH           (WIDTH),
    .ANSWER_IN_RESET (WRITE_ANSWERS_IN_RESET)
  ) u_write (
    .clk         (write_clk),
    .reset       (write_reset),
    .push        (push),
    .push_data   (push_data),
    .drop        (write_drop),
    .drop_toggle (drop_toggle),
    .flush_event (write_flush_event),
    .ram_wen     (ram_wen),
    .ram_waddr   (ram_waddr),
    .ram_wdata   (ram_wdata),
    .write_gray  (write_gray),
    .read_gray   (read_gray),
    .flag        (write_flag),
    .ack         (write_ack),
    .far_flag    (read_flag),
    .far_ack     (read_ack)
  );

  im2c_fifo_read_side #(
    .ADDR_WIDTH      (ADDR_WIDTH),
    .WIDTH           (WIDTH),
    .ANSWER_IN_RESET (READ_ANSWERS_IN_RESET)
  ) u_read (
    .clk         (read_clk),
    .reset       (read_reset),
    .pop_enable  (pop_enable),
    .pop         (pop),
    .read_valid  (read_valid),
    .read_data   (read_data),
    .drop        (read_drop),
    .flush_event (read_flush_event),
    .ram_ren     (ram_ren),
    .ram_raddr   (ram_raddr),
    .ram_rdata   (ram_rdata[WIDTH-1:0]),
    .read_gray   (read_gray),
    .write_gray  (write_gray),
    .drop_toggle (drop_toggle),
    .flag        (read_flag),
    .ack         (read_ack),
    .far_flag    (write_flag),
    .far_ack     (write_ack)
  );

  im2c_dual_clock_ram_64x64 u_ram (
    .wclk  (write_clk),
    .wen   (ram_wen),
    .waddr (ram_waddr),
    .wdata (64'(ram_wdata)),
    .rclk  (read_clk),
    .ren   (ram_ren),
    .raddr (ram_raddr),
    .rdata (ram_rdata)
  );

endmodule
