package weft_pkg;

  // phy frame
  localparam int SYNC_BYTES = 24;
  localparam int CODEWORDS = 627;
  localparam int CODEWORD_DATA = 216;
  localparam int CODEWORD_PARITY = 32;
  localparam int CODEWORD_CYCLES = CODEWORD_DATA + CODEWORD_PARITY;
  localparam int FRAME_CYCLES = SYNC_BYTES + CODEWORDS * CODEWORD_CYCLES;
  localparam int XGTC_BYTES = CODEWORDS * CODEWORD_DATA;
  localparam int LAST_CODEWORD = CODEWORDS - 1;
  localparam logic [63:0] PSYNC = 64'hC5E5_1840_FD59_BB49;

  // header freeze, 512 lane cycles before sof
  localparam int FREEZE_LEAD = 512;
  localparam int FREEZE_CYCLE = FRAME_CYCLES - FREEZE_LEAD;
  localparam int FREEZE_CODEWORD = (FREEZE_CYCLE - SYNC_BYTES) / CODEWORD_CYCLES;
  localparam int FREEZE_POSITION = (FREEZE_CYCLE - SYNC_BYTES) % CODEWORD_CYCLES;

  // framing header
  localparam int HLEND_BYTES = 4;
  localparam int MAP_ENTRIES = 128;
  localparam int MAP_ENTRY_BYTES = 8;
  localparam int PLOAM_BYTES = 48;

  // xgem frames
  localparam logic [15:0] IDLE_PORT_ID = 16'hFFFF;

  // hec generator g(x) = x^12 + x^10 + x^8 + x^5 + x^4 + x^3 + 1, without x^12
  localparam logic [11:0] HEC_POLYNOMIAL = 12'h539;

  // keystream engine, a block entered in slot s returns in s + 22
  localparam int ENGINE_LATENCY = 22;

  // longest gap between two slots of one port
  function automatic int slot_period(input int round_units);
    return round_units == 2 ? 10 : 7;
  endfunction

  // lane pipeline: the packer's front decides a byte, the next stage fetches
  // it, the aligner xors it and loads the lane register
  localparam int FRONT_TO_PIN = 3;
  localparam int FRONT_TO_XOR = FRONT_TO_PIN - 1;

  // leads below count cycles until the front decides a byte, parity, sync
  // and start wait included

  // keystream lead: a block entered in slot s is in the aligner from s + 23,
  // so the front may decide its first byte no earlier than s + 21
  localparam int KEYSTREAM_LEAD = ENGINE_LATENCY + 1 - FRONT_TO_XOR;

  // issue window: the keystream lead plus two slot periods, so that two
  // blocks whose first bytes lie close together both find a slot in time
  function automatic int issue_window(input int round_units);
    return KEYSTREAM_LEAD + 2 * slot_period(round_units);
  endfunction

  // placement limits: the cap in bytes between the front and the pointer,
  // the idle threshold in cycles
  localparam int LEAD_CAP = 96;
  localparam int IDLE_LEAD = 16;

  // first payload byte at most 27 cycles after placement: 24 cycles to the
  // front and the front-to-pin depth
  localparam int PLACEMENT_LATENCY = 27;
  localparam int PAYLOAD_LEAD_MAX = PLACEMENT_LATENCY - FRONT_TO_PIN;

  // cycles between the lane start and the front's first position, long
  // enough for the first encrypted sdu to meet its keystream lead
  localparam int START_WAIT = 32;

  // time-to-front values saturate here; every threshold lies below it
  localparam int TIME_LIMIT = 127;

  // placed frame record, scheduler to packer; the stamp only feeds the
  // latency assertion
  typedef struct packed {
    logic        idle;
    logic [13:0] pli;
    logic [1:0]  key;
    logic [15:0] port_id;
    logic        last;
    logic        watch;
    logic [7:0]  stamp;
  } lane_record_t;

endpackage
