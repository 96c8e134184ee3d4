// Capture: ping-pong blocks of TX pairs, paired RX samples and regressor values for adaptation.
module im2c_capture (
  input  logic         clk,            // clk_core, macros and their address and enable registers
  input  logic         write_clk,      // gated clock of the write side
  input  logic         reset,
  input  logic         restart,
  input  logic         stop,           // kernel stopped, nothing left in flight
  input  logic         start,          // with the pair_valid of pair 0 of the block
  input  logic         start_half,
  input  logic [31:0]  start_index,    // RX index m of the first sample and regressor value
  input  logic         pair_valid,
  input  logic [63:0]  pair_data,
  input  logic         paired_valid,
  input  logic [31:0]  paired_data,
  input  logic [31:0]  paired_index,
  input  logic         r_valid,
  input  logic [17:0]  r_data,
  input  logic [31:0]  r_index,
  output logic         busy,
  output logic         done,
  input  logic         read_half,      // half that the update reads
  input  logic         read_tx,
  input  logic         read_rx,
  input  logic         read_reg,
  input  logic [7:0]   read_address,
  output logic [127:0] tx_rdata_0,
  output logic [127:0] tx_rdata_1,
  output logic [31:0]  rx_rdata_0,
  output logic [31:0]  rx_rdata_1,
  output logic [31:0]  reg_rdata_0,
  output logic [31:0]  reg_rdata_1
);

  // WRITE SIDE STATE
  logic        active;
  logic        write_half;
  logic [31:0] base_index;
  logic        odd_pair;
  logic [63:0] even_pair;
  logic [8:0]  tx_count;
  logic [8:0]  rx_count;
  logic [8:0]  reg_count;
  logic [31:0] rx_offset;
  logic [31:0] reg_offset;
  logic        tx_write;
  logic        rx_write;
  logic        reg_write;
  logic        tx_complete;
  logic        rx_complete;
  logic        reg_complete;
  logic        abort;

  assign rx_offset = paired_index - base_index;
  assign reg_offset = r_index - base_index;
  assign tx_complete = tx_count[8];
  assign rx_complete = rx_count[8];
  assign reg_complete = reg_count[8];
  assign abort = stop & ~(tx_complete & rx_complete & reg_complete);

  assign tx_write = active & ~restart & pair_valid & odd_pair & ~tx_complete;
  assign rx_write = active & ~restart & paired_valid & (rx_offset[31:8] == 24'd0);
  assign reg_write = active & ~restart & r_valid & (reg_offset[31:8] == 24'd0);

  always_ff @(posedge write_clk) begin
    if (reset | restart) begin
      active <= 1'b0;
      done <= 1'b0;
      odd_pair <= 1'b0;
      tx_count <= 9'd0;
      rx_count <= 9'd0;
      reg_count <= 9'd0;
    end else if (start) begin
      active <= 1'b1;
      done <= 1'b0;
      odd_pair <= 1'b1;
      tx_count <= 9'd0;
      rx_count <= 9'd0;
      reg_count <= 9'd0;
    end else begin
      done <= active & ~done & tx_complete & rx_complete & reg_complete;
      if (done | abort) begin
        active <= 1'b0;
      end
      if (active & pair_valid & ~tx_complete) begin
        odd_pair <= ~odd_pair;
      end
      if (tx_write) begin
        tx_count <= tx_count + 9'd1;
      end
      if (rx_write) begin
        rx_count <= rx_count + 9'd1;
      end
      if (reg_write) begin
        reg_count <= reg_count + 9'd1;
      end
    end
  end

  always_ff @(posedge write_clk) begin
    if (start) begin
      write_half <= start_half;
      base_index <= start_index;
      even_pair <= pair_data;
    end else if (active & pair_valid & ~odd_pair) begin
      even_pair <= pair_data;
    end
  end

  assign busy = active;

  // WRITE DATA
  // These drive the data pins of both halves; the enables pick the half. A macro takes its word
  // at the edge after the write cycle, so the registers load in every cycle.
  logic [127:0] tx_wdata;
  logic [31:0]  rx_wdata;
  logic [31:0]  reg_wdata;

  always_ff @(posedge write_clk) begin
    tx_wdata <= {pair_data, even_pair};
    rx_wdata <= paired_data;
    reg_wdata <= {{14{r_data[17]}}, r_data};
  end

  // MACRO ADDRESS AND ENABLES
  // These sit on the ungated clock beside the macros, because the update
  // reads a half long after the capture gate has closed. A half is written
  // while a capture owns it and read by the update otherwise.
  logic [1:0] owned;
  logic [1:0] tx_ce;
  logic [1:0] tx_we;
  logic [7:0] tx_addr [2];
  logic [1:0] rx_ce;
  logic [1:0] rx_we;
  logic [7:0] rx_addr [2];
  logic [1:0] reg_ce;
  logic [1:0] reg_we;
  logic [7:0] reg_addr [2];

  assign owned[0] = active & ~write_half;
  assign owned[1] = active & write_half;

  always_ff @(posedge clk) begin
    if (reset) begin
      tx_ce <= 2'b00;
      tx_we <= 2'b00;
      rx_ce <= 2'b00;
      rx_we <= 2'b00;
      reg_ce <= 2'b00;
      reg_we <= 2'b00;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (owned[h]) begin
          tx_ce[h] <= tx_write;
          tx_we[h] <= tx_write;
          rx_ce[h] <= rx_write;
          rx_we[h] <= rx_write;
          reg_ce[h] <= reg_write;
          reg_we[h] <= reg_write;
        end else begin
          tx_ce[h] <= read_tx & (read_half == 1'(h));
          tx_we[h] <= 1'b0;
          rx_ce[h] <= read_rx & (read_half == 1'(h));
          rx_we[h] <= 1'b0;
          reg_ce[h] <= read_reg & (read_half == 1'(h));
          reg_we[h] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      tx_addr[h] <= owned[h] ? tx_count[7:0] : read_address;
      rx_addr[h] <= owned[h] ? rx_offset[7:0] : read_address;
      reg_addr[h] <= owned[h] ? reg_offset[7:0] : read_address;
    end
  end

  // MACROS
  im2c_sram_256x128 u_tx_buf_0 (
    .clk   (clk),
    .ce    (tx_ce[0]),
    .we    (tx_we[0]),
    .addr  (tx_addr[0]),
    .wdata (tx_wdata),
    .rdata (tx_rdata_0)
  );

  im2c_sram_256x128 u_tx_buf_1 (
    .clk   (clk),
    .ce    (tx_ce[1]),
    .we    (tx_we[1]),
    .addr  (tx_addr[1]),
    .wdata (tx_wdata),
    .rdata (tx_rdata_1)
  );

  im2c_sram_256x32 u_rx_buf_0 (
    .clk   (clk),
    .ce    (rx_ce[0]),
    .we    (rx_we[0]),
    .addr  (rx_addr[0]),
    .wdata (rx_wdata),
    .rdata (rx_rdata_0)
  );

  im2c_sram_256x32 u_rx_buf_1 (
    .clk   (clk),
    .ce    (rx_ce[1]),
    .we    (rx_we[1]),
    .addr  (rx_addr[1]),
    .wdata (rx_wdata),
    .rdata (rx_rdata_1)
  );

  im2c_sram_256x32 u_reg_buf_0 (
    .clk   (clk),
    .ce    (reg_ce[0]),
    .we    (reg_we[0]),
    .addr  (reg_addr[0]),
    .wdata (reg_wdata),
    .rdata (reg_rdata_0)
  );

  im2c_sram_256x32 u_reg_buf_1 (
    .clk   (clk),
    .ce    (reg_ce[1]),
    .we    (reg_we[1]),
    .addr  (reg_addr[1]),
    .wdata (reg_wdata),
    .rdata (reg_rdata_1)
  );

endmodule
