package buea_crx_tb_pkg;

  // SIZES
  localparam int LANES_EXPECTED = 6;
  localparam int MAX_LANES = 8;
  localparam int READOUT_WORDS = 512;
  localparam int MAX_WORDS = 8192;              // per lane
  localparam int MAX_SAMPLES = 1 << 19;
  localparam int DWELL_SAMPLES = 131072;
  localparam int BLOCK_SAMPLES = 8192;
  localparam int COUNT_DELAY = 3;               // time count is 0 at E_p + 3
  localparam int BLOCK_CYCLES_LIMIT = 512;
  localparam int MAX_READOUTS = MAX_WORDS / READOUT_WORDS;
  localparam int FIFO_WORDS = 32;               // output FIFO
  localparam int COLUMN_WORDS = 16;
  localparam int TURN_WORDS = 2 * COLUMN_WORDS;

  // REGISTER ADDRESSES
  localparam logic [15:0] ADDR_ID = 16'h0100;
  localparam logic [15:0] ADDR_CONFIG = 16'h0101;
  localparam logic [15:0] ADDR_PPS_PERIOD = 16'h0102;
  localparam logic [15:0] ADDR_PPS_TOL = 16'h0103;
  localparam logic [15:0] ADDR_EXCISION = 16'h0104;
  localparam logic [15:0] ADDR_GAIN = 16'h0105;
  localparam logic [15:0] ADDR_STATUS = 16'h0180;
  localparam logic [15:0] ADDR_PPS_IGNORED = 16'h0181;
  localparam logic [15:0] ADDR_PPS_MISSED = 16'h0182;
  localparam logic [15:0] ADDR_BINS_DROPPED = 16'h0183;
  localparam logic [15:0] ADDR_ADC_OVR = 16'h0184;
  localparam logic [15:0] ADDR_WRITES_REJECTED = 16'h0185;
  localparam logic [15:0] ADDR_BLOCK_CYCLES = 16'h0186;
  localparam logic [15:0] ADDR_SLOT_BASE = 16'h0200;

  localparam int SLOT_CTRL = 0;
  localparam int SLOT_START = 1;
  localparam int SLOT_FREQ = 2;
  localparam int SLOT_RATE = 3;

  // DEFAULTS
  localparam logic [31:0] ID_VALUE = 32'h43525831;
  localparam logic [31:0] PPS_PERIOD_DEFAULT = 32'd102400000;
  localparam logic [31:0] PPS_TOL_DEFAULT = 32'd256;
  localparam logic [31:0] EXCISION_DEFAULT = 32'h00000144;
  localparam logic [31:0] GAIN_DEFAULT = 32'h00011410;

  // STATUS BITS
  localparam int STATUS_TIME_VALID = 0;
  localparam int STATUS_LOADED = 1;

  // GAIN SETTINGS USED AS PROBES
  localparam logic [31:0] GAIN_FAST = 32'h00010201;   // enabled, decay 2, hold 1
  localparam logic [31:0] GAIN_OFF = 32'h00000201;    // disabled

  // GAIN fields: bits 7:0 hold, 12:8 decay, 16 enable, 21:20 headroom, 24 settle
  function automatic logic [31:0] gain_word(bit enable, int decay, int hold, int headroom, bit settle = 1'b0);
    return (32'(settle) << 24) | (32'(enable) << 16) | (32'(headroom & 3) << 20) | (32'(decay & 31) << 8)
           | 32'(hold & 255);
  endfunction

  // A sample that does not fit in 14 - h signed bits, never with h = 0.
  function automatic bit near_full(logic [13:0] sample, int headroom);
    int value;
    int limit;
    if (headroom == 0) begin
      return 1'b0;
    end
    value = int'($signed(sample));
    limit = 1 << (13 - headroom);
    return value >= limit || value < -limit;
  endfunction

  function automatic logic [15:0] slot_address(int slot, int register);
    return ADDR_SLOT_BASE + 16'(16 * slot) + 16'(register);
  endfunction

  // Writable bits of every RW register, 0 for read-only and unmapped words.
  function automatic logic [31:0] writable_mask(logic [15:0] address);
    if (address >= ADDR_SLOT_BASE && address < ADDR_SLOT_BASE + 16 * LANES_EXPECTED) begin
      case (address[3:0])
        4'd0: return 32'h0000FF01;
        4'd1: return 32'h07FFFFFF;
        4'd2: return 32'hFFFFFFFF;
        4'd3: return 32'hFFFFFFFF;
        default: return 32'h0;
      endcase
    end
    case (address)
      ADDR_PPS_PERIOD: return 32'h07FFFFFF;
      ADDR_PPS_TOL: return 32'h0000FFFF;
      ADDR_EXCISION: return 32'h000001FF;
      ADDR_GAIN: return 32'h01311FFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(logic [15:0] address);
    case (address)
      ADDR_ID: return ID_VALUE;
      ADDR_CONFIG: return 32'(LANES_EXPECTED);
      ADDR_PPS_PERIOD: return PPS_PERIOD_DEFAULT;
      ADDR_PPS_TOL: return PPS_TOL_DEFAULT;
      ADDR_EXCISION: return EXCISION_DEFAULT;
      ADDR_GAIN: return GAIN_DEFAULT;
      default: return 32'h0;
    endcase
  endfunction

  // RING RUNS
  typedef struct {
    logic [7:0] bytes [16];
    int         length;
  } ring_run_t;

  function automatic logic [7:0] ring_header(bit write, bit served, bit rejected, int hops);
    return {write, served, rejected, 5'(hops)};
  endfunction

  function automatic void packet_of(output logic [7:0] packet [7], input logic [7:0] first,
                                    input logic [15:0] address, input logic [31:0] data);
    packet = '{first, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8], data[7:0]};
  endfunction

  // OUTPUT PORT
  typedef enum int {READY_ALWAYS, READY_ONE_IN_16, READY_HELD_LOW, READY_RANDOM} ready_mode_t;

  // ERROR LOG
  int error_count = 0;
  int error_limit = 40;

  function automatic void fail(string message);
    error_count++;
    $display("%t ERROR %s", $time, message);
    if (error_count >= error_limit) begin
      $display("%t error limit reached", $time);
      $display("BENCH FAIL %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("%t %s", $time, message);
  endfunction

endpackage
