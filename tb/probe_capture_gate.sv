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
`else
  assign tap_enable = dut.u_cg_capture.u_icg.ENA;
  assign tap_gated_clock = dut.u_cg_capture.u_icg.GCLK;
  assign tap_active = dut.u_capture.active;
  assign tap_done = dut.u_capture.done;
  assign tap_restart = dut.u_control.restart_q;
  assign tap_control = dut.u_control.control_q;
  assign tap_base = dut.u_capture.base_index[15:0];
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
    end
    if (tap_active === 1'b1 && !active_seen) begin
      active_rise_edge = edge_count;
      rise_base = tap_base;
    end
    if (tap_active === 1'b0 && active_seen)
      active_fall_edge = edge_count;
    active_seen = (tap_active === 1'b1);
    if (tap_enable === 1'b0 && enable_seen) begin
      enable_fall_edge = edge_count;
      pulses_at_fall = gated_pulses;
    end
    if (tap_enable === 1'b1 && !enable_seen)
      enable_rise_edge = edge_count;
    enable_seen = (tap_enable === 1'b1);
    if (tap_done === 1'b1 && !done_seen)
      captures_done++;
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
    end else begin
      miss($sformatf("no stop kind %s (tx or kernel)", stop_kind));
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
    else
      miss($sformatf("no mode %s (probe or resume)", mode));
    finish_run();
  end

endmodule
