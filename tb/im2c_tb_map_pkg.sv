package im2c_tb_map_pkg;

  // OPCODES
  localparam logic [3:0] OP_WRITE    = 4'd1;
  localparam logic [3:0] OP_READ     = 4'd2;
  localparam logic [3:0] OP_SNAPSHOT = 4'd3;

  // RESPONSE STATUS
  localparam logic [3:0] ST_OK          = 4'd0;
  localparam logic [3:0] ST_REFUSED     = 4'd1;
  localparam logic [3:0] ST_BAD_ADDRESS = 4'd2;
  localparam logic [3:0] ST_BAD_LENGTH  = 4'd3;
  localparam logic [3:0] ST_BAD_OPCODE  = 4'd4;

  // CONFIGURATION REGISTERS
  localparam logic [15:0] A_ID             = 16'h0000;
  localparam logic [15:0] A_CONTROL        = 16'h0001;
  localparam logic [15:0] A_DELAY          = 16'h0002;
  localparam logic [15:0] A_STEP_SIZE      = 16'h0003;
  localparam logic [15:0] A_FORGET         = 16'h0004;
  localparam logic [15:0] A_INIT_DIAG      = 16'h0005;
  localparam logic [15:0] A_CAPTURE_PERIOD = 16'h0006;
  localparam logic [15:0] A_COMMAND        = 16'h0007;

  // STATUS REGISTERS
  localparam logic [15:0] A_STATUS             = 16'h0010;
  localparam logic [15:0] A_COMMIT_INDEX       = 16'h0011;
  localparam logic [15:0] A_COMMIT_COUNT       = 16'h0012;
  localparam logic [15:0] A_START_PAIR         = 16'h0013;
  localparam logic [15:0] A_START_RX           = 16'h0014;
  localparam logic [15:0] A_UPDATE_COUNT       = 16'h0015;
  localparam logic [15:0] A_UPDATE_CYCLES      = 16'h0016;
  localparam logic [15:0] A_RLS_RESETS         = 16'h0017;
  localparam logic [15:0] A_UNDERRUNS          = 16'h0018;
  localparam logic [15:0] A_OVERRUNS           = 16'h0019;
  localparam logic [15:0] A_RESTARTS           = 16'h001A;
  localparam logic [15:0] A_FILTER_PAIRS       = 16'h001B;
  localparam logic [15:0] A_FILTER_BUSY_CYCLES = 16'h001C;
  localparam logic [15:0] A_LATE_UPDATES       = 16'h001D;
  localparam logic [15:0] A_TX_FIFO_DROPS      = 16'h001E;
  localparam logic [15:0] A_RX_FIFO_DROPS      = 16'h001F;
  localparam logic [15:0] A_WRITE_ERRORS       = 16'h0020;
  localparam logic [15:0] A_CAPTURE_COUNT      = 16'h0021;
  localparam logic [15:0] A_PAIR_INDEX         = 16'h0022;

  // COEFFICIENTS
  localparam logic [15:0] A_TAP0     = 16'h0100;
  localparam logic [15:0] A_TAP1     = 16'h0110;
  localparam logic [15:0] A_WEIGHT_I = 16'h0120;
  localparam logic [15:0] A_WEIGHT_Q = 16'h0128;

  // CONTROL AND COMMAND BITS
  localparam int CTRL_TX0    = 0;
  localparam int CTRL_TX1    = 1;
  localparam int CTRL_CANCEL = 2;
  localparam int CTRL_ADAPT  = 3;

  localparam logic [31:0] CMD_COMMIT  = 32'h1;
  localparam logic [31:0] CMD_RESTART = 32'h2;
  localparam logic [31:0] CMD_CLEAR   = 32'h4;

  // STATUS BITS
  localparam int STATUS_PAIRING  = 0;
  localparam int STATUS_CAPTURE  = 1;
  localparam int STATUS_UPDATE   = 2;
  localparam int STATUS_COMMIT   = 3;
  localparam int STATUS_SNAPSHOT = 4;
  localparam int STATUS_BYPASS   = 5;

  localparam logic [31:0] ID_VALUE      = 32'h494D3243;
  localparam logic [31:0] TAP_RESET     = 32'h00004000;
  localparam int          TAP_RESET_K   = 5;
  localparam int          SNAPSHOT_WORDS = 36;

  function automatic logic [31:0] header(logic [3:0] opcode, int count, logic [15:0] address);
    return {opcode, 8'(count), 4'h0, address};
  endfunction

  function automatic logic [15:0] snapshot_address(int index);
    if (index < 12)
      return A_TAP0 + 16'(index);
    if (index < 24)
      return A_TAP1 + 16'(index - 12);
    if (index < 30)
      return A_WEIGHT_I + 16'(index - 24);
    return A_WEIGHT_Q + 16'(index - 30);
  endfunction

endpackage
