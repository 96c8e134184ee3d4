// Capture abort and capture gate when the kernel stops streaming in mid-capture.
module probe_capture_gate;
  timeunit 1ps;
  timeprecision 1ps;
  import im2c_tb_map_pkg::*;

  localparam int CORE_RESET_CYCLES = 64;
  localparam int TX_RESET_CYCLES   = 8;
  localparam int RX_RESET_CYCLES   = 8;
  localparam int TX_PERIOD_PS      = 8138;
  localparam int RX_PERIOD_PS      = 16276;
  localparam int ENABLE_LIMIT      = 19;     // enable low at most this many edges after edge 0
  localparam int ENABLE_FLOOR      = 3;
  localparam int CLOSED_CYCLES     = 2000;   // stopped window in which the gate must stay closed
  localparam int OFFSETS           = 8;      // stop offsets in one run, one clk_core edge apart

  // CLOCKS
  int   core_period_ps;
  int   tx_period_ps;
  int   rx_period_ps;
  int   core_phase_ps;
  int   tx_phase_ps;
  int   rx_phase_ps;
  logic clk_core;
  logic clk_tx;
  logic clk_rx;

  im2c_tb_clock u_core_clock (.period_ps(core_period_ps), .phase_ps(core_phase_ps), .clk(clk_core));
  im2c_tb_clock u_tx_clock   (.period_ps(tx_period_ps),   .phase_ps(tx_phase_ps),   .clk(clk_tx));
  im2c_tb_clock u_rx_clock   (.period_ps(rx_period_ps),   .phase_ps(rx_phase_ps),   .clk(clk_rx));

  // PORTS
  logic        rst_core_n;
  logic        rst_tx_n;
  logic        rst_rx_n;
  logic        tx_tvalid;
  logic [63:0] tx_tdata;
  logic        rx_in_tvalid;
  logic [31:0] rx_in_tdata;
  logic        rx_out_tvalid;
  logic [31:0] rx_out_tdata;
  logic        msg_in_tvalid;
  logic        msg_in_tready;
  logic [31:0] msg_in_tdata;
  logic        msg_in_tlast;
  logic        msg_out_tvalid;
  logic        msg_out_tready;
  logic [31:0] msg_out_tdata;
  logic        msg_out_tlast;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  im2c dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_tx        (clk_tx),
    .rst_tx_n      (rst_tx_n),
    .clk_rx        (clk_rx),
    .rst_rx_n      (rst_rx_n),
    .tx_tvalid     (tx_tvalid),
    .tx_tdata      (tx_tdata),
    .rx_in_tvalid  (rx_in_tvalid),
    .rx_in_tdata   (rx_in_tdata),
    .rx_out_tvalid (rx_out_tvalid),
    .rx_out_tdata  (rx_out_tdata),
    .msg_in_tvalid (msg_in_tvalid),
    .msg_in_tready (msg_in_tready),
    .msg_in_tdata  (msg_in_tdata),
    .msg_in_tlast  (msg_in_tlast),
    .msg_out_tvalid(msg_out_tvalid),
    .msg_out_tready(msg_out_tready),
    .msg_out_tdata (msg_out_tdata),
    .msg_out_tlast (msg_out_tlast),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  im2c_tb_stream_source #(.WIDTH(64)) u_tx (.clk(clk_tx), .rst_n(rst_tx_n), .tvalid(tx_tvalid), .tdata(tx_tdata));
  im2c_tb_stream_source #(.WIDTH(32)) u_rx (.clk(clk_rx), .rst_n(rst_rx_n), .tvalid(rx_in_tvalid), .tdata(rx_in_tdata));
  im2c_tb_stream_sink #(.WIDTH(32)) u_out (.clk(clk_rx), .rst_n(rst_rx_n), .tvalid(rx_out_tvalid), .tdata(rx_out_tdata));

  im2c_tb_msg_port u_msg (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .msg_in_tvalid (msg_in_tvalid),
    .msg_in_tready (msg_in_tready),
    .msg_in_tdata  (msg_in_tdata),
    .msg_in_tlast  (msg_in_tlast),
    .msg_out_tvalid(msg_out_tvalid),
    .msg_out_tready(msg_out_tready),
    .msg_out_tdata (msg_out_tdata),
    .msg_out_tlast (msg_out_tlast)
  );

  // INTERNAL TAPS
  // A name that the design does not have stops the build, so no tap can read a floating value.
  // Netlist flops have only QN, and synthesis keeps every register in its own polarity.
  logic        tap_enable;                // ENA of the capture clock gate cell
  logic        tap_gated_clock;
  logic        tap_active;                // u_capture.active
  logic        tap_done;
  logic        tap_restart;               // u_control.restart_q
  logic [3:0]  tap_control;               // u_control.control_q
  logic [15:0] tap_base;                  // u_capture.base_index, j / 2 of the capture start
  logic [8:0]  tap_tx_count;              // RTL only, as are the taps below
  logic [8:0]  tap_rx_count;
  logic [8:0]  tap_reg_count;
  logic        tap_pair_valid;
  logic        tap_pair_taken;            // pair_valid while stream_q is high
  logic        tap_core_reset;
  logic [4:0]  tap_gates;                 // ENA of the five regional gates
  bit          rtl_taps;

`ifdef PROBE_NETLIST
  assign tap_enable = dut.\u_cg_capture.u_icg .ENA;
  assign tap_gated_clock = dut.\u_cg_capture.u_icg .GCLK;
  assign tap_active = ~dut.\u_capture.active$_SDFFE_PP0P_ .QN;
  assign tap_done = ~dut.\u_capture.done$_SDFF_PP0_ .QN;
  assign tap_restart = ~dut.\u_control.restart_q$_SDFF_PP0_ .QN;
  assign tap_control[0] = ~dut.\u_control.control_q[0]$_SDFFE_PP0P_ .QN;
  assign tap_control[1] = ~dut.\u_control.control_q[1]$_SDFFE_PP0P_ .QN;
  assign tap_control[2] = ~dut.\u_control.control_q[2]$_SDFFE_PP0P_ .QN;
  assign tap_control[3] = ~dut.\u_control.control_q[3]$_SDFFE_PP0P_ .QN;
  assign tap_base[0] = ~dut.\u_capture.base_index[0]$_DFFE_PP_ .QN;
  assign tap_base[1] = ~dut.\u_capture.base_index[1]$_DFFE_PP_ .QN;
  assign tap_base[2] = ~dut.\u_capture.base_index[2]$_DFFE_PP_ .QN;
  assign tap_base[3] = ~dut.\u_capture.base_index[3]$_DFFE_PP_ .QN;
  assign tap_base[4] = ~dut.\u_capture.base_index[4]$_DFFE_PP_ .QN;
  assign tap_base[5] = ~dut.\u_capture.base_index[5]$_DFFE_PP_ .QN;
  assign tap_base[6] = ~dut.\u_capture.base_index[6]$_DFFE_PP_ .QN;
  assign tap_base[7] = ~dut.\u_capture.base_index[7]$_DFFE_PP_ .QN;
  assign tap_base[8] = ~dut.\u_capture.base_index[8]$_DFFE_PP_ .QN;
  assign tap_base[9] = ~dut.\u_capture.base_index[9]$_DFFE_PP_ .QN;
  assign tap_base[10] = ~dut.\u_capture.base_index[10]$_DFFE_PP_ .QN;
  assign tap_base[11] = ~dut.\u_capture.base_index[11]$_DFFE_PP_ .QN;
  assign tap_base[12] = ~dut.\u_capture.base_index[12]$_DFFE_PP_ .QN;
  assign tap_base[13] = ~dut.\u_capture.base_index[13]$_DFFE_PP_ .QN;
  assign tap_base[14] = ~dut.\u_capture.base_index[14]$_DFFE_PP_ .QN;
  assign tap_base[15] = ~dut.\u_capture.base_index[15]$_DFFE_PP_ .QN;
  assign tap_tx_count = '0;
  assign tap_rx_count = '0;
  assign tap_reg_count = '0;
  assign tap_pair_valid = 1'b0;
  assign tap_pair_taken = 1'b0;
  assign tap_core_reset = 1'b0;
  assign tap_gates = '0;
  assign rtl_taps = 0;
`else
  assign tap_enable = dut.u_cg_capture.u_icg.ENA;
  assign tap_gated_clock = dut.u_cg_capture.u_icg.GCLK;
  assign tap_active = dut.u_capture.active;
  assign tap_done = dut.u_capture.done;
  assign tap_restart = dut.u_control.restart_q;
  assign tap_control = dut.u_control.control_q;
  assign tap_base = dut.u_capture.base_index[15:0];
  assign tap_tx_count = dut.u_capture.tx_count;
  assign tap_rx_count = dut.u_capture.rx_count;
  assign tap_reg_count = dut.u_capture.reg_count;
  assign tap_pair_valid = dut.pair_valid;
  assign tap_pair_taken = dut.pair_valid & dut.u_control.stream_q;
  assign tap_core_reset = dut.core_reset;
  assign tap_gates = {dut.u_cg_adapt.u_icg.ENA, dut.u_cg_capture.u_icg.ENA, dut.u_cg_kernel.u_icg.ENA,
                      dut.u_cg_filter1.u_icg.ENA, dut.u_cg_filter0.u_icg.ENA};
  assign rtl_taps = 1;
`endif

  trace_ports u_trace (
    .clk_core       (clk_core),
    .clk_tx         (clk_tx),
    .clk_rx         (clk_rx),
    .tx_tvalid      (tx_tvalid),
    .tx_tdata       (tx_tdata),
    .rx_in_tvalid   (rx_in_tvalid),
    .rx_in_tdata    (rx_in_tdata),
    .rx_out_tvalid  (rx_out_tvalid),
    .rx_out_tdata   (rx_out_tdata),
    .msg_in_tvalid  (msg_in_tvalid),
    .msg_in_tready  (msg_in_tready),
    .msg_in_tdata   (msg_in_tdata),
    .msg_in_tlast   (msg_in_tlast),
    .msg_out_tvalid (msg_out_tvalid),
    .msg_out_tready (msg_out_tready),
    .msg_out_tdata  (msg_out_tdata),
    .msg_out_tlast  (msg_out_tlast),
    .capture_active (tap_active),
    .capture_done   (tap_done),
    .restart        (tap_restart),
    .capture_enable (tap_enable)
  );

  // RUN STATE
  string  mode;
  string  stop_kind;
  int     stop_at;                     // edges from the capture start to the stop, 1800 is about pair 245
  int     errors;
  bit     finished;
  longint watchdog_ps;

  function automatic void miss(string text);
    if (errors < 40)
      $display("MISS t=%0t ns probe: %s", $time / 1000, text);
    errors++;
  endfunction

  function automatic void expect_value(string what, longint expected, longint actual);
    if (expected != actual)
      miss($sformatf("%s: expected %0d (0x%0h), got %0d (0x%0h)", what, expected, expected, actual, actual));
    else
      $display("ok   %s = %0d", what, actual);
  endfunction

  // EDGE MONITOR
  // Taps are read in the middle of the cycle, so a value seen there was taken at edge edge_count.
  longint edge_count;
  longint control_edge;
  longint accept_edge;                 // edge that took the last word of a request
  longint active_rise_edge;
  longint active_fall_edge;
  longint enable_fall_edge;
  longint enable_rise_edge;
  longint restart_edge;
  logic [15:0] rise_base;
  logic [3:0]  control_seen;
  logic        active_seen;
  logic        enable_seen;
  logic        restart_seen;
  int          gated_pulses;
  int          captures_done;           // done pulses of the capture unit
  logic        done_seen;
  int          pulses_at_fall;
  int          pulses_at_control;
  bit          watching;
  longint      tx_full_edge;            // edges at which the block counts reached 256
  longint      rx_full_edge;
  longint      reg_full_edge;
  longint      done_edge;
  longint      pair_edge;               // last cycle in which the kernel took a pair
  int          capture_pairs;           // pairs at the filter input since the capture start
  longint      last_pair_edge;          // edge that ends the cycle of the capture's pair 511
  longint      reset_edge;              // assertion and release of the synchronized core reset
  longint      release_edge;
  logic [8:0]  counts_at_stop [3];       // block counts at edge 0 of the last stop
  logic        reset_seen;
  int          reset_gate_misses;
  bit          reset_gate_reported;
  longint      pair_at_fall;            // pair_edge when active fell
  longint      stop_control_edge;       // edge at which CONTROL took the stopped value

  initial begin
    edge_count = 0;
    control_edge = -1;
    accept_edge = -1;
    active_rise_edge = -1;
    active_fall_edge = -1;
    enable_fall_edge = -1;
    enable_rise_edge = -1;
    restart_edge = -1;
    rise_base = '0;
    control_seen = '0;
    active_seen = 1'b0;
    enable_seen = 1'b1;
    restart_seen = 1'b0;
    gated_pulses = 0;
    captures_done = 0;
    done_seen = 1'b0;
    pulses_at_fall = 0;
    pulses_at_control = 0;
    watching = 0;
    tx_full_edge = -1;
    rx_full_edge = -1;
    reg_full_edge = -1;
    done_edge = -1;
    pair_edge = -1;
    capture_pairs = 0;
    last_pair_edge = -1;
    reset_edge = -1;
    release_edge = -1;
    counts_at_stop = '{default: '0};
    reset_seen = 1'b0;
    reset_gate_misses = 0;
    reset_gate_reported = 0;
    pair_at_fall = -1;
    stop_control_edge = -1;
  end

  always @(posedge clk_core)
    edge_count <= edge_count + 1;

  always @(posedge tap_gated_clock)
    gated_pulses++;

  always @(negedge clk_core) begin
    if (watching && $isunknown({tap_enable, tap_active, tap_done, tap_restart, tap_control, tap_base}))
      miss($sformatf("unknown tap: enable %b active %b done %b restart %b control %b base %h", tap_enable,
                     tap_active, tap_done, tap_restart, tap_control, tap_base));
    if (msg_in_tvalid === 1'b1 && msg_in_tready === 1'b1 && msg_in_tlast === 1'b1)
      accept_edge = edge_count + 1;
    if (tap_control !== control_seen) begin
      control_edge = edge_count;
      pulses_at_control = gated_pulses;
      control_seen = tap_control;
      if (tap_control === stopped_value[3:0]) begin
        stop_control_edge = edge_count;
        counts_at_stop = '{tap_tx_count, tap_rx_count, tap_reg_count};
      end
    end
    if (tap_tx_count[8] === 1'b1 && tx_full_edge < active_rise_edge)
      tx_full_edge = edge_count;
    if (tap_rx_count[8] === 1'b1 && rx_full_edge < active_rise_edge)
      rx_full_edge = edge_count;
    if (tap_reg_count[8] === 1'b1 && reg_full_edge < active_rise_edge)
      reg_full_edge = edge_count;
    if (tap_pair_taken === 1'b1)
      pair_edge = edge_count;
    if (tap_core_reset === 1'b1 && !reset_seen) begin
      reset_edge = edge_count;
      reset_gate_reported = 0;
      u_trace.note_reset();
    end
    if (tap_core_reset !== 1'b1 && reset_seen)
      release_edge = edge_count;
    reset_seen = (tap_core_reset === 1'b1);
    // The gates open two edges after the assertion edge, with the enable registers.
    if (reset_seen && edge_count >= reset_edge + 2 && tap_gates !== 5'b11111) begin
      if (!reset_gate_reported)
        miss($sformatf("gate enables %b in the core reset asserted at edge %0d, %0d edges after it", tap_gates,
                       reset_edge, edge_count - reset_edge));
      reset_gate_reported = 1;
      reset_gate_misses++;
    end
    if (tap_active === 1'b1 && !active_seen) begin
      active_rise_edge = edge_count;
      rise_base = tap_base;
      capture_pairs = 1;
    end
    if (tap_pair_valid === 1'b1 && capture_pairs > 0 && capture_pairs < 512) begin
      capture_pairs++;
      if (capture_pairs == 512)
        last_pair_edge = edge_count + 1;
    end
    if (tap_active === 1'b0 && active_seen) begin
      active_fall_edge = edge_count;
      pair_at_fall = pair_edge;
    end
    active_seen = (tap_active === 1'b1);
    if (tap_enable === 1'b0 && enable_seen) begin
      enable_fall_edge = edge_count;
      pulses_at_fall = gated_pulses;
    end
    if (tap_enable === 1'b1 && !enable_seen)
      enable_rise_edge = edge_count;
    enable_seen = (tap_enable === 1'b1);
    if (tap_done === 1'b1 && !done_seen) begin
      captures_done++;
      done_edge = edge_count;
    end
    done_seen = (tap_done === 1'b1);
    if (tap_restart === 1'b1 && !restart_seen)
      restart_edge = edge_count;
    restart_seen = (tap_restart === 1'b1);
  end

  task automatic wait_edge(input longint target);
    while (edge_count < target)
      @(negedge clk_core);
  endtask

  // STIMULUS
  bit tx_feed;
  bit rx_feed;

  function automatic logic [15:0] random_part(int amplitude);
    int value;
    value = $urandom_range(2 * amplitude) - amplitude;
    return value[15:0];
  endfunction

  always @(posedge clk_tx)
    if (tx_feed)
      while (u_tx.pending.size() < 3)
        u_tx.pending.push_back({random_part(20000), random_part(20000), random_part(20000), random_part(20000)});

  always @(posedge clk_rx)
    if (rx_feed)
      while (u_rx.pending.size() < 3)
        u_rx.pending.push_back({16'($urandom), random_part(24000)});

  // RESET AND START
  task automatic mid_cycle(input int domain);
    case (domain)
      0: begin @(posedge clk_core); #(core_period_ps / 4 + $urandom_range(core_period_ps / 2)); end
      1: begin @(posedge clk_tx); #(tx_period_ps / 4 + $urandom_range(tx_period_ps / 2)); end
      default: begin @(posedge clk_rx); #(rx_period_ps / 4 + $urandom_range(rx_period_ps / 2)); end
    endcase
  endtask

  task automatic power_up();
    rst_core_n = 1'b0;
    rst_tx_n = 1'b0;
    rst_rx_n = 1'b0;
    fork
      begin repeat (CORE_RESET_CYCLES + 1) @(posedge clk_core); mid_cycle(0); rst_core_n = 1'b1; end
      begin repeat (TX_RESET_CYCLES + 1) @(posedge clk_tx); mid_cycle(1); rst_tx_n = 1'b1; end
      begin repeat (RX_RESET_CYCLES + 1) @(posedge clk_rx); mid_cycle(2); rst_rx_n = 1'b1; end
    join
    while (u_msg.sync_reset !== 1'b0)
      @(posedge clk_core);
    repeat (4) @(posedge clk_core);
    repeat (20) @(posedge clk_rx);
    watching = 1;
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] data);
    u_msg.read(address, data);
  endtask

  task automatic wait_status(input int bit_index, input logic value, input longint limit_edges, string what);
    logic [31:0] status;
    longint deadline;
    deadline = edge_count + limit_edges;
    forever begin
      read_reg(A_STATUS, status);
      if (status[bit_index] === value)
        return;
      if (edge_count > deadline) begin
        miss($sformatf("%s: STATUS[%0d] not %b within %0d edges", what, bit_index, value, limit_edges));
        return;
      end
      repeat (50) @(posedge clk_core);
    end
  endtask

  // Starts as the locked testbench does: start event with idle streams, TX first, RX 14 TX cycles later.
  task automatic start_scene(input logic [31:0] value);
    u_msg.write(A_CONTROL, value);
    #(64'd200_000);
    tx_feed = 1;
    while (u_tx.taken.size() < 1)
      @(posedge clk_tx);
    repeat (13) @(posedge clk_tx);
    rx_feed = 1;
    wait_status(STATUS_PAIRING, 1'b1, 20000, "pairing after the start");
  endtask

  // CAPTURE WAITS
  task automatic wait_capture_start(input longint after, input longint limit_edges, string what, output bit ok);
    longint deadline;
    deadline = edge_count + limit_edges;
    while (active_rise_edge <= after && edge_count < deadline)
      @(negedge clk_core);
    ok = (active_rise_edge > after);
    if (!ok)
      miss($sformatf("%s: no capture start within %0d edges", what, limit_edges));
  endtask

  task automatic wait_counter(input logic [15:0] address, input longint expected, input longint limit_edges,
                              string what);
    logic [31:0] value;
    longint deadline;
    deadline = edge_count + limit_edges;
    forever begin
      read_reg(address, value);
      if (value == expected) begin
        $display("ok   %s = %0d", what, value);
        return;
      end
      if (edge_count > deadline) begin
        miss($sformatf("%s: reads %0d, expected %0d within %0d edges", what, value, expected, limit_edges));
        return;
      end
      repeat (200) @(posedge clk_core);
    end
  endtask

  // STOP AND RESUME
  logic [31:0] stream_value;
  logic [31:0] stopped_value;
  longint      from_edge_low;
  longint      from_edge_high;
  longint      from_port_low;
  longint      from_port_high;
  int          measured;
  logic [31:0] known_updates;           // UPDATE_COUNT and RESTARTS read after the last update
  logic [31:0] known_restarts;

  // No update completes while the capture that follows it runs, so both counters can be read
  // ahead of the capture and the stop can come at any edge of it.
  task automatic read_known();
    read_reg(A_UPDATE_COUNT, known_updates);
    read_reg(A_RESTARTS, known_restarts);
  endtask

  // A stop in mid-capture and the resume. With resume_after below 0 the stopped window is the
  // probe's own, otherwise the resume write is issued resume_after edges after edge 0.
  task automatic stop_and_resume(input int offset, input longint resume_after, input bit judge);
    logic [31:0] value;
    int captures;
    logic [31:0] updates;
    logic [31:0] restarts;
    longint start_edge;
    longint stop_edge;
    longint port_edge;
    longint resume_edge;
    longint fall;
    int pulses_at_stop;
    int closed_from;
    bit ok;

    // CAPTURE IN PROGRESS
    start_edge = active_rise_edge;
    updates = known_updates;
    restarts = known_restarts;
    if (judge && edge_count + 30 < start_edge + stop_at + offset) begin
      read_reg(A_STATUS, value);
      if (value[STATUS_CAPTURE] !== 1'b1 || value[STATUS_UPDATE] !== 1'b0)
        miss($sformatf("before the stop: STATUS 0x%02h, expected capture busy and no update", value));
    end
    if (edge_count > start_edge + stop_at + offset)
      miss("the stop time had passed when the capture was found");
    wait_edge(start_edge + stop_at + offset);
    captures = captures_done;

    // STOP
    u_msg.write(A_CONTROL, stopped_value);
    stop_edge = control_edge;
    port_edge = accept_edge;
    pulses_at_stop = pulses_at_control;
    if (tap_control !== stopped_value[3:0] || stop_edge <= start_edge + stop_at + offset)
      miss($sformatf("CONTROL did not take 0x%0h after the stop write", stopped_value));
    if (judge) begin
      wait_edge(stop_edge + ENABLE_LIMIT + 40);
      fall = enable_fall_edge;
      if (fall <= stop_edge || tap_enable !== 1'b0) begin
        miss($sformatf("offset %0d: capture gate enable still high %0d edges after edge 0 (limit %0d)", offset,
                       edge_count - stop_edge, ENABLE_LIMIT));
      end else begin
        $display("PROBE enable_low offset %0d: %0d edges after edge 0, %0d after the last request word",
                 offset, fall - stop_edge, fall - port_edge);
        measured++;
        if (fall - stop_edge < from_edge_low)
          from_edge_low = fall - stop_edge;
        if (fall - stop_edge > from_edge_high)
          from_edge_high = fall - stop_edge;
        if (fall - port_edge < from_port_low)
          from_port_low = fall - port_edge;
        if (fall - port_edge > from_port_high)
          from_port_high = fall - port_edge;
        if (fall - stop_edge > ENABLE_LIMIT || fall - stop_edge < ENABLE_FLOOR)
          miss($sformatf("offset %0d: enable low %0d edges after edge 0, outside %0d to %0d", offset,
                         fall - stop_edge, ENABLE_FLOOR, ENABLE_LIMIT));
        if (active_fall_edge <= stop_edge || active_fall_edge > fall - 1 || tap_active !== 1'b0)
          miss($sformatf("offset %0d: active fell at edge %0d, enable at %0d", offset, active_fall_edge - stop_edge,
                         fall - stop_edge));
        else
          $display("ok   active low from edge %0d, one or more edges before the enable", active_fall_edge - stop_edge);
      end

      // REGISTERS AFTER THE ABORT
      read_reg(A_STATUS, value);
      if (value[STATUS_CAPTURE] !== 1'b0)
        miss($sformatf("offset %0d: STATUS.capture busy still 1 after the stop (STATUS 0x%02h)", offset, value));
      if (value[STATUS_UPDATE] !== 1'b0)
        miss($sformatf("offset %0d: STATUS.update busy after the abort (STATUS 0x%02h)", offset, value));
      read_reg(A_CAPTURE_COUNT, value);
      expect_value("CAPTURE_COUNT after the abort", captures, value);
      expect_value("captures completed by the unit since the stop", captures, captures_done);
      read_reg(A_UPDATE_COUNT, value);
      expect_value("UPDATE_COUNT after the abort", updates, value);
    end

    // STOPPED WINDOW
    if (resume_after < 0) begin
      wait_edge(stop_edge + CLOSED_CYCLES);
      if (judge) begin
        read_reg(A_STATUS, value);
        if (value[STATUS_CAPTURE] !== 1'b0 || value[STATUS_UPDATE] !== 1'b0)
          miss($sformatf("offset %0d: STATUS 0x%02h at the end of the stopped window", offset, value));
        read_reg(A_UPDATE_COUNT, value);
        expect_value("UPDATE_COUNT in the stopped window", updates, value);
      end
    end else begin
      if (resume_after > ENABLE_LIMIT + 100) begin
        wait_edge(stop_edge + ENABLE_LIMIT + 40);
        read_reg(A_STATUS, value);
        read_reg(A_CAPTURE_COUNT, value);
        read_reg(A_UPDATE_COUNT, value);
      end
      if (edge_count >= stop_edge + resume_after)
        miss($sformatf("resume %0d edges after edge 0 is earlier than the port allows (now %0d)", resume_after,
                       edge_count - stop_edge));
      wait_edge(stop_edge + resume_after);
    end

    // RESUME
    u_msg.write(A_CONTROL, stream_value);
    resume_edge = control_edge;
    if (judge) begin
      if (enable_fall_edge > stop_edge && (enable_rise_edge > enable_fall_edge && enable_rise_edge <= resume_edge))
        miss($sformatf("offset %0d: capture gate enable rose again %0d edges after edge 0 while stopped", offset,
                       enable_rise_edge - stop_edge));
      closed_from = (enable_fall_edge > stop_edge) ? pulses_at_fall : pulses_at_stop;
      if (pulses_at_control != closed_from)
        miss($sformatf("offset %0d: %0d gated clock pulses while stopped", offset, pulses_at_control - closed_from));
      else
        $display("ok   no gated clock pulse in %0d stopped edges", resume_edge - enable_fall_edge);
    end

    // NEW GRID
    wait_capture_start(resume_edge, 20000, "capture 0 after the resume", ok);
    if (restart_edge <= resume_edge)
      miss("no restart after the resume");
    if (ok) begin
      $display("PROBE restart %0d edges after the resume edge 0, capture 0 start %0d edges after the restart",
               restart_edge - resume_edge, active_rise_edge - restart_edge);
      if (rise_base != 0 || active_rise_edge <= restart_edge)
        miss($sformatf("capture 0 of the new grid starts at pair %0d, %0d edges after the restart", 2 * rise_base,
                       active_rise_edge - restart_edge));
      else
        $display("ok   capture 0 of the new grid starts at pair j = 0");
    end
    read_reg(A_RESTARTS, value);
    expect_value("RESTARTS after the resume", restarts + 1, value);
    wait_counter(A_CAPTURE_COUNT, captures + 1, 8000, "CAPTURE_COUNT after capture 0 of the new grid");
    wait_status(STATUS_UPDATE, 1'b1, 200, "update after capture 0");
    wait_counter(A_UPDATE_COUNT, updates + 1, 60000, "UPDATE_COUNT after the update");
    read_reg(A_STATUS, value);
    if (value[STATUS_UPDATE] !== 1'b0)
      miss($sformatf("STATUS.update busy after UPDATE_COUNT rose (STATUS 0x%02h)", value));
    read_known();

    if (!judge) begin
      logic [31:0] start_pair;
      logic [31:0] commit_index;
      logic [31:0] updates_now;
      logic [31:0] captures_now;
      logic [31:0] restarts_now;
      read_reg(A_START_PAIR, start_pair);
      read_reg(A_RESTARTS, restarts_now);
      read_reg(A_COMMIT_INDEX, commit_index);
      read_reg(A_CAPTURE_COUNT, captures_now);
      read_reg(A_UPDATE_COUNT, updates_now);
      read_reg(A_STATUS, value);
      u_trace.note_case($sformatf("%s resume %0d restart %0d capture %0d START_PAIR %0d RESTARTS %0d COMMIT_INDEX %0d CAPTURE_COUNT %0d UPDATE_COUNT %0d STATUS 0x%02h",
                                  stop_kind, resume_edge - stop_edge, restart_edge - resume_edge,
                                  active_rise_edge - resume_edge, start_pair, restarts_now, commit_index,
                                  captures_now, updates_now, value));
      $display("CASE %s resume %0d: restart %0d, START_PAIR %0d, RESTARTS %0d, COMMIT_INDEX %0d, CAPTURE_COUNT %0d, UPDATE_COUNT %0d, STATUS 0x%02h",
               stop_kind, resume_edge - stop_edge, restart_edge - resume_edge, start_pair, restarts_now,
               commit_index, captures_now, updates_now, value);
    end
  endtask

  // RUNS
  // Capture 0 is already under way when pairing is seen, so an early stop takes the next capture.
  task automatic first_capture(output bit ok);
    read_known();
    wait_capture_start(-1, 20000, "capture 0", ok);
    if (ok && edge_count + 4 >= active_rise_edge + stop_at) begin
      wait_counter(A_UPDATE_COUNT, known_updates + 1, 80000, "UPDATE_COUNT after capture 0");
      read_known();
      wait_capture_start(active_rise_edge, 80000, "capture after the commit", ok);
    end
  endtask

  // The probe stops the capture at OFFSETS stop times one edge apart, which spans a pair, and
  // resumes after a stopped window. Each capture that it stops is the one that starts with the
  // commit of the update before, at the grid point after that update.
  task automatic run_probe();
    bit ok;
    from_edge_low = 1000000;
    from_edge_high = -1;
    from_port_low = 1000000;
    from_port_high = -1;
    measured = 0;
    first_capture(ok);
    for (int offset = 0; offset < OFFSETS && ok; offset++) begin
      $display("=== stop %0d: CONTROL 0x%0h -> 0x%0h at %0d edges after the capture start", offset, stream_value,
               stopped_value, stop_at + offset);
      stop_and_resume(offset, -1, 1);
      if (offset + 1 < OFFSETS)
        wait_capture_start(active_rise_edge, 80000, "capture after the commit", ok);
    end
    if (measured == OFFSETS)
      $display("PROBE enable_low %s over %0d stops: %0d to %0d edges after edge 0, %0d to %0d after the last request word",
               stop_kind, measured, from_edge_low, from_edge_high, from_port_low, from_port_high);
    else
      miss($sformatf("enable fall measured at %0d of %0d stops", measured, OFFSETS));
  endtask

  // Resume sweep for the comparison with release 1.1: the same stop, then the resume write issued
  // at every edge from first to first + cases - 1 after edge 0.
  task automatic run_resume_sweep();
    int first;
    int cases;
    bit ok;
    first = 12;
    cases = 8;
    void'($value$plusargs("first=%d", first));
    void'($value$plusargs("cases=%d", cases));
    first_capture(ok);
    for (int index = 0; index < cases && ok; index++) begin
      stop_and_resume(0, first + index, 0);
      if (index + 1 < cases)
        wait_capture_start(active_rise_edge, 80000, "capture after the commit", ok);
    end
  endtask

  // STOPS AT THE END OF A CAPTURE AND NEAR ITS START
  // These runs compare the patched RTL with release 1.1, so each one is told its design by
  // +design and judges the stalled capture of 1.1 as 1.1 must behave.
  bit          release_rtl;
  longint      write_latency;           // edges from a write issued at a negedge to edge 0
  longint      profile_last_pair;       // edges from a capture start to its block counts at 256
  longint      profile_last_rx;
  longint      profile_last_reg;
  longint      profile_done;
  logic [31:0] known_captures;

  task automatic read_counts();
    read_known();
    read_reg(A_CAPTURE_COUNT, known_captures);
  endtask

  // The port takes a write some edges after it is issued; a DELAY write, which acts only at a
  // start event, measures that delay once.
  task automatic measure_write_latency();
    logic [31:0] delay;
    longint issue;
    read_reg(A_DELAY, delay);
    @(negedge clk_core);
    issue = edge_count;
    u_msg.write(A_DELAY, delay);
    write_latency = accept_edge + 1 - issue;
    $display("PROBE write latency %0d edges from issue to edge 0", write_latency);
  endtask

  function automatic string edge_text(longint edge_value, longint origin);
    if (edge_value < 0)
      return "none";
    return $sformatf("%0d", edge_value - origin);
  endfunction

  // Profile of one complete capture, from its start to the edges at which the three block counts
  // reached 256 and done rose. The sweep places its stops from this profile.
  task automatic profile_capture(output bit ok);
    longint start;
    longint deadline;
    start = active_rise_edge;
    deadline = start + 8000;
    while (done_edge <= start && edge_count < deadline)
      @(negedge clk_core);
    ok = (done_edge > start);
    if (!ok) begin
      miss("profile: the capture did not complete within 8000 edges");
      return;
    end
    profile_last_pair = last_pair_edge - start;
    profile_last_rx = rx_full_edge - start;
    profile_last_reg = reg_full_edge - start;
    profile_done = done_edge - start;
    $display("PROFILE capture: last pair %0d, last RX sample %0d, last regressor value %0d, done %0d edges after the start",
             profile_last_pair, profile_last_rx, profile_last_reg, profile_done);
  endtask

  task automatic resume_and_settle(input bit completed, output longint resume_edge, output bit ok);
    u_msg.write(A_CONTROL, stream_value);
    resume_edge = control_edge;
    wait_capture_start(resume_edge, 80000, "next capture after the resume", ok);
    if (restart_edge <= resume_edge)
      miss("no restart after the resume");
    if (completed)
      wait_counter(A_UPDATE_COUNT, known_updates + 1, 60000, "UPDATE_COUNT after the completed capture");
  endtask

  // STOP SWEEP ACROSS THE END OF A CAPTURE
  // Edge 0 falls at every edge from first to first + cases - 1 after the profile's last pair.
  // The capture's own counts then tell whether it completed; in release 1.1 an incomplete one
  // stalls until the resume, and in the patched RTL it is aborted. The filter input keeps taking
  // pairs after the stop, so the edge of the capture's pair 511 is known in both RTLs whether or
  // not the kernel took it; it moves by an edge from capture to capture, so a stop that misses
  // its edge is tried again on the next capture.
  task automatic end_case(input int offset, input longint correction, output bit ok, output longint achieved);
    logic [31:0] status;
    logic [31:0] count;
    logic [31:0] updates;
    longint start;
    longint stop_edge;
    longint issue;
    longint resume_edge;
    longint abort_edge;
    longint fall;
    longint last_pair;
    bit completed;
    string outcome;
    string pair_note;

    start = active_rise_edge;
    issue = start + profile_last_pair + offset + correction - write_latency;
    if (edge_count >= issue)
      miss($sformatf("stop %0d: the issue edge had passed when the capture was found", offset));
    wait_edge(issue);
    u_msg.write(A_CONTROL, stopped_value);
    stop_edge = control_edge;
    if (stop_edge != issue + write_latency)
      miss($sformatf("stop %0d: edge 0 came %0d edges after the issue, not %0d", offset, stop_edge - issue,
                     write_latency));

    // OUTCOME
    wait_edge(stop_edge + 200);
    read_reg(A_STATUS, status);
    read_reg(A_CAPTURE_COUNT, count);
    completed = (count == known_captures + 1);
    if (count != known_captures && !completed)
      miss($sformatf("stop %0d: CAPTURE_COUNT %0d, expected %0d or one more", offset, count, known_captures));
    if (completed != (done_edge > start))
      miss($sformatf("stop %0d: CAPTURE_COUNT and the capture's done disagree", offset));
    if (completed && (tx_full_edge <= start || rx_full_edge <= start || reg_full_edge <= start))
      miss($sformatf("stop %0d: counted with a block count below 256", offset));
    if (completed && done_edge > stop_edge + 19)
      miss($sformatf("stop %0d: done %0d edges after edge 0, later than the last write in flight allows", offset,
                     done_edge - stop_edge));
    if (status[STATUS_UPDATE] !== completed)
      miss($sformatf("stop %0d: STATUS 0x%02h, update busy should be %0d", offset, status, completed));
    abort_edge = -1;
    if (!completed && !release_rtl) begin
      abort_edge = active_fall_edge;
      fall = enable_fall_edge;
      if (abort_edge <= stop_edge || abort_edge < stop_edge + 2 || abort_edge > stop_edge + 18 || tap_active !== 1'b0)
        miss($sformatf("stop %0d: abort edge %s after edge 0, outside 2 to 18", offset,
                       edge_text(abort_edge, stop_edge)));
      if (fall != abort_edge + 1 || tap_enable !== 1'b0)
        miss($sformatf("stop %0d: gate enable fell at %s after edge 0, abort at %s", offset, edge_text(fall, stop_edge),
                       edge_text(abort_edge, stop_edge)));
      if (status[STATUS_CAPTURE] !== 1'b0)
        miss($sformatf("stop %0d: STATUS 0x%02h, capture busy after the abort", offset, status));
    end
    if (!completed && release_rtl && (status[STATUS_CAPTURE] !== 1'b1 || tap_enable !== 1'b1))
      miss($sformatf("stop %0d: release 1.1 should stall with capture busy and its gate open (STATUS 0x%02h)", offset,
                     status));
    if (completed && status[STATUS_CAPTURE] !== 1'b0)
      miss($sformatf("stop %0d: STATUS 0x%02h, capture busy after it completed", offset, status));

    // RESUME
    resume_and_settle(completed, resume_edge, ok);
    read_reg(A_UPDATE_COUNT, updates);
    last_pair = (last_pair_edge > start) ? last_pair_edge : start + profile_last_pair;
    pair_note = (last_pair_edge > start) ? "seen" : "predicted";
    achieved = stop_edge - last_pair;
    if (last_pair_edge <= start)
      miss($sformatf("stop %0d: pair 511 of the capture not seen", offset));
    if (tx_full_edge > start && tx_full_edge != last_pair_edge)
      miss($sformatf("stop %0d: the TX block count reached 256 at %0d, pair 511 came at %0d", offset,
                     tx_full_edge - start, last_pair_edge - start));
    outcome = completed ? "completed" : (release_rtl ? "stalled" : "aborted");
    u_trace.note_case($sformatf("end %s %0d: edge 0 %0d after the start, %0d after the last pair (%s), counts %0d %0d %0d, done %s, %s, CAPTURE_COUNT %0d UPDATE_COUNT %0d, restart %0d",
                                stop_kind, offset, stop_edge - start, stop_edge - last_pair, pair_note,
                                counts_at_stop[0], counts_at_stop[1], counts_at_stop[2],
                                (done_edge > start) ? edge_text(done_edge, stop_edge) : "none",
                                completed ? "completed" : "incomplete", count, updates, restart_edge - resume_edge));
    $display("STOP %s %0d edge0-start %0d edge0-lastpair %0d %s counts %0d/%0d/%0d lastRX %s lastreg %s done %s outcome %s abort %s restart %0d",
             stop_kind, offset, stop_edge - start, stop_edge - last_pair, pair_note, counts_at_stop[0],
             counts_at_stop[1], counts_at_stop[2],
             (rx_full_edge > start) ? edge_text(rx_full_edge, stop_edge) : "none",
             (reg_full_edge > start) ? edge_text(reg_full_edge, stop_edge) : "none",
             (done_edge > start) ? edge_text(done_edge, stop_edge) : "none", outcome,
             edge_text(abort_edge, stop_edge), restart_edge - resume_edge);
    read_counts();
  endtask

  task automatic run_end_sweep();
    int first;
    int cases;
    bit ok;
    first = -12;
    cases = 145;
    void'($value$plusargs("first=%d", first));
    void'($value$plusargs("cases=%d", cases));
    measure_write_latency();
    read_counts();
    wait_capture_start(-1, 20000, "capture 0", ok);
    if (ok)
      profile_capture(ok);
    if (ok) begin
      wait_counter(A_UPDATE_COUNT, known_updates + 1, 80000, "UPDATE_COUNT after capture 0");
      read_counts();
      wait_capture_start(active_rise_edge, 80000, "capture after the commit", ok);
    end
    for (int index = 0; index < cases && ok; index++) begin
      longint achieved;
      longint correction;
      int attempts;
      attempts = 0;
      correction = 0;
      do begin
        end_case(first + index, correction, ok, achieved);
        correction += first + index - achieved;
        attempts++;
      end while (ok && achieved != first + index && attempts < 4);
      if (ok && achieved != first + index)
        miss($sformatf("stop %0d: edge 0 never fell %0d edges after pair 511 in %0d captures", first + index,
                       first + index, attempts));
    end
  endtask

  // STOP SOON AFTER A CAPTURE START WITH A COMMIT PENDING
  // The stopped capture is the second of a grid, which starts with the commit of update 0. Its
  // start is predicted from that of capture 0, a period of TX pairs earlier, and edge 0 is aimed
  // at the given edge after it. A write that meets the kernel swap is held at the port.
  task automatic read_live_sets(output logic [31:0] words [$]);
    logic [31:0] part [$];
    words.delete();
    u_msg.read_words(A_TAP0, 12, ST_OK, part);
    words = {words, part};
    u_msg.read_words(A_TAP1, 12, ST_OK, part);
    words = {words, part};
    u_msg.read_words(A_WEIGHT_I, 6, ST_OK, part);
    words = {words, part};
    u_msg.read_words(A_WEIGHT_Q, 6, ST_OK, part);
    words = {words, part};
  endtask

  task automatic commit_case(input int aim, input longint period_edges, output bit ok);
    logic [31:0] status_early;
    logic [31:0] status_late;
    logic [31:0] commits;
    logic [31:0] commit_index;
    logic [31:0] count;
    logic [31:0] snapshot [$];
    logic [31:0] live [$];
    longint first_start;
    longint start;
    longint issue;
    longint stop_edge;
    longint resume_edge;
    longint port_edge;
    longint sum;

    first_start = active_rise_edge;
    wait_counter(A_UPDATE_COUNT, known_updates + 1, 60000, "UPDATE_COUNT after capture 0");
    read_counts();
    issue = first_start + period_edges + aim - write_latency;
    if (edge_count >= issue)
      miss($sformatf("stop %0d: the issue edge had passed after the update", aim));
    wait_edge(issue);
    u_msg.write(A_CONTROL, stopped_value);
    stop_edge = control_edge;
    port_edge = accept_edge;
    start = active_rise_edge;
    if (start <= first_start || start > stop_edge) begin
      miss($sformatf("stop %0d: the second capture had not started at edge 0", aim));
      ok = 0;
      return;
    end

    // STATUS AND SNAPSHOT
    wait_edge(stop_edge + 30);
    read_reg(A_STATUS, status_early);
    u_msg.snapshot(snapshot);
    read_reg(A_COMMIT_COUNT, commits);
    read_reg(A_COMMIT_INDEX, commit_index);
    read_live_sets(live);
    wait_edge(stop_edge + 400);
    read_reg(A_STATUS, status_late);
    read_reg(A_CAPTURE_COUNT, count);
    if (snapshot.size() != 36 || live.size() != 36)
      miss($sformatf("stop %0d: snapshot of %0d words, live sets of %0d", aim, snapshot.size(), live.size()));
    else
      for (int index = 0; index < 36; index++)
        if (snapshot[index] !== live[index])
          miss($sformatf("stop %0d: snapshot word %0d 0x%08h, live set 0x%08h", aim, index, snapshot[index],
                         live[index]));
    sum = 0;
    foreach (snapshot[index])
      sum = (sum * 31 + snapshot[index]) % 1000000007;
    if (status_late[STATUS_COMMIT] !== 1'b0 || status_late[STATUS_UPDATE] !== 1'b0)
      miss($sformatf("stop %0d: STATUS 0x%02h 400 edges after edge 0, commit or update still pending", aim,
                     status_late));
    if (commits != known_updates)
      miss($sformatf("stop %0d: COMMIT_COUNT %0d after %0d updates", aim, commits, known_updates));
    if (count != known_captures)
      miss($sformatf("stop %0d: CAPTURE_COUNT %0d, the stopped capture counted", aim, count));
    if (status_late[STATUS_CAPTURE] !== release_rtl)
      miss($sformatf("stop %0d: STATUS 0x%02h, capture busy should read %0d", aim, status_late, release_rtl));

    resume_and_settle(0, resume_edge, ok);
    u_trace.note_case($sformatf("commit %s %0d: edge 0 %0d after the start, %0d after the last request word, STATUS 0x%02h then 0x%02h without bit 1, COMMIT_COUNT %0d COMMIT_INDEX %0d snapshot sum %0d, restart %0d",
                                stop_kind, aim, stop_edge - start, stop_edge - port_edge, status_early & ~32'h2,
                                status_late & ~32'h2, commits, commit_index, sum, restart_edge - resume_edge));
    $display("COMMIT %s aim %0d: issued %0d edges after the capture start, edge 0 %0d after it (%0d after the last request word), STATUS 0x%02h then 0x%02h, COMMIT_COUNT %0d, COMMIT_INDEX %0d, restart %0d",
             stop_kind, aim, issue - start, stop_edge - start, stop_edge - port_edge, status_early, status_late, commits,
             commit_index, restart_edge - resume_edge);
    read_counts();
  endtask

  task automatic run_commit_sweep();
    int first;
    int cases;
    longint period_edges;
    bit ok;
    first = 1;
    cases = 30;
    void'($value$plusargs("first=%d", first));
    void'($value$plusargs("cases=%d", cases));
    period_edges = (64'd4096 * tx_period_ps + core_period_ps / 2) / core_period_ps;
    measure_write_latency();
    read_counts();
    wait_capture_start(-1, 20000, "capture 0", ok);
    for (int index = 0; index < cases && ok; index++)
      commit_case(first + index, period_edges, ok);
  endtask

  // COMMAND.RESTART WHILE STOPPED
  // The stop comes in mid-capture, and the restart is issued the given number of edges after
  // edge 0 while the kernel stays stopped. The gate may open for the restart pulse only.
  task automatic restart_case(input int delay, output bit ok);
    logic [31:0] status;
    logic [31:0] value;
    longint start;
    longint stop_edge;
    longint command_edge;
    longint stopped_restart;
    longint resume_edge;
    longint aborted_at;
    longint rise;
    longint fall;
    int pulses_before;
    int pulses_after;
    bit open_before;

    start = active_rise_edge;
    wait_edge(start + stop_at);
    u_msg.write(A_CONTROL, stopped_value);
    stop_edge = control_edge;
    if (edge_count < stop_edge + delay)
      wait_edge(stop_edge + delay);
    aborted_at = (active_fall_edge > stop_edge) ? active_fall_edge : -1;
    open_before = (tap_enable === 1'b1);
    pulses_before = gated_pulses;
    u_msg.write(A_COMMAND, CMD_RESTART);
    command_edge = accept_edge;
    stopped_restart = restart_edge;
    if (stopped_restart < command_edge)
      miss($sformatf("restart %0d: no restart after COMMAND.restart", delay));

    // GATE AFTER THE RESTART
    // The hold term keeps the enable up from restart_pending through restart_q, and the gate
    // passes the edge after that, so a closed gate opens for at most 4 edges.
    wait_edge(stopped_restart + 8);
    pulses_after = gated_pulses - pulses_before;
    rise = enable_rise_edge;
    fall = enable_fall_edge;
    if (tap_enable !== 1'b0 || fall < stopped_restart - 1 || fall > stopped_restart + 3)
      miss($sformatf("restart %0d: gate enable %b, last fall %s edges after the restart", delay, tap_enable,
                     edge_text(fall, stopped_restart)));
    if (!open_before && (rise < command_edge || rise > stopped_restart))
      miss($sformatf("restart %0d: the closed gate did not open for the restart (rise %s)", delay,
                     edge_text(rise, stopped_restart)));
    if (!open_before && (pulses_after > 4 || fall - rise > 4))
      miss($sformatf("restart %0d: enable high for %0d edges and %0d gated pulses for the restart of a closed gate",
                     delay, fall - rise, pulses_after));
    read_reg(A_STATUS, status);
    if (status[STATUS_CAPTURE] !== 1'b0 || status[STATUS_UPDATE] !== 1'b0)
      miss($sformatf("restart %0d: STATUS 0x%02h after the restart", delay, status));
    read_reg(A_RESTARTS, value);
    expect_value("RESTARTS after COMMAND.restart", known_restarts + 1, value);
    read_reg(A_CAPTURE_COUNT, value);
    expect_value("CAPTURE_COUNT after COMMAND.restart", known_captures, value);
    pulses_before = gated_pulses;
    wait_edge(stopped_restart + 1000);
    if (gated_pulses != pulses_before || tap_enable !== 1'b0 || active_rise_edge > start)
      miss($sformatf("restart %0d: %0d gated pulses or a capture start while stopped after the restart", delay,
                     gated_pulses - pulses_before));

    resume_and_settle(0, resume_edge, ok);
    u_trace.note_case($sformatf("restart %s %0d: COMMAND taken %0d after edge 0, restart %0d after it, STATUS 0x%02h, resume restart %0d",
                                stop_kind, delay, command_edge - stop_edge, stopped_restart - command_edge, status,
                                restart_edge - resume_edge));
    $display("RESTART %s delay %0d: COMMAND taken %0d edges after edge 0, abort %s, restart %0d after the COMMAND, gate %s before, %0d gated pulses for the restart, enable rise %s fall %s after the restart",
             stop_kind, delay, command_edge - stop_edge, edge_text(aborted_at, stop_edge), stopped_restart - command_edge,
             open_before ? "open" : "closed", pulses_after, open_before ? "none" : edge_text(rise, stopped_restart),
             edge_text(fall, stopped_restart));
    wait_counter(A_CAPTURE_COUNT, known_captures + 1, 8000, "CAPTURE_COUNT after capture 0 of the new grid");
    wait_counter(A_UPDATE_COUNT, known_updates + 1, 60000, "UPDATE_COUNT after the update");
    read_counts();
    wait_capture_start(active_rise_edge, 80000, "capture after the commit", ok);
  endtask

  task automatic run_restart_cases();
    int delays [$];
    bit ok;
    delays = '{0, 10, 20, 40, 300, 2000};
    read_counts();
    first_capture(ok);
    read_counts();
    foreach (delays[index])
      if (ok)
        restart_case(delays[index], ok);
  endtask

  // WRITES THAT KEEP THE KERNEL STREAMING
  // Clearing adapt alone (0xD to 0x5) or one transmitter (0xF to 0xD) stops nothing, so the
  // capture completes. The old value is written back once the capture has counted.
  task automatic keep_case(input longint after_start, output bit ok);
    logic [31:0] value;
    longint start;
    longint write_edge;
    longint aborts_before;
    longint restarts_before;

    start = active_rise_edge;
    wait_edge(start + after_start);
    restarts_before = restart_edge;
    u_msg.write(A_CONTROL, stopped_value);
    write_edge = control_edge;
    wait_edge(start + profile_done + 40);
    if (done_edge <= start)
      miss($sformatf("keep %0d: the capture did not complete", after_start));
    if (active_fall_edge > start && active_fall_edge != done_edge + 1)
      miss($sformatf("keep %0d: active fell at %0d without done", after_start, active_fall_edge - start));
    if (restart_edge != restarts_before)
      miss($sformatf("keep %0d: a restart after the write", after_start));
    if (tap_enable !== 1'b0)
      miss($sformatf("keep %0d: capture gate enable still high after the capture", after_start));
    read_reg(A_CAPTURE_COUNT, value);
    expect_value("CAPTURE_COUNT after the capture", known_captures + 1, value);
    read_reg(A_STATUS, value);
    if (value[STATUS_CAPTURE] !== 1'b0 || value[STATUS_UPDATE] !== 1'b1)
      miss($sformatf("keep %0d: STATUS 0x%02h after the capture, expected its update busy", after_start, value));
    u_msg.write(A_CONTROL, stream_value);
    wait_counter(A_UPDATE_COUNT, known_updates + 1, 60000, "UPDATE_COUNT after the capture");
    read_reg(A_RESTARTS, value);
    expect_value("RESTARTS after the write back", known_restarts, value);
    u_trace.note_case($sformatf("keep %s %0d: written %0d after the start, done %0d after the start",
                                stop_kind, after_start, write_edge - start, done_edge - start));
    $display("KEEP %s: CONTROL 0x%0h written %0d edges after the capture start, done %0d edges after it, completed, no abort, no restart",
             stop_kind, stopped_value, write_edge - start, done_edge - start);
    read_counts();
    wait_capture_start(active_rise_edge, 80000, "capture after the commit", ok);
  endtask

  task automatic run_keep_cases();
    longint times [$];
    bit ok;
    measure_write_latency();
    read_counts();
    wait_capture_start(-1, 20000, "capture 0", ok);
    if (ok)
      profile_capture(ok);
    if (ok) begin
      wait_counter(A_UPDATE_COUNT, known_updates + 1, 80000, "UPDATE_COUNT after capture 0");
      read_counts();
      wait_capture_start(active_rise_edge, 80000, "capture after the commit", ok);
    end
    times = '{3, 1800, profile_last_pair - 5 - write_latency, profile_last_pair + 20 - write_latency,
              profile_last_pair + 60 - write_latency};
    foreach (times[index])
      if (ok)
        keep_case(times[index], ok);
  endtask

  // CORE RESET IN THE ABORT WINDOW
  // A calibration stop gives the abort edge against the kernel's last pair. Each case then stops
  // the capture and asserts the core reset at an edge from 1 to 22 after edge 0, which takes in
  // the edges before A, A itself and A + 1, at which the enable falls.
  longint abort_after_pair;
  int     relations [string];

  task automatic check_reset_values();
    logic [31:0] words [$];
    logic [31:0] expected [$];
    u_msg.read_words(16'h0000, 8, ST_OK, words);
    expected = '{ID_VALUE, 0, 0, 32'h100, 32'h3F5C3, 32'h10000, 4096, 0};
    foreach (expected[index])
      if (words[index] !== expected[index])
        miss($sformatf("after the core reset: register 0x%04h reads 0x%08h, reset value 0x%08h", index, words[index],
                       expected[index]));
    u_msg.read_words(A_STATUS, 19, ST_OK, words);
    if (words[0] !== 32'h20)
      miss($sformatf("after the core reset: STATUS 0x%02h, expected bypass alone", words[0]));
    for (int index = 1; index < 19; index++)
      if (words[index] !== 0)
        miss($sformatf("after the core reset: register 0x%04h reads 0x%08h, reset value 0", A_STATUS + index,
                       words[index]));
    read_live_sets(words);
    foreach (words[index])
      if (words[index] !== ((index < 24 && index % 12 == TAP_RESET_K) ? TAP_RESET : 32'h0))
        miss($sformatf("after the core reset: coefficient word %0d reads 0x%08h", index, words[index]));
  endtask

  // With from_abort set, assert_after counts from the abort edge that the kernel's last pair
  // predicts, which is known from edge 1 on.
  task automatic reset_case(input int assert_after, input bit from_abort, output bit ok);
    longint start;
    longint issue;
    longint stop_edge;
    longint predicted_abort;
    longint last_pair;
    longint target;
    int gate_misses;
    string relation;

    start = active_rise_edge;
    issue = start + stop_at - write_latency;
    gate_misses = reset_gate_misses;
    wait_edge(issue);
    u_msg.quiet = 1;
    fork
      u_msg.write(A_CONTROL, stopped_value);
      begin
        // The pin is seen low at the next two edges, and the second one asserts the reset.
        if (from_abort) begin
          wait_edge(issue + write_latency + 1);
          target = pair_edge + abort_after_pair + assert_after;
        end else
          target = issue + write_latency + assert_after;
        wait_edge(target - 2);
        rst_core_n = 1'b0;
      end
    join
    stop_edge = stop_control_edge;
    wait_edge(target + 4);
    last_pair = pair_edge;
    u_msg.quiet = 0;
    if (stop_edge != issue + write_latency)
      miss($sformatf("reset %0d: edge 0 came %0d edges after the issue", assert_after, stop_edge - issue));
    if (reset_edge != target)
      miss($sformatf("reset %0d: assertion edge %0d after edge 0, aimed at %0d", assert_after, reset_edge - stop_edge,
                     target - stop_edge));
    predicted_abort = last_pair + abort_after_pair;
    if (reset_edge < predicted_abort)
      relation = "before A";
    else if (reset_edge == predicted_abort)
      relation = "at A";
    else if (reset_edge == predicted_abort + 1)
      relation = "at A + 1, the enable's fall";
    else
      relation = "after the enable's fall";

    // RESET AND RELEASE
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    mid_cycle(0);
    rst_core_n = 1'b1;
    while (u_msg.sync_reset !== 1'b0)
      @(posedge clk_core);
    @(negedge clk_core);
    check_reset_values();
    u_trace.note_case($sformatf("reset %s %0d: assertion %0d after edge 0", stop_kind, assert_after,
                                reset_edge - stop_edge));
    relations[relation]++;
    $display("RESET %s: assertion edge %0d after edge 0, A predicted at %0d (%s), gates open through the reset %s",
             stop_kind, reset_edge - stop_edge, predicted_abort - stop_edge, relation,
             (reset_gate_misses == gate_misses) ? "yes" : "no");

    // START AGAIN
    u_msg.write(A_CONTROL, stream_value);
    wait_status(STATUS_PAIRING, 1'b1, 20000, "pairing after the reset");
    read_counts();
    wait_capture_start(release_edge, 20000, "capture 0 after the reset", ok);
    wait_counter(A_CAPTURE_COUNT, 1, 8000, "CAPTURE_COUNT after capture 0 following the reset");
    wait_counter(A_UPDATE_COUNT, 1, 60000, "UPDATE_COUNT after the update following the reset");
    read_counts();
    wait_capture_start(active_rise_edge, 80000, "capture after the commit", ok);
  endtask

  task automatic run_reset_cases();
    int first;
    int cases;
    bit ok;
    first = 1;
    cases = 22;
    void'($value$plusargs("first=%d", first));
    void'($value$plusargs("cases=%d", cases));
    measure_write_latency();
    first_capture(ok);
    read_counts();
    abort_after_pair = 17;
    if (ok) begin
      longint start;
      longint stop_edge;
      longint resume_edge;
      start = active_rise_edge;
      wait_edge(start + stop_at - write_latency);
      u_msg.write(A_CONTROL, stopped_value);
      stop_edge = control_edge;
      wait_edge(stop_edge + 200);
      if (!release_rtl) begin
        abort_after_pair = active_fall_edge - pair_at_fall;
        if (active_fall_edge <= stop_edge || abort_after_pair > 18)
          miss($sformatf("calibration: abort %s after edge 0, %0d after the last pair",
                         edge_text(active_fall_edge, stop_edge), abort_after_pair));
        $display("PROBE abort edge A %0d edges after edge 0, %0d after the last pair that the kernel took",
                 active_fall_edge - stop_edge, abort_after_pair);
      end
      resume_and_settle(0, resume_edge, ok);
      wait_counter(A_UPDATE_COUNT, known_updates + 1, 60000, "UPDATE_COUNT after the calibration");
      read_counts();
      wait_capture_start(active_rise_edge, 80000, "capture after the commit", ok);
    end
    void'($value$plusargs("abort_after_pair=%d", abort_after_pair));
    read_counts();
    for (int index = 0; index < cases && ok; index++)
      reset_case(first + index, 0, ok);
    for (int index = 0; index < 6 && ok; index++)
      reset_case(index % 3 - 1, 1, ok);
    foreach (relations[relation])
      $display("PROBE reset %s: %0d cases", relation, relations[relation]);
    if (!release_rtl && (!relations.exists("before A") || !relations.exists("at A")
                         || !relations.exists("at A + 1, the enable's fall")))
      miss("the reset cases did not take in the edges before A, A and A + 1");
  endtask

  // WATCHDOG
  initial begin
    #1;
    forever begin
      #(1000000);
      if ($time > watchdog_ps && !finished) begin
        miss($sformatf("watchdog: the run did not end within %0d us", watchdog_ps / 1000000));
        finish_run();
      end
    end
  end

  task automatic finish_run();
    int total;
    if (finished)
      return;
    finished = 1;
    total = errors + u_msg.errors + u_out.errors;
    $display("SUMMARY probe %s %s: %0d misses", mode, stop_kind, total);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    real period_ns;
    string design_name;
    core_period_ps = 1111;
    tx_period_ps = TX_PERIOD_PS;
    rx_period_ps = RX_PERIOD_PS;
    if ($value$plusargs("period_ns=%f", period_ns))
      core_period_ps = int'(period_ns * 1000.0);
    core_phase_ps = $urandom_range(core_period_ps - 1);
    tx_phase_ps = $urandom_range(tx_period_ps - 1);
    rx_phase_ps = $urandom_range(rx_period_ps - 1);
    void'($value$plusargs("core_phase_ps=%d", core_phase_ps));
    void'($value$plusargs("tx_phase_ps=%d", tx_phase_ps));
    void'($value$plusargs("rx_phase_ps=%d", rx_phase_ps));
    rst_core_n = 1'b0;
    rst_tx_n = 1'b0;
    rst_rx_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h0;
    errors = 0;
    finished = 0;
    tx_feed = 0;
    rx_feed = 0;
    watchdog_ps = 64'd2_000_000_000;
    if (!$value$plusargs("mode=%s", mode))
      mode = "probe";
    if (mode != "probe" && mode != "resume")
      watchdog_ps = 64'd12_000_000_000;
    if (!$value$plusargs("stop_at=%d", stop_at))
      stop_at = 1800;
    if (!$value$plusargs("stop=%s", stop_kind))
      stop_kind = "tx";
    if (stop_kind == "tx") begin
      stream_value = 32'hF;
      stopped_value = 32'hC;
    end else if (stop_kind == "kernel") begin
      stream_value = 32'h9;
      stopped_value = 32'h1;
    end else if (stop_kind == "adapt") begin
      stream_value = 32'hD;
      stopped_value = 32'h5;
    end else if (stop_kind == "tx1") begin
      stream_value = 32'hF;
      stopped_value = 32'hD;
    end else begin
      miss($sformatf("no stop kind %s (tx, kernel, adapt or tx1)", stop_kind));
      finish_run();
    end
    release_rtl = 0;
    if ($value$plusargs("design=%s", design_name))
      release_rtl = (design_name == "release");
    if (mode != "probe" && mode != "resume" && !rtl_taps) begin
      miss($sformatf("mode %s reads taps that only the RTL has", mode));
      finish_run();
    end
    $display("RUN probe %s %s: clk_core %0d ps, phases +core_phase_ps=%0d +tx_phase_ps=%0d +rx_phase_ps=%0d", mode,
             stop_kind, core_period_ps, core_phase_ps, tx_phase_ps, rx_phase_ps);
    power_up();
    start_scene(stream_value);
    if (mode == "probe")
      run_probe();
    else if (mode == "resume")
      run_resume_sweep();
    else if (mode == "end")
      run_end_sweep();
    else if (mode == "commit")
      run_commit_sweep();
    else if (mode == "restart")
      run_restart_cases();
    else if (mode == "keep")
      run_keep_cases();
    else if (mode == "reset")
      run_reset_cases();
    else
      miss($sformatf("no mode %s (probe, resume, end, commit, restart, keep or reset)", mode));
    finish_run();
  end

endmodule
