// Activity dump of the block over a window of the first stopped time of the capture-gate probe.
module probe_power (
  input logic        clk_core,
  input logic        gated_clock,
  input logic        enable,
  input logic        watching,
  input logic [3:0]  control,
  input logic [31:0] stopped_value
);
  timeunit 1ps;
  timeprecision 1ps;

  string  dump_path;
  int     from_edge;                  // window start, edges after edge 0
  int     window_edges;
  longint core_edges;
  longint gated_pulses;
  longint enable_high;
  longint start_ps;
  bit     counting;

  initial begin
    core_edges = 0;
    gated_pulses = 0;
    enable_high = 0;
    counting = 0;
    from_edge = 100;
    window_edges = 1000;
    void'($value$plusargs("power_from=%d", from_edge));
    void'($value$plusargs("power_edges=%d", window_edges));
  end

  always @(posedge clk_core)
    if (counting) begin
      core_edges++;
      if (enable === 1'b1)
        enable_high++;
    end

  always @(posedge gated_clock)
    if (counting)
      gated_pulses++;

  // WINDOW
  // Edge 0 is the edge that takes the stop into CONTROL, as the probe counts it. The run ends with
  // the window because the simulator cannot switch the dump off again.
  initial begin
    if ($value$plusargs("power_dump=%s", dump_path)) begin
      wait (watching === 1'b1);
      @(negedge clk_core);
      while (control !== stopped_value[3:0])
        @(negedge clk_core);
      repeat (from_edge) @(posedge clk_core);
      #1;
      start_ps = $time;
      $dumpfile(dump_path);
      $dumpvars(0, probe_capture_gate.dut);
      counting = 1;
      repeat (window_edges) @(posedge clk_core);
      #1;
      counting = 0;
      $display("POWER WINDOW edges %0d to %0d after edge 0, %0d ps to %0d ps, %0d clk_core edges, %0d with enable high, %0d gated clock pulses",
               from_edge, from_edge + window_edges, start_ps, $time, core_edges, enable_high, gated_pulses);
      $display("POWER DUMP %s", dump_path);
      $finish;
    end
  end

endmodule

bind probe_capture_gate probe_power u_power (
  .clk_core     (clk_core),
  .gated_clock  (tap_gated_clock),
  .enable       (tap_enable),
  .watching     (watching),
  .control      (tap_control),
  .stopped_value(stopped_value)
);
