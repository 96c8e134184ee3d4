// Control: message port, registers, status counters, restart and commit sequencing, clock enables.
module im2c_control (
  input  logic              clk,
  input  logic              reset,

  input  logic              msg_in_tvalid,
  output logic              msg_in_tready,
  input  logic [31:0]       msg_in_tdata,
  input  logic              msg_in_tlast,
  output logic              msg_out_tvalid,
  input  logic              msg_out_tready,
  output logic [31:0]       msg_out_tdata,
  output logic              msg_out_tlast,

  input  logic              pair_valid,
  input  logic [31:0]       pair_read_count,
  input  logic              rx_valid,
  input  logic [31:0]       rx_index,
  input  logic              tx_flush_event,
  input  logic              rx_flush_event,
  input  logic              egress_flush_event,
  input  logic              tx_drop,
  input  logic              rx_drop,
  input  logic              egress_drop,
  output logic [6:0]        delay,
  output logic              restart,

  output logic              en_filter0_q,
  output logic              en_filter1_q,
  output logic              en_kernel_q,
  output logic              en_capture_q,
  output logic              en_adapt_q,

  output logic [1:0]        half_on,
  output logic              filter_commit,
  output logic [1:0]        tap_write,
  output logic [3:0]        tap_index,
  output logic [31:0]       tap_data,
  input  logic [1:0]        filter_busy,
  input  logic [24*32-1:0]  live_taps,

  output logic              stream,
  output logic              pair_tag,
  input  logic              regressor_busy,
  output logic              weight_write,
  output logic [3:0]        weight_index,
  output logic [17:0]       weight_data,
  output logic              kernel_swap,
  input  logic              kernel_tag,
  input  logic              kernel_busy,
  input  logic [12*18-1:0]  live_weights,
  input  logic              pairing,
  input  logic              pair_first,
  input  logic              underrun,
  input  logic              overrun,
  input  logic              drift,
  output logic              use_cancel,

  output logic              capture_start,
  output logic              capture_half,
  output logic [31:0]       capture_index,
  output logic              update_half,
  input  logic              capture_busy,
  input  logic              capture_done,
  output logic              capture_stop,

  output logic              adapt_start,
  output logic [15:0]       step_size,
  output logic [17:0]       forget,
  output logic [31:0]       init_diag,
  input  logic              adapt_busy,
  input  logic              adapt_done,
  input  logic              rls_reset_event,
  input  logic              coef_write,
  input  logic [5:0]        coef_index,
  input  logic [31:0]       coef_data
);

  localparam logic [31:0] ID_VALUE = 32'h494D_3243;
  localparam logic [15:0] PERIOD_MIN = 16'd4096;

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_SNAPSHOT = 4'd3;

  localparam logic [3:0] STATUS_REFUSED = 4'd1;
  localparam logic [3:0] STATUS_ADDRESS = 4'd2;
  localparam logic [3:0] STATUS_LENGTH = 4'd3;
  localparam logic [3:0] STATUS_OPCODE = 4'd4;

  // ADDRESS MAP
  typedef enum logic [2:0] {
    CLASS_NONE,
    CLASS_READ_ONLY,
    CLASS_CONFIG,
    CLASS_COMMAND,
    CLASS_TAP0,
    CLASS_TAP1,
    CLASS_WEIGHT
  } class_t;

  function automatic class_t address_class(input logic [15:0] address);
    if (address == 16'h0000) begin
      return CLASS_READ_ONLY;
    end else if (address <= 16'h0006) begin
      return CLASS_CONFIG;
    end else if (address == 16'h0007) begin
      return CLASS_COMMAND;
    end else if (address >= 16'h0010 && address <= 16'h0022) begin
      return CLASS_READ_ONLY;
    end else if (address[15:4] == 12'h010 && address[3:0] < 4'd12) begin
      return CLASS_TAP0;
    end else if (address[15:4] == 12'h011 && address[3:0] < 4'd12) begin
      return CLASS_TAP1;
    end else if (address[15:4] == 12'h012 && (address[3:0] < 4'd6 || (address[3:0] >= 4'd8 && address[3:0] < 4'd14))) begin
      return CLASS_WEIGHT;
    end else begin
      return CLASS_NONE;
    end
  endfunction

  // A READ is answered with one status in its header, so the whole range is
  // checked at once: it must lie inside one block of registers.
  function automatic logic range_valid(input logic [15:0] address, input logic [7:0] count);
    logic [16:0] last;
    last = 17'(address) + 17'(count) - 17'd1;
    return (count == 8'd0)
         || (last <= 17'h00007)
         || (17'(address) >= 17'h00010 && last <= 17'h00022)
         || (17'(address) >= 17'h00100 && last <= 17'h0010B)
         || (17'(address) >= 17'h00110 && last <= 17'h0011B)
         || (17'(address) >= 17'h00120 && last <= 17'h00125)
         || (17'(address) >= 17'h00128 && last <= 17'h0012D);
  endfunction

  // CONFIGURATION
  logic [3:0]  control_q;
  logic [6:0]  delay_q;
  logic [15:0] step_q;
  logic [17:0] forget_q;
  logic [31:0] init_diag_q;
  logic [15:0] period_q;
  logic        tx0_on;
  logic        tx1_on;
  logic        cancel_on;
  logic        adapt_on;
  logic        kernel_mode;

  assign tx0_on = control_q[0];
  assign tx1_on = control_q[1];
  assign cancel_on = control_q[2];
  assign adapt_on = control_q[3];
  assign kernel_mode = (tx0_on | tx1_on) & (cancel_on | adapt_on);

  assign delay = delay_q;
  assign step_size = step_q;
  assign forget = forget_q;
  assign init_diag = init_diag_q;

  // MESSAGE INPUT BUFFER
  logic        tready_q;
  logic        taking_q;
  logic [1:0]  in_count;
  logic [31:0] in_data [2];
  logic        in_last [2];
  logic        accept;
  logic        in_pop;
  logic [1:0]  in_count_next;
  logic [31:0] head;
  logic        head_last;
  logic        head_valid;
  logic        in_slot;
  logic        response_done;

  assign in_slot = in_count[0] ^ in_pop;
  assign msg_in_tready = tready_q & ~reset;
  assign accept = msg_in_tvalid & msg_in_tready;
  assign in_count_next = in_count + 2'(accept) - 2'(in_pop);
  assign head = in_data[0];
  assign head_last = in_last[0];
  assign head_valid = (in_count != 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      in_count <= 2'd0;
      tready_q <= 1'b0;
      taking_q <= 1'b1;
    end else begin
      in_count <= in_count_next;
      if (accept & msg_in_tlast) begin
        taking_q <= 1'b0;
      end else if (response_done) begin
        taking_q <= 1'b1;
      end
      tready_q <= ((taking_q & ~(accept & msg_in_tlast)) | response_done) & (in_count_next < 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    in_data[0] <= (accept && !in_slot) ? msg_in_tdata : (in_pop ? in_data[1] : in_data[0]);
    in_last[0] <= (accept && !in_slot) ? msg_in_tlast : (in_pop ? in_last[1] : in_last[0]);
    if (accept && in_slot) begin
      in_data[1] <= msg_in_tdata;
      in_last[1] <= msg_in_tlast;
    end
  end

  // RESPONSE PIPELINE
  // Every response word passes one register stage, where a read address is
  // turned into data, and then a four-word output queue. Words are issued
  // only while the queue has room for them. The queue's next state is formed
  // for both values of msg_out_tready, which arrives late, and selected last.
  logic        issue;
  logic        issue_read;
  logic [31:0] issue_word;
  logic        issue_last;
  logic        issue_room;
  logic        r1_valid;
  logic        r1_read;
  logic [31:0] r1_word;
  logic        r1_last;
  logic [31:0] read_data;
  logic [31:0] push_word;
  logic [31:0] out_data [4];
  logic        out_last [4];
  logic [2:0]  out_count;
  logic [2:0]  filled_count;
  logic        out_nonempty;
  logic        out_pop;
  logic [31:0] keep_data [4];
  logic        keep_last [4];
  logic [31:0] shift_data [4];
  logic        shift_last [4];

  assign issue_room = ({1'b0, out_count} + 4'(r1_valid)) < 4'd4;
  assign out_pop = out_nonempty & msg_out_tready & ~reset;
  assign push_word = r1_read ? read_data : r1_word;
  assign filled_count = out_count + 3'(r1_valid);

  assign msg_out_tvalid = out_nonempty & ~reset;
  assign msg_out_tdata = out_data[0];
  assign msg_out_tlast = out_last[0];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      keep_data[k] = (r1_valid && out_count == 3'(k)) ? push_word : out_data[k];
      keep_last[k] = (r1_valid && out_count == 3'(k)) ? r1_last : out_last[k];
      if (k < 3) begin
        shift_data[k] = (r1_valid && out_count == 3'(k + 1)) ? push_word : out_data[k+1];
        shift_last[k] = (r1_valid && out_count == 3'(k + 1)) ? r1_last : out_last[k+1];
      end else begin
        shift_data[k] = push_word;
        shift_last[k] = r1_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      r1_valid <= 1'b0;
      out_count <= 3'd0;
      out_nonempty <= 1'b0;
      response_done <= 1'b0;
    end else begin
      r1_valid <= issue;
      out_count <= out_pop ? filled_count - 3'd1 : filled_count;
      out_nonempty <= out_pop ? (filled_count > 3'd1) : (filled_count != 3'd0);
      response_done <= out_pop & out_last[0];
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      r1_read <= issue_read;
      r1_word <= issue_word;
      r1_last <= issue_last;
    end
    for (int k = 0; k < 4; k++) begin
      out_data[k] <= out_pop ? shift_data[k] : keep_data[k];
    end
  end

  // The last flags are reset so that msg_out_tlast is known from the first cycle after reset.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (reset) begin
        out_last[k] <= 1'b0;
      end else begin
        out_last[k] <= out_pop ? shift_last[k] : keep_last[k];
      end
    end
  end

  // GATE STATE
  logic [4:0] enable_q;
  logic [4:0] enable_delayed;
  logic [4:0] ready;
  logic [4:0] need;
  logic [4:0] hold;

  localparam int FILTER0 = 0;
  localparam int FILTER1 = 1;
  localparam int KERNEL = 2;
  localparam int CAPTURE = 3;
  localparam int ADAPT = 4;

  // A gated unit takes a strobe only two cycles after its enable rose: one
  // cycle for the enable register, one for the latch of the gate.
  assign ready = enable_q & enable_delayed;

  logic commit_now;                     // pair boundary of a commit

  // DECODER
  typedef enum logic [2:0] {
    ST_HEADER,
    ST_WRITE,
    ST_DROP,
    ST_READ,
    ST_SNAP_WAIT,
    ST_SNAP,
    ST_REPLY,
    ST_WAIT
  } state_t;

  state_t      state;
  state_t      after_drop;
  logic [3:0]  opcode_q;
  logic [7:0]  count_q;
  logic [15:0] base_q;
  logic [15:0] word_address;
  logic [8:0]  remaining;
  logic [3:0]  status_q;
  logic [7:0]  written_q;
  logic [8:0]  issue_index;
  logic        snapshot_busy;
  logic        snapshot_start;
  logic        decoder_hold;
  class_t      word_class;
  logic        coef_refused;
  logic        commit_pending;
  logic        update_busy;
  logic        host_commit_q;
  logic        update_request;
  logic        update_active;
  logic        adapt_commit_pending;
  logic        restart_pending;
  logic        kernel_swap_pending;
  logic        commit_armed;
  logic        word_done;
  logic        word_refused;
  logic [3:0]  word_status;
  logic        word_wait;
  logic        target_ready;
  logic        host_tap_write_0;
  logic        host_tap_write_1;
  logic        host_weight_write;
  logic        config_write;
  logic        command_write;
  logic        clear_request;
  logic        restart_request;
  logic        commit_request_host;
  logic [3:0]  header_status;
  logic [5:0]  snap_item;
  logic [15:0] snap_address;

  assign update_busy = update_request | update_active;
  assign commit_pending = host_commit_q | adapt_commit_pending | kernel_swap_pending;
  assign coef_refused = adapt_on | update_busy | commit_pending;
  assign decoder_hold = host_commit_q | restart_pending | kernel_swap_pending;
  assign word_class = address_class(word_address);

  // Per data word of a WRITE: decide, possibly wait for a gate, then retire.
  always_comb begin
    word_refused = 1'b0;
    word_status = 4'd0;
    word_wait = 1'b0;
    target_ready = 1'b1;
    case (word_class)
      CLASS_TAP0: target_ready = ready[FILTER0];
      CLASS_TAP1: target_ready = ready[FILTER1];
      CLASS_WEIGHT: target_ready = ready[KERNEL];
      default: target_ready = 1'b1;
    endcase
    case (word_class)
      CLASS_NONE: begin
        word_refused = 1'b1;
        word_status = STATUS_ADDRESS;
      end
      CLASS_READ_ONLY: begin
        word_refused = 1'b1;
        word_status = STATUS_REFUSED;
      end
      CLASS_COMMAND: begin
        if (head[0] & coef_refused) begin
          word_refused = 1'b1;
          word_status = STATUS_REFUSED;
        end
      end
      CLASS_TAP0, CLASS_TAP1, CLASS_WEIGHT: begin
        if (coef_refused) begin
          word_refused = 1'b1;
          word_status = STATUS_REFUSED;
        end else begin
          word_wait = ~target_ready;
        end
      end
      default: begin
      end
    endcase
  end

  assign word_done = (state == ST_WRITE) & head_valid & ~decoder_hold & ~word_wait;
  assign config_write = word_done & (word_class == CLASS_CONFIG);
  assign command_write = word_done & ~word_refused & (word_class == CLASS_COMMAND);
  assign host_tap_write_0 = word_done & ~word_refused & (word_class == CLASS_TAP0);
  assign host_tap_write_1 = word_done & ~word_refused & (word_class == CLASS_TAP1);
  assign host_weight_write = word_done & ~word_refused & (word_class == CLASS_WEIGHT);
  assign clear_request = command_write & head[2];
  assign restart_request = command_write & head[1];
  assign commit_request_host = command_write & head[0];

  assign header_status = (head[31:28] == OP_WRITE) ? (((head[27:20] == 8'd0) != head_last) ? STATUS_LENGTH : 4'd0)
                       : (head[31:28] == OP_READ) ? (~range_valid(head[15:0], head[27:20]) ? STATUS_ADDRESS
                                                     : ~head_last ? STATUS_LENGTH : 4'd0)
                       : (head[31:28] == OP_SNAPSHOT) ? (~head_last ? STATUS_LENGTH : 4'd0)
                       : STATUS_OPCODE;

  // A snapshot may start while a commit is armed, which then drops and waits
  // for the last snapshot word. A stopped TX stream can hold a commit armed
  // for good, so the snapshot must not wait for it.
  assign snapshot_start = (state == ST_SNAP_WAIT) & ~commit_now & ~kernel_swap_pending;

  // Snapshot order: TAP0[0..11], TAP1[0..11], WEIGHT_I[0..5], WEIGHT_Q[0..5].
  assign snap_item = 6'(issue_index - 9'd1);
  always_comb begin
    if (snap_item < 6'd12) begin
      snap_address = 16'h0100 + 16'(snap_item);
    end else if (snap_item < 6'd24) begin
      snap_address = 16'h0110 + 16'(snap_item - 6'd12);
    end else if (snap_item < 6'd30) begin
      snap_address = 16'h0120 + 16'(snap_item - 6'd24);
    end else begin
      snap_address = 16'h0128 + 16'(snap_item - 6'd30);
    end
  end

  always_comb begin
    in_pop = 1'b0;
    issue = 1'b0;
    issue_read = 1'b0;
    issue_word = 32'd0;
    issue_last = 1'b0;
    case (state)
      ST_HEADER, ST_DROP: begin
        in_pop = head_valid;
      end
      ST_WRITE: begin
        in_pop = word_done;
      end
      ST_READ: begin
        issue = issue_room;
        if (issue_index == 9'd0) begin
          issue_word = {OP_READ, count_q, status_q, base_q};
          issue_last = (count_q == 8'd0);
        end else begin
          issue_read = 1'b1;
          issue_word = {16'd0, 16'(base_q + 16'(issue_index) - 16'd1)};
          issue_last = (issue_index == 9'(count_q));
        end
      end
      ST_SNAP: begin
        issue = issue_room;
        if (issue_index == 9'd0) begin
          issue_word = {OP_SNAPSHOT, 8'd36, status_q, 16'h0100};
        end else begin
          issue_read = 1'b1;
          issue_word = {16'd0, snap_address};
          issue_last = (issue_index == 9'd36);
        end
      end
      ST_REPLY: begin
        issue = issue_room & ~decoder_hold;
        issue_last = 1'b1;
        if (opcode_q == OP_WRITE) begin
          issue_word = {OP_WRITE, written_q, status_q, base_q};
        end else begin
          issue_word = {opcode_q, 8'd0, STATUS_OPCODE, base_q};
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= ST_HEADER;
      after_drop <= ST_REPLY;
      status_q <= 4'd0;
      snapshot_busy <= 1'b0;
    end else begin
      case (state)
        ST_HEADER: begin
          if (head_valid) begin
            opcode_q <= head[31:28];
            count_q <= head[27:20];
            base_q <= head[15:0];
            word_address <= head[15:0];
            remaining <= 9'(head[27:20]);
            written_q <= 8'd0;
            issue_index <= 9'd0;
            status_q <= header_status;
            case (head[31:28])
              OP_WRITE: begin
                after_drop <= ST_REPLY;
                if (head_last) begin
                  state <= ST_REPLY;
                end else if (head[27:20] == 8'd0) begin
                  state <= ST_DROP;
                end else begin
                  state <= ST_WRITE;
                end
              end
              OP_READ: begin
                after_drop <= ST_READ;
                state <= head_last ? ST_READ : ST_DROP;
              end
              OP_SNAPSHOT: begin
                after_drop <= ST_SNAP_WAIT;
                state <= head_last ? ST_SNAP_WAIT : ST_DROP;
              end
              default: begin
                after_drop <= ST_REPLY;
                state <= head_last ? ST_REPLY : ST_DROP;
              end
            endcase
          end
        end
        ST_WRITE: begin
          if (word_done) begin
            word_address <= word_address + 16'd1;
            remaining <= remaining - 9'd1;
            if (~word_refused) begin
              written_q <= written_q + 8'd1;
            end
            if (status_q == 4'd0) begin
              if (word_refused) begin
                status_q <= word_status;
              end else if (head_last != (remaining == 9'd1)) begin
                status_q <= STATUS_LENGTH;
              end
            end
            if (head_last) begin
              state <= ST_REPLY;
            end else if (remaining == 9'd1) begin
              state <= ST_DROP;
            end
          end
        end
        ST_DROP: begin
          if (head_valid & head_last) begin
            state <= after_drop;
          end
        end
        ST_READ: begin
          if (issue) begin
            issue_index <= issue_index + 9'd1;
            if (issue_last) begin
              state <= ST_WAIT;
            end
          end
        end
        ST_SNAP_WAIT: begin
          if (snapshot_start) begin
            snapshot_busy <= 1'b1;
            state <= ST_SNAP;
          end
        end
        ST_SNAP: begin
          if (issue) begin
            issue_index <= issue_index + 9'd1;
            if (issue_last) begin
              state <= ST_WAIT;
            end
          end
        end
        ST_REPLY: begin
          if (issue) begin
            state <= ST_WAIT;
          end
        end
        ST_WAIT: begin
          if (response_done) begin
            snapshot_busy <= 1'b0;
            state <= ST_HEADER;
          end
        end
        default: begin
          state <= ST_HEADER;
        end
      endcase
    end
  end

  // CONFIGURATION WRITES
  always_ff @(posedge clk) begin
    if (reset) begin
      control_q <= 4'd0;
      delay_q <= 7'd0;
      step_q <= 16'h0100;
      forget_q <= 18'h3F5C3;
      init_diag_q <= 32'h0001_0000;
      period_q <= PERIOD_MIN;
    end else if (config_write) begin
      case (word_address[2:0])
        3'd1: control_q <= head[3:0];
        3'd2: delay_q <= head[6:0];
        3'd3: step_q <= head[15:0];
        3'd4: forget_q <= head[17:0];
        3'd5: init_diag_q <= head;
        3'd6: period_q <= (head[15:0] < PERIOD_MIN) ? PERIOD_MIN : {head[15:1], 1'b0};
        default: begin
        end
      endcase
    end
  end

  // STREAMING STATE
  // Each flag follows CONTROL once the gate behind it is open; the units
  // sample it with their strobes, so a change lands on a pair or sample
  // boundary. use_cancel rises only with the restart pulse, because every
  // rise is a start event and a sample in flight before it must leave raw.
  logic [1:0] half_on_q;
  logic       stream_q;
  logic       use_cancel_q;
  logic       restart_q;
  logic       kernel_mode_q;
  logic       cancel_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      half_on_q <= 2'b00;
      stream_q <= 1'b0;
      use_cancel_q <= 1'b0;
      kernel_mode_q <= 1'b0;
      cancel_q <= 1'b0;
    end else begin
      half_on_q[0] <= tx0_on & (half_on_q[0] | ready[FILTER0]);
      half_on_q[1] <= tx1_on & (half_on_q[1] | ready[FILTER1]);
      stream_q <= kernel_mode & (stream_q | ready[KERNEL]);
      use_cancel_q <= cancel_on & (tx0_on | tx1_on) & (use_cancel_q | restart_q);
      kernel_mode_q <= kernel_mode;
      cancel_q <= cancel_on;
    end
  end

  assign half_on = half_on_q;
  assign stream = stream_q;
  assign use_cancel = use_cancel_q;

  // RESTART SEQUENCER
  // Start events are gathered until every gated unit that takes the restart
  // has its gate open; then one pulse goes to all of them.
  logic restart_event;
  logic restart_issue;
  logic capture_aborted;

  // The first flush event of each FIFO after a core reset ends the flush of
  // that reset, which has cleared the core already, so it starts nothing.
  // Every core reset gives exactly one such event per FIFO after its release,
  // because a TX or RX reset that finds the core's request makes no request.
  logic [2:0] reset_flush;
  logic [2:0] flush_event;

  assign flush_event = {egress_flush_event, rx_flush_event, tx_flush_event};

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_flush <= 3'b111;
    end else begin
      reset_flush <= reset_flush & ~flush_event;
    end
  end

  assign restart_event = restart_request
                       | (kernel_mode & ~kernel_mode_q)
                       | (cancel_on & ~cancel_q)
                       | (|(flush_event & ~reset_flush))
                       | (stream_q & (underrun | overrun | drift));
  // After an aborted capture the restart does not wait for the capture gate,
  // which is closed, because the capture unit is idle already.
  assign restart_issue = restart_pending & ready[FILTER0] & ready[FILTER1] & ready[KERNEL]
                       & (ready[CAPTURE] | capture_aborted);

  always_ff @(posedge clk) begin
    if (reset) begin
      restart_pending <= 1'b0;
      restart_q <= 1'b0;
    end else begin
      restart_pending <= (restart_pending | restart_event) & ~restart_issue;
      restart_q <= restart_issue;
    end
  end

  assign restart = restart_q;

  // PAIR GRID
  logic        strobe;
  logic [31:0] pair_count;
  logic [15:0] grid_left;
  logic        grid_next;
  logic        grid_point;
  logic        grid_half;

  assign strobe = pair_valid & ~restart_q;
  assign grid_next = (grid_left == 16'd0);
  assign grid_point = strobe & grid_next;

  always_ff @(posedge clk) begin
    if (reset | restart_q) begin
      pair_count <= 32'd0;
      grid_left <= 16'd0;
      grid_half <= 1'b0;
    end else if (strobe) begin
      pair_count <= pair_count + 32'd1;
      grid_left <= grid_next ? period_q - 16'd1 : grid_left - 16'd1;
      if (grid_next) begin
        grid_half <= ~grid_half;
      end
    end
  end

  // CAPTURE AND UPDATE
  logic adapt_start_q;
  logic capture_active;
  logic capture_half_q;
  logic update_half_q;
  logic adapt_commit_due;
  logic adapt_commit_blocking;
  logic capture_allowed;
  logic late_update;
  logic capture_finished;
  logic update_finished;

  assign adapt_commit_blocking = adapt_commit_pending & ~commit_now;
  assign capture_allowed = adapt_on & stream_q & ~capture_active & ~update_busy & ready[CAPTURE];
  assign capture_start = grid_point & capture_allowed & ~adapt_commit_blocking;
  assign late_update = grid_point & adapt_on & stream_q & (update_busy | adapt_commit_blocking);
  assign capture_half = grid_half;
  assign capture_index = {1'b0, pair_count[31:1]};
  assign capture_finished = capture_done & capture_active;

  // A capture that the stopped kernel can no longer complete is aborted once
  // the values in flight have landed. capture_active stays set until the
  // next restart, as for a stalled capture, so no capture starts before it.
  assign capture_stop = ~kernel_mode & ~stream_q & ~regressor_busy & ~kernel_busy;
  assign capture_aborted = capture_active & ~capture_busy;
  assign update_finished = adapt_done & update_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_active <= 1'b0;
      capture_half_q <= 1'b0;
      update_request <= 1'b0;
      update_active <= 1'b0;
      update_half_q <= 1'b0;
      adapt_start_q <= 1'b0;
    end else begin
      if (capture_start) begin
        capture_active <= 1'b1;
        capture_half_q <= grid_half;
      end else if (capture_finished | restart_q) begin
        capture_active <= 1'b0;
      end
      adapt_start_q <= 1'b0;
      if (capture_finished) begin
        update_request <= 1'b1;
        update_half_q <= capture_half_q;
      end else if (update_request & ready[ADAPT]) begin
        update_request <= 1'b0;
        update_active <= 1'b1;
        adapt_start_q <= 1'b1;
      end
      if (update_finished) begin
        update_active <= 1'b0;
      end
    end
  end

  assign adapt_start = adapt_start_q;
  assign update_half = update_half_q;

  // COMMIT
  // Filter halves swap in the cycle of commit_now, the kernel when the first
  // regressor value of the new set reaches it, or by kernel_swap once no
  // value of the old set is left in flight.
  logic commit_request;
  logic pipeline_idle;
  logic set_tag;
  logic kernel_swap_q;

  assign commit_request = host_commit_q | (adapt_commit_pending & (adapt_commit_due | grid_next));
  assign pipeline_idle = ~filter_busy[0] & ~filter_busy[1] & ~regressor_busy & ~kernel_busy;
  assign commit_now = commit_armed & ~restart_q
                    & ((strobe & (host_commit_q | (adapt_commit_pending & (adapt_commit_due | grid_next))))
                       | (host_commit_q & pipeline_idle & ~pair_valid));
  assign kernel_swap_pending = kernel_tag ^ set_tag;
  assign filter_commit = commit_now;
  assign pair_tag = set_tag ^ commit_now;

  always_ff @(posedge clk) begin
    if (reset) begin
      host_commit_q <= 1'b0;
      adapt_commit_pending <= 1'b0;
      adapt_commit_due <= 1'b0;
      commit_armed <= 1'b0;
      set_tag <= 1'b0;
      kernel_swap_q <= 1'b0;
    end else begin
      commit_armed <= commit_request & ~commit_now & ~snapshot_busy & ~snapshot_start
                    & ready[FILTER0] & ready[FILTER1] & ready[KERNEL];
      if (commit_now) begin
        host_commit_q <= 1'b0;
        adapt_commit_pending <= 1'b0;
        adapt_commit_due <= 1'b0;
        set_tag <= ~set_tag;
      end else begin
        if (commit_request_host) begin
          host_commit_q <= 1'b1;
        end
        if (update_finished) begin
          adapt_commit_pending <= 1'b1;
        end
        if (grid_point & adapt_commit_pending & snapshot_busy) begin
          adapt_commit_due <= 1'b1;
        end
      end
      kernel_swap_q <= kernel_swap_pending & ~kernel_swap_q & ~commit_now & ready[KERNEL]
                     & ~regressor_busy & ~kernel_busy
                     & (~stream_q | (~filter_busy[0] & ~filter_busy[1] & ~pair_valid));
    end
  end

  assign kernel_swap = kernel_swap_q;

  // SHADOW WRITES
  // Results of an update take priority; host writes are refused while an
  // update runs, so the two never meet.
  logic adapt_writing;

  assign adapt_writing = coef_write & update_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      tap_write <= 2'b00;
      weight_write <= 1'b0;
    end else begin
      tap_write[0] <= adapt_writing ? (coef_index < 6'd12) : host_tap_write_0;
      tap_write[1] <= adapt_writing ? (coef_index >= 6'd12 && coef_index < 6'd24) : host_tap_write_1;
      weight_write <= adapt_writing ? (coef_index >= 6'd24 && coef_index < 6'd36) : host_weight_write;
    end
  end

  always_ff @(posedge clk) begin
    if (adapt_writing) begin
      tap_index <= (coef_index < 6'd12) ? coef_index[3:0] : 4'(coef_index - 6'd12);
      tap_data <= coef_data;
      weight_index <= 4'(coef_index - 6'd24);
      weight_data <= coef_data[17:0];
    end else begin
      tap_index <= word_address[3:0];
      tap_data <= head;
      weight_index <= (word_address[3:0] < 4'd8) ? word_address[3:0] : word_address[3:0] - 4'd2;
      weight_data <= head[17:0];
    end
  end

  // CLOCK ENABLES
  logic host_wants_filter0;
  logic host_wants_filter1;
  logic host_wants_kernel;
  logic coef_target_open;

  assign coef_target_open = (state == ST_WRITE) & head_valid & ~coef_refused;
  assign host_wants_filter0 = coef_target_open & (word_class == CLASS_TAP0);
  assign host_wants_filter1 = coef_target_open & (word_class == CLASS_TAP1);
  assign host_wants_kernel = coef_target_open & (word_class == CLASS_WEIGHT);

  assign need[FILTER0] = tx0_on | half_on_q[0] | filter_busy[0];
  assign need[FILTER1] = tx1_on | half_on_q[1] | filter_busy[1];
  assign need[KERNEL] = kernel_mode | stream_q | use_cancel_q | regressor_busy | kernel_busy;
  assign need[CAPTURE] = capture_busy | (adapt_on & stream_q & grid_next);
  assign need[ADAPT] = update_request | update_active | adapt_start_q | adapt_busy;

  assign hold[FILTER0] = host_wants_filter0 | tap_write[0] | commit_request | commit_armed
                       | update_active | restart_pending | restart_q;
  assign hold[FILTER1] = host_wants_filter1 | tap_write[1] | commit_request | commit_armed
                       | update_active | restart_pending | restart_q;
  assign hold[KERNEL] = host_wants_kernel | weight_write | commit_request | commit_armed
                      | kernel_swap_pending | kernel_swap_q | update_active | restart_pending | restart_q;
  assign hold[CAPTURE] = restart_pending | restart_q;
  assign hold[ADAPT] = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      enable_q <= 5'b11111;
      enable_delayed <= 5'b11111;
    end else begin
      enable_q <= need | hold;
      enable_delayed <= enable_q;
    end
  end

  assign en_filter0_q = enable_q[FILTER0];
  assign en_filter1_q = enable_q[FILTER1];
  assign en_kernel_q = enable_q[KERNEL];
  assign en_capture_q = enable_q[CAPTURE];
  assign en_adapt_q = enable_q[ADAPT];

  // STATUS COUNTERS
  logic        clear_q;
  logic        start_pair_pending;
  logic [31:0] rx_index_q;
  logic [31:0] commit_index_q;
  logic [31:0] commit_count_q;
  logic [31:0] start_pair_q;
  logic [31:0] start_rx_q;
  logic [31:0] update_count_q;
  logic [31:0] update_cycles_q;
  logic [31:0] rls_resets_q;
  logic [31:0] underruns_q;
  logic [31:0] overruns_q;
  logic [31:0] restarts_q;
  logic [31:0] filter_pairs_q;
  logic [31:0] filter_busy_q;
  logic [31:0] late_updates_q;
  logic [31:0] tx_drops_q;
  logic [31:0] rx_drops_q;
  logic [31:0] write_errors_q;
  logic [31:0] capture_count_q;
  logic        write_error;

  assign write_error = word_done & word_refused;

  // The clear selects after the adder, because it fans out to every counter.
  function automatic logic [31:0] count_up(input logic clear, input logic [31:0] value, input logic [1:0] step);
    return clear ? 32'(step) : value + 32'(step);
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_q <= 1'b0;
      start_pair_pending <= 1'b1;
    end else begin
      clear_q <= clear_request;
      if (restart_q) begin
        start_pair_pending <= 1'b1;
      end else if (strobe) begin
        start_pair_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rx_valid) begin
      rx_index_q <= rx_index;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_index_q <= 32'd0;
      commit_count_q <= 32'd0;
      start_pair_q <= 32'd0;
      start_rx_q <= 32'd0;
      update_count_q <= 32'd0;
      update_cycles_q <= 32'd0;
      rls_resets_q <= 32'd0;
      underruns_q <= 32'd0;
      overruns_q <= 32'd0;
      restarts_q <= 32'd0;
      filter_pairs_q <= 32'd0;
      filter_busy_q <= 32'd0;
      late_updates_q <= 32'd0;
      tx_drops_q <= 32'd0;
      rx_drops_q <= 32'd0;
      write_errors_q <= 32'd0;
      capture_count_q <= 32'd0;
    end else begin
      if (commit_now) begin
        commit_index_q <= pair_count;
      end else if (clear_q) begin
        commit_index_q <= 32'd0;
      end
      if (strobe & start_pair_pending) begin
        start_pair_q <= pair_read_count;
      end else if (clear_q) begin
        start_pair_q <= 32'd0;
      end
      if (pair_first) begin
        start_rx_q <= rx_index_q;
      end else if (clear_q) begin
        start_rx_q <= 32'd0;
      end
      if (adapt_start_q) begin
        update_cycles_q <= 32'd1;
      end else if (update_active & ~adapt_done) begin
        update_cycles_q <= count_up(clear_q, update_cycles_q, 2'd1);
      end else if (clear_q) begin
        update_cycles_q <= 32'd0;
      end
      commit_count_q <= count_up(clear_q, commit_count_q, 2'(commit_now));
      update_count_q <= count_up(clear_q, update_count_q, 2'(update_finished));
      rls_resets_q <= count_up(clear_q, rls_resets_q, 2'(rls_reset_event & update_active));
      underruns_q <= count_up(clear_q, underruns_q, 2'(stream_q & underrun));
      overruns_q <= count_up(clear_q, overruns_q, 2'(stream_q & overrun));
      restarts_q <= count_up(clear_q, restarts_q, 2'(restart_q));
      filter_pairs_q <= count_up(clear_q, filter_pairs_q, 2'(strobe & (|half_on_q)));
      filter_busy_q <= count_up(clear_q, filter_busy_q, 2'(|filter_busy));
      late_updates_q <= count_up(clear_q, late_updates_q, 2'(late_update));
      tx_drops_q <= count_up(clear_q, tx_drops_q, 2'(tx_drop));
      rx_drops_q <= count_up(clear_q, rx_drops_q, 2'(rx_drop) + 2'(egress_drop));
      write_errors_q <= count_up(clear_q, write_errors_q, 2'(write_error));
      capture_count_q <= count_up(clear_q, capture_count_q, 2'(capture_finished));
    end
  end

  // READ MULTIPLEXER
  logic [15:0] read_address;
  logic [31:0] status_word;
  logic [17:0] weight_word;
  logic [31:0] tap_word;

  assign read_address = r1_word[15:0];
  assign status_word = {26'd0, ~(use_cancel_q & pairing), snapshot_busy, commit_pending,
                        update_busy, capture_busy, pairing};

  // Reads of the coefficient blocks, with entry 0 for the holes between them.
  always_comb begin
    tap_word = live_taps[31:0];
    weight_word = live_weights[17:0];
    for (int k = 1; k < 24; k++) begin
      if (read_address[4:0] == 5'(k < 12 ? k : k + 4)) begin
        tap_word = live_taps[32*k +: 32];
      end
    end
    for (int k = 1; k < 12; k++) begin
      if (read_address[3:0] == 4'(k < 6 ? k : k + 2)) begin
        weight_word = live_weights[18*k +: 18];
      end
    end
  end

  always_comb begin
    read_data = 32'd0;
    case (read_address[15:4])
      12'h000: begin
        case (read_address[3:0])
          4'h0: read_data = ID_VALUE;
          4'h1: read_data = {28'd0, control_q};
          4'h2: read_data = {25'd0, delay_q};
          4'h3: read_data = {16'd0, step_q};
          4'h4: read_data = {14'd0, forget_q};
          4'h5: read_data = init_diag_q;
          4'h6: read_data = {16'd0, period_q};
          default: read_data = 32'd0;
        endcase
      end
      12'h001: begin
        case (read_address[3:0])
          4'h0: read_data = status_word;
          4'h1: read_data = commit_index_q;
          4'h2: read_data = commit_count_q;
          4'h3: read_data = start_pair_q;
          4'h4: read_data = start_rx_q;
          4'h5: read_data = update_count_q;
          4'h6: read_data = update_cycles_q;
          4'h7: read_data = rls_resets_q;
          4'h8: read_data = underruns_q;
          4'h9: read_data = overruns_q;
          4'hA: read_data = restarts_q;
          4'hB: read_data = filter_pairs_q;
          4'hC: read_data = filter_busy_q;
          4'hD: read_data = late_updates_q;
          4'hE: read_data = tx_drops_q;
          4'hF: read_data = rx_drops_q;
          default: read_data = 32'd0;
        endcase
      end
      12'h002: begin
        case (read_address[3:0])
          4'h0: read_data = write_errors_q;
          4'h1: read_data = capture_count_q;
          4'h2: read_data = pair_count;
          default: read_data = 32'd0;
        endcase
      end
      12'h010, 12'h011: begin
        if (read_address[3:0] < 4'd12) begin
          read_data = tap_word;
        end
      end
      12'h012: begin
        if (read_address[3:0] < 4'd6 || (read_address[3:0] >= 4'd8 && read_address[3:0] < 4'd14)) begin
          read_data = {{14{weight_word[17]}}, weight_word};
        end
      end
      default: read_data = 32'd0;
    endcase
  end

endmodule
