module im2c_tb_msg_port (
  input  logic        clk,
  input  logic        rst_n,
  output logic        msg_in_tvalid,
  input  logic        msg_in_tready,
  output logic [31:0] msg_in_tdata,
  output logic        msg_in_tlast,
  input  logic        msg_out_tvalid,
  output logic        msg_out_tready,
  input  logic [31:0] msg_out_tdata,
  input  logic        msg_out_tlast
);
  timeunit 1ps;
  timeprecision 1ps;
  import im2c_tb_map_pkg::*;

  localparam int SKEW_PS = 50;
  localparam longint RESPONSE_TIMEOUT = 200000;

  // BACK-PRESSURE
  int     ready_percent;                // chance of msg_out_tready in a cycle
  longint ready_low_until;              // msg_out_tready held low up to this cycle

  // STATE
  longint      cycle;
  logic        sync_first;
  logic        sync_reset;
  logic        released;
  int          errors;
  logic [31:0] partial [$];             // response words before tlast
  logic [31:0] response_word [$];       // complete responses, back to back
  int          response_length [$];
  bit          out_pending;             // a response beat was offered and not taken
  logic [31:0] out_pending_data;
  logic        out_pending_last;
  bit          quiet;                   // no MISS lines for expected errors
  bit          awaiting;                // a request has ended and its response has not
  longint      first_beat_edge;         // edge that took the first request word after a reset

  initial begin
    ready_percent = 100;
    ready_low_until = 0;
    cycle = 0;
    sync_first = 1'b1;
    sync_reset = 1'b1;
    released = 1'b0;
    errors = 0;
    out_pending = 0;
    out_pending_data = 0;
    out_pending_last = 0;
    quiet = 0;
    awaiting = 0;
    first_beat_edge = 0;
    msg_in_tvalid = 1'b0;
    msg_in_tdata = '0;
    msg_in_tlast = 1'b0;
    msg_out_tready = 1'b0;
  end

  function automatic void miss(string text);
    if (errors < 20)
      $display("MISS t=%0t ns msg port: %s", $time / 1000, text);
    errors = errors + 1;
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    sync_reset = sync_first;
    sync_first = !rst_n;
    if (!sync_reset)
      released = 1'b1;
  end

  // READY PATTERN
  initial forever begin
    @(posedge clk);
    #(SKEW_PS);
    if (cycle < ready_low_until)
      msg_out_tready = 1'b0;
    else
      msg_out_tready = ($urandom_range(99) < ready_percent);
  end

  // RESPONSE MONITOR
  always @(negedge clk) begin
    if (sync_reset) begin
      if (released && (msg_in_tready !== 1'b0 || msg_out_tvalid !== 1'b0))
        miss($sformatf("tready %b tvalid %b while the core is in reset", msg_in_tready, msg_out_tvalid));
      partial.delete();
      out_pending = 0;
      awaiting = 0;
      first_beat_edge = 0;
    end else begin
      if ($isunknown(msg_in_tready) || $isunknown(msg_out_tvalid))
        miss("msg_in_tready or msg_out_tvalid unknown after reset");
      if (out_pending && (msg_out_tvalid !== 1'b1 || msg_out_tdata !== out_pending_data
                          || msg_out_tlast !== out_pending_last))
        miss("response beat changed before it was accepted");
      out_pending = 0;
      if (awaiting && msg_in_tready === 1'b1) begin
        miss("msg_in_tready high before the response to the previous request was taken");
      end
      if (msg_out_tvalid === 1'b1 && msg_out_tready) begin
        partial.push_back(msg_out_tdata);
        if (msg_out_tlast === 1'b1) begin
          foreach (partial[i])
            response_word.push_back(partial[i]);
          response_length.push_back(partial.size());
          partial.delete();
          awaiting = 0;
        end
      end else if (msg_out_tvalid === 1'b1) begin
        out_pending = 1;
        out_pending_data = msg_out_tdata;
        out_pending_last = msg_out_tlast;
      end
      if (msg_in_tvalid && msg_in_tready === 1'b1) begin
        if (first_beat_edge == 0)
          first_beat_edge = cycle + 1;
        if (msg_in_tlast)
          awaiting = 1;
      end
    end
  end

  // REQUEST SERVER
  // Every request passes one process, so the driver and its checks exist once, and requests from
  // parallel callers queue up instead of mixing their words.
  localparam int JOB_RAW      = 0;
  localparam int JOB_WRITE    = 1;
  localparam int JOB_READ     = 2;
  localparam int JOB_SNAPSHOT = 3;

  bit          lock;
  bit          job_pending;
  int          job_kind;
  logic [15:0] job_address;
  int          job_count;
  logic [3:0]  job_expected;
  logic [31:0] job_data [$];
  int          job_last_at;
  int          job_gap;
  bit          job_at_once;
  logic [31:0] job_words [$];
  logic [31:0] job_response [$];
  logic [31:0] job_result [$];
  logic [3:0]  job_status;
  bit          job_ok;
  bit          job_aborted;

  initial begin
    lock = 0;
    job_pending = 0;
    forever begin
      wait (job_pending);
      build();
      serve();
      judge();
      job_pending = 0;
    end
  end

  task automatic build();
    job_words.delete();
    case (job_kind)
      JOB_WRITE: begin
        job_words.push_back(header(OP_WRITE, job_data.size(), job_address));
        foreach (job_data[i])
          job_words.push_back(job_data[i]);
      end
      JOB_READ:
        job_words.push_back(header(OP_READ, job_count, job_address));
      JOB_SNAPSHOT:
        job_words.push_back(header(OP_SNAPSHOT, 0, 16'h0));
      default:
        job_words = job_data;
    endcase
  endtask

  task automatic serve();
    int index = 0;
    int last_index;
    longint start;
    last_index = (job_last_at < 0) ? job_words.size() - 1 : job_last_at;
    job_aborted = 0;
    job_ok = 0;
    job_response.delete();
    if (!job_at_once) begin
      @(posedge clk);
      #(SKEW_PS);
    end
    while (index < job_words.size()) begin
      if (job_gap > 0 && $urandom_range(99) < job_gap) begin
        msg_in_tvalid = 1'b0;
        @(posedge clk);
        #(SKEW_PS);
        continue;
      end
      msg_in_tvalid = 1'b1;
      msg_in_tdata = job_words[index];
      msg_in_tlast = (index == last_index);
      @(negedge clk);
      if (sync_reset) begin
        job_aborted = 1;
        break;
      end
      if (msg_in_tready === 1'b1)
        index++;
      @(posedge clk);
      #(SKEW_PS);
    end
    msg_in_tvalid = 1'b0;
    msg_in_tlast = 1'b0;
    if (job_aborted)
      return;

    // RESPONSE
    start = cycle;
    while (response_length.size() == 0) begin
      @(posedge clk);
      if (cycle - start > RESPONSE_TIMEOUT || (sync_reset && released))
        return;
    end
    for (int i = 0; i < response_length[0]; i++)
      job_response.push_back(response_word.pop_front());
    void'(response_length.pop_front());
    job_ok = 1;
  endtask

  task automatic judge();
    logic [31:0] head;
    int length;
    job_result.delete();
    job_status = 4'hF;
    if (!job_ok) begin
      if (!quiet)
        miss($sformatf("no response to request 0x%08h", job_words[0]));
      for (int i = 0; i < job_count; i++)
        job_result.push_back(32'h0);
      return;
    end
    case (job_kind)
      JOB_WRITE: begin
        length = 1;
        head = {OP_WRITE, (job_count >= 0) ? 8'(job_count) : job_response[0][27:20], job_expected, job_address};
      end
      JOB_READ: begin
        length = job_count + 1;
        head = {OP_READ, 8'(job_count), job_expected, job_address};
      end
      JOB_SNAPSHOT: begin
        length = SNAPSHOT_WORDS + 1;
        head = {OP_SNAPSHOT, 8'(SNAPSHOT_WORDS), ST_OK, 16'h0100};
      end
      default: begin
        job_result = job_response;
        return;
      end
    endcase
    job_status = job_response[0][19:16];
    if (job_response.size() != length)
      miss($sformatf("request 0x%08h: response of %0d words, expected %0d", job_words[0], job_response.size(),
                     length));
    else if (job_response[0] !== head)
      miss($sformatf("request 0x%08h: response header 0x%08h, expected 0x%08h", job_words[0], job_response[0],
                     head));
    for (int i = 1; i < length; i++)
      job_result.push_back((i < job_response.size()) ? job_response[i] : 32'h0);
  endtask

  task automatic job(input int kind, input logic [15:0] address, input logic [31:0] data [$], input int count,
                     input logic [3:0] expected, input int last_at, input int gap_percent, input bit at_once,
                     output logic [31:0] result [$], output logic [3:0] status, output bit ok);
    while (lock)
      @(posedge clk);
    lock = 1;
    job_kind = kind;
    job_address = address;
    job_data = data;
    job_count = count;
    job_expected = expected;
    job_last_at = last_at;
    job_gap = gap_percent;
    job_at_once = at_once;
    job_pending = 1;
    wait (!job_pending);
    result = job_result;
    status = job_status;
    ok = job_ok;
    lock = 0;
  endtask

  // A raw packet: last_at gives the word that carries tlast, -1 for the final one, gap_percent
  // inserts idle cycles, and at_once drives the first word at once instead of after the next edge.
  task automatic transact(input logic [31:0] words [$], input int last_at, input int gap_percent,
                          input bit at_once, output logic [31:0] response [$], output bit ok);
    logic [3:0] status;
    job(JOB_RAW, 16'h0, words, 0, ST_OK, last_at, gap_percent, at_once, response, status, ok);
  endtask

  task automatic request(input logic [31:0] words [$], output logic [31:0] response [$], output bit ok);
    logic [3:0] status;
    job(JOB_RAW, 16'h0, words, 0, ST_OK, -1, 0, 0, response, status, ok);
  endtask

  // REGISTER ACCESS
  task automatic write_words(input logic [15:0] address, input logic [31:0] data [$],
                             input logic [3:0] expected, output logic [3:0] status);
    logic [31:0] result [$];
    bit ok;
    job(JOB_WRITE, address, data, (expected == ST_OK) ? data.size() : -1, expected, -1, 0, 0, result, status, ok);
  endtask

  // Also checks the count of words written that the response gives.
  task automatic write_counted(input logic [15:0] address, input logic [31:0] data [$], input logic [3:0] expected,
                               input int written);
    logic [31:0] result [$];
    logic [3:0] status;
    bit ok;
    job(JOB_WRITE, address, data, written, expected, -1, 0, 0, result, status, ok);
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] result [$];
    logic [3:0] status;
    bit ok;
    job(JOB_WRITE, address, '{data}, 1, ST_OK, -1, 0, 0, result, status, ok);
  endtask

  task automatic read_words(input logic [15:0] address, input int count, input logic [3:0] expected,
                            output logic [31:0] data [$]);
    logic [3:0] status;
    bit ok;
    job(JOB_READ, address, '{}, count, expected, -1, 0, 0, data, status, ok);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    logic [31:0] result [$];
    logic [3:0] status;
    bit ok;
    job(JOB_READ, address, '{}, 1, ST_OK, -1, 0, 0, result, status, ok);
    data = result[0];
  endtask

  task automatic snapshot(output logic [31:0] data [$]);
    logic [3:0] status;
    bit ok;
    job(JOB_SNAPSHOT, 16'h0, '{}, SNAPSHOT_WORDS, ST_OK, -1, 0, 0, data, status, ok);
  endtask


endmodule
