// Checker for a capture start that ignores capture_active once the kernel has stopped and streams again.
module im2c_control_capture_start_check (
  input logic        clk,
  input logic        reset,
  input logic        adapt_on,
  input logic        stream_q,
  input logic        kernel_mode,
  input logic        kernel_mode_q,
  input logic        capture_active,
  input logic        update_busy,
  input logic        capture_ready,
  input logic        adapt_commit_blocking,
  input logic        capture_start,
  input logic        restart_pending,
  input logic        restart_q,
  input logic [3:0]  enable_q,
  input logic [3:0]  enable_delayed,
  input logic [2:0]  state,
  input logic [2:0]  after_drop,
  input logic [3:0]  opcode_q,
  input logic        r1_valid,
  input logic        r1_read,
  input logic        r1_last,
  input logic [15:0] r1_address,
  input logic [2:0]  out_count,
  input logic        out_nonempty,
  input logic [3:0]  out_last,
  input logic        response_done
);

  localparam logic [2:0] ST_HEADER = 3'd0;
  localparam logic [2:0] ST_WRITE = 3'd1;
  localparam logic [2:0] ST_DROP = 3'd2;
  localparam logic [2:0] ST_READ = 3'd3;
  localparam logic [2:0] ST_SNAP_WAIT = 3'd4;
  localparam logic [2:0] ST_SNAP = 3'd5;
  localparam logic [2:0] ST_REPLY = 3'd6;
  localparam logic [2:0] ST_WAIT = 3'd7;
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_SNAPSHOT = 4'd3;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0010;

  // EXTRA STARTS
  // The mutant also starts a capture at a grid point that finds one active. That a capture whose
  // kernel streamed throughout has ended before the next grid point is a property of the capture,
  // kernel and regressor together, and is not shown here. Every other extra start falls in a cycle
  // where an active capture that saw its kernel stop meets the other start conditions, so these
  // cycles are checked whatever the grid does.
  logic       first = 1'b1;
  logic       steady = 1'b0;          // active capture, kernel streaming since its start
  logic       exposed = 1'b0;         // capture_busy of the mutant may differ
  logic [2:0] age = 3'd7;             // cycles since the kernel was enabled, up to 7
  logic [1:0] pending_age = 2'd0;     // cycles that restart_pending has been set, up to 3
  logic       extra;
  logic       status_read;

  assign extra = adapt_on & stream_q & capture_active & ~steady & ~update_busy & capture_ready
               & ~adapt_commit_blocking & ~restart_q;
  assign status_read = r1_valid & r1_read & (r1_address == STATUS_ADDRESS);

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (first | reset) begin
      steady <= 1'b0;
      exposed <= 1'b0;
      age <= 3'd7;
      pending_age <= 2'd0;
    end else begin
      steady <= capture_start | (steady & stream_q & capture_active);
      exposed <= extra | (exposed & ~restart_q);
      age <= (kernel_mode & ~kernel_mode_q) ? 3'd1 : (age == 3'd7) ? 3'd7 : age + 3'd1;
      pending_age <= ~restart_pending ? 2'd0 : (pending_age == 2'd3) ? 2'd3 : pending_age + 2'd1;
    end
  end

  always_comb begin
    if (first) begin
      assume (reset);
    end
  end

  // CONSEQUENCES
  // The capture unit of the mutant is busy from the cycle after an extra start until the restart
  // pulse clears it. Meanwhile a restart must be under way, the capture gate open, and no read
  // may sample STATUS.
`ifdef WRONG_PROPERTY
  // Claims that no read samples STATUS while a restart is pending, which any start event
  // during a read disproves.
  always_comb begin
    if (!first) begin
      assert (!(restart_pending & status_read));
    end
  end
`else
  always_comb begin
    if (!first) begin
      if (extra) begin
        assert (restart_pending);
      end
      if (exposed) begin
        assert (restart_pending | restart_q);
        assert (!status_read);
      end
      if (exposed & restart_pending) begin
        assert (capture_ready);
      end
    end
  end

  // INVARIANTS FOR THE INDUCTION
  // Restart sequencer: the held gates let a restart issue within three cycles, and once a capture
  // saw its kernel stop, enabling the kernel again is a start event whose restart clears it.
  always_comb begin
    if (!first) begin
      if (stream_q) begin
        assert (kernel_mode_q);
      end
      if (restart_pending & (pending_age != 2'd0)) begin
        assert (enable_q == 4'hF);
      end
      if (restart_pending & pending_age[1]) begin
        assert (enable_delayed == 4'hF);
      end
      if (restart_pending) begin
        assert (pending_age != 2'd3);
      end
      if (capture_active & ~steady & kernel_mode_q) begin
        assert (restart_pending | restart_q);
        assert ((age != 3'd0) & (age <= 3'd4));
      end
      if (exposed) begin
        assert ((age != 3'd0) & (age <= 3'd5));
      end
    end
  end

  // Decoder: a write leaves the response path empty, and only a read or snapshot reads a register.
  always_comb begin
    if (!first) begin
      assert ((out_count <= 3'd4) & (out_nonempty == (out_count != 3'd0)));
      if (state == ST_WRITE) begin
        assert ((opcode_q == OP_WRITE) & (after_drop == ST_REPLY));
      end
      if (state == ST_DROP) begin
        assert (after_drop == ((opcode_q == OP_READ) ? ST_READ : (opcode_q == OP_SNAPSHOT) ? ST_SNAP_WAIT : ST_REPLY));
      end
      if (state == ST_READ) begin
        assert (opcode_q == OP_READ);
      end
      if ((state == ST_SNAP_WAIT) | (state == ST_SNAP)) begin
        assert (opcode_q == OP_SNAPSHOT);
      end
      if ((state == ST_HEADER) | (state == ST_WRITE) | (state == ST_DROP) | (state == ST_REPLY)
          | (state == ST_SNAP_WAIT)) begin
        assert (~r1_valid & (out_count == 3'd0) & ~out_nonempty & ~response_done);
      end
      if ((state == ST_READ) | (state == ST_SNAP)) begin
        assert (~(r1_valid & r1_last) & ((out_last & ~(4'hF << out_count)) == 4'h0) & ~response_done);
      end
      if (state == ST_WAIT) begin
        assert ((out_last & ~(4'hF << out_count))
                == (r1_valid ? 4'h0 : (4'h1 << (out_count - 3'd1)) & ~(4'hF << out_count)));
        assert (response_done ? (~r1_valid & (out_count == 3'd0)) : (r1_valid ? r1_last : (out_count != 3'd0)));
      end
      if (r1_valid & r1_read) begin
        assert (((state == ST_READ) | (state == ST_SNAP) | (state == ST_WAIT))
                & ((opcode_q == OP_READ) | (opcode_q == OP_SNAPSHOT)));
      end
    end
  end
`endif

  // REACHED CASES
  always_comb begin
    if (!first) begin
      cover (extra);
      cover (exposed & restart_q);
    end
  end

endmodule

bind im2c_control im2c_control_capture_start_check u_capture_start_check (
  .clk                   (clk),
  .reset                 (reset),
  .adapt_on              (adapt_on),
  .stream_q              (stream_q),
  .kernel_mode           (kernel_mode),
  .kernel_mode_q         (kernel_mode_q),
  .capture_active        (capture_active),
  .update_busy           (update_busy),
  .capture_ready         (ready[CAPTURE]),
  .adapt_commit_blocking (adapt_commit_blocking),
  .capture_start         (capture_start),
  .restart_pending       (restart_pending),
  .restart_q             (restart_q),
  .enable_q              (enable_q[3:0]),
  .enable_delayed        (enable_delayed[3:0]),
  .state                 (state),
  .after_drop            (after_drop),
  .opcode_q              (opcode_q),
  .r1_valid              (r1_valid),
  .r1_read               (r1_read),
  .r1_last               (r1_last),
  .r1_address            (r1_word[15:0]),
  .out_count             (out_count),
  .out_nonempty          (out_nonempty),
  .out_last              ({out_last[3], out_last[2], out_last[1], out_last[0]}),
  .response_done         (response_done)
);
