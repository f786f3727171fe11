package sq_tb_pkg;

  // a power of two: Verilator 5.046 loses push_back on an element of an array of queues of any other size
  localparam int MAX_QUEUES = 32;
  localparam int CONFIG_QID = 31;
  localparam int FRAMES = 64;

  // packet ops and reply status
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_DROPPED = 4'd15;
  localparam logic [7:0] STATUS_DONE = 8'd0;
  localparam logic [7:0] STATUS_BAD_OP = 8'd1;
  localparam logic [7:0] STATUS_BAD_ADDRESS = 8'd2;
  localparam logic [7:0] STATUS_READ_ONLY = 8'd3;
  localparam logic [7:0] STATUS_NO_QUEUE = 8'd4;
  localparam logic [7:0] STATUS_DISABLED = 8'd5;

  // register addresses
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0001;
  localparam logic [15:0] REG_STATUS = 16'h0002;
  localparam logic [15:0] REG_PT_BASE = 16'h0003;
  localparam logic [15:0] REG_RING_BASE = 16'h0004;
  localparam logic [15:0] REG_RING_SIZE = 16'h0005;
  localparam logic [15:0] REG_RING_HEAD = 16'h0006;
  localparam logic [15:0] REG_RING_TAIL = 16'h0007;
  localparam logic [15:0] REG_BEATS_IN = 16'h0010;
  localparam logic [15:0] REG_BEATS_OUT = 16'h0011;
  localparam logic [15:0] REG_SPILLS = 16'h0012;
  localparam logic [15:0] REG_REFILLS = 16'h0013;
  localparam logic [15:0] REG_MAP_MISSES = 16'h0014;
  localparam logic [15:0] REG_WRITEBACKS = 16'h0015;
  localparam logic [15:0] REG_DROPPED = 16'h0016;
  localparam logic [15:0] REG_AXI_ERRORS = 16'h0017;
  localparam logic [15:0] REG_QUEUE_BASE = 16'h0100;
  localparam int FIELD_QCONFIG = 0;
  localparam int FIELD_QHEAD = 1;
  localparam int FIELD_QSPILL = 2;
  localparam int FIELD_QCOUNT = 3;

  // reply checks, as in the vector files
  localparam int CHECK_EXACT = 0;
  localparam int CHECK_WINDOW_EMPTY = 1;
  localparam int CHECK_FIELDS = 2;
  localparam int CHECK_OUT_RANGE = 3;
  localparam int CHECK_STATUS_BITS = 4;
  localparam int CHECK_LEARN = 5;
  localparam int CHECK_MOVING = 6;
  localparam int CHECK_FIRST_ERROR = 7;
  localparam int CHECK_END = 255;

  // ingress entry kinds
  localparam int ENTRY_BEAT = 0;
  localparam int ENTRY_RAW = 1;
  localparam int FLAG_QUIET = 1;
  localparam int FLAG_END = 2;
  localparam int FLAG_LEARN = 4;

  typedef struct {
    logic [4:0] qid;
    logic [255:0] data;
    int kind;
    int flags;
    int check;
    logic [255:0] expected;
  } ingress_entry_t;

  typedef struct {
    logic [255:0] reply;
    logic [63:0] value_mask;
    int check;
    longint low;
    longint second;
    int counter;
    bit count_exact;
    bit unset_allowed;
  } reply_expect_t;

  // kinds of transfer in AXI_ERRORS[61:59]
  localparam int ERROR_SEGMENT_WRITE = 0;
  localparam int ERROR_SEGMENT_READ = 1;
  localparam int ERROR_TABLE_READ = 2;
  localparam int ERROR_TABLE_WRITE = 3;
  localparam int ERROR_RING_READ = 4;
  localparam int ERROR_RING_WRITE = 5;
  localparam int ERROR_CHOICES = 8;

  // queue count of the design, read from the ID register at the start of a run
  int queues = 16;

  int errors = 0;
  int error_limit = 20;
  int notes = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit)
      $display("ERROR %t: %s", $realtime, message);
  endfunction

  function automatic logic [15:0] queue_register(int queue, int field);
    return REG_QUEUE_BASE + 16'(4 * queue + field);
  endfunction

  function automatic logic [255:0] make_packet(logic [3:0] op, logic [7:0] tag, logic [15:0] address,
                                               logic [63:0] value, logic [255:0] junk);
    logic [255:0] data;
    data = junk;
    data[3:0] = op;
    data[15:8] = tag;
    data[31:16] = address;
    data[127:64] = value;
    return data;
  endfunction

  function automatic logic [255:0] make_reply(logic [3:0] op, logic [7:0] tag, logic [7:0] status,
                                              logic [4:0] qid, logic [63:0] value);
    logic [255:0] data;
    data = '0;
    data[3:0] = op;
    data[15:8] = tag;
    data[23:16] = status;
    data[28:24] = qid;
    data[127:64] = value;
    return data;
  endfunction

  // a queue beat carries its position, queue and reset epoch, so that DRAM writes can be traced
  function automatic logic [255:0] stamp_beat(logic [255:0] filler, int queue, int position, int epoch);
    logic [255:0] data;
    data = filler;
    data[31:0] = position;
    data[36:32] = queue[4:0];
    data[47:40] = epoch[7:0];
    return data;
  endfunction

  function automatic int beat_position(logic [255:0] data);
    return int'(data[31:0]);
  endfunction

  function automatic int beat_queue(logic [255:0] data);
    return int'(data[36:32]);
  endfunction

  function automatic int beat_epoch(logic [255:0] data);
    return int'(data[47:40]);
  endfunction

endpackage
