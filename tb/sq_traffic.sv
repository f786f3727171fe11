module sq_traffic
  import sq_tb_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,
  output logic               in_valid,
  output logic [4:0]         in_qid,
  output logic [255:0]       in_data,
  input  logic               in_ready,
  input  logic               out_valid,
  input  logic [4:0]         out_qid,
  input  logic [255:0]       out_data,
  output logic               out_ready,
  output logic [MAX_QUEUES-1:0]  out_qready,
  input  logic               dram_idle,
  input  int                 segment_writes,
  input  int                 segment_reads,
  input  int                 table_reads,
  input  int                 table_writes,
  input  int                 ring_batches_read,
  input  int                 ring_batches_written,
  input  int                 error_responses,
  input  longint             last_segment_write_edge,
  input  int                 first_error_choices,
  input  logic [32*ERROR_CHOICES-1:0] first_error_values,
  input  logic               first_error_final,
  output logic               dram_enable,
  output logic [39:0]        table_base,
  output logic [39:0]        ring_base,
  output logic [19:0]        ring_size,
  output logic [31:0]        ring_head_written,
  output logic [31:0]        ring_tail_written,
  output int                 ring_write_serial,
  output int                 epoch
);

  localparam int READY_DELAY = 32;
  localparam int PRESSURE_FRAMES = 36;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // knobs set by the test
  int in_percent = 100;
  int out_ready_percent = 100;
  int qready_mode[MAX_QUEUES];
  int qready_percent[MAX_QUEUES];
  int room_capacity[MAX_QUEUES];
  int drain_percent[MAX_QUEUES];
  bit expect_powered = 1;
  bit quiet_reads = 0;
  bit vector_mode = 0;
  bit round_robin_check = 1;

  // after a BIST run, a beat of these queues may come back as the March background (0) instead
  bit bist_background[MAX_QUEUES];
  int background_beats = 0;

  localparam int QREADY_OFF = 0;
  localparam int QREADY_ON = 1;
  localparam int QREADY_TOGGLE = 2;
  localparam int QREADY_ROOM = 3;

  // ingress side
  ingress_entry_t pending[$];
  ingress_entry_t current;
  bit have_current = 0;
  bit in_reset = 0;
  bit valid_now = 0;

  // register model
  logic [63:0] pt_base_reg;
  logic [63:0] ring_base_reg;
  logic [63:0] ring_size_reg;
  logic [31:0] ring_head_reg;
  logic [31:0] ring_tail_reg;
  int ring_reads_at_write;
  int ring_writes_at_write;
  bit enable[MAX_QUEUES];
  int lookahead[MAX_QUEUES];
  int unsigned beats_in;
  int unsigned beats_out;
  int unsigned dropped;
  int unsigned appended[MAX_QUEUES];
  int unsigned dequeued[MAX_QUEUES];
  int unsigned total_in;
  int unsigned total_out;

  // scoreboard
  logic [255:0] expect_beats[MAX_QUEUES][$];
  longint ready_edge[MAX_QUEUES][$];
  reply_expect_t expect_replies[$];
  reply_expect_t vector_replies[$];
  int replies_seen;

  // AXI_ERRORS as last read
  logic [63:0] axi_errors_value = '0;
  logic [63:0] axi_errors_seen[$];

  // egress checks
  longint edge_count = 0;
  longint release_edge = 0;
  longint last_pressure_edge = -1;
  longint last_in_edge = 0;
  longint last_out_edge = 0;
  longint quiet_edges = 0;
  bit previous_valid = 0;
  bit previous_ready = 0;
  logic [4:0] previous_qid;
  logic [255:0] previous_data;
  logic [MAX_QUEUES-1:0] previous_qready;
  int low_count[MAX_QUEUES];
  int room[MAX_QUEUES];
  longint qready_since[MAX_QUEUES];
  bit rr_armed[MAX_QUEUES];
  int rr_others[MAX_QUEUES];
  int rr_skip[MAX_QUEUES];
  int rr_worst = 0;
  longint transfer_history[8];
  int after_fall_worst = 0;

  logic [63:0] rng_state = 64'h2545_f491_4f6c_dd1d;

  function automatic int unsigned draw();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[63:32];
  endfunction

  function automatic bit chance(int percent);
    return (draw() % 100) < percent;
  endfunction

  function automatic logic [255:0] random_wide();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = draw();
    return value;
  endfunction

  function automatic void seed(int value);
    rng_state = 64'h2545_f491_4f6c_dd1d ^ (64'(value) * 64'h9e37_79b9_7f4a_7c15);
    if (rng_state == 0)
      rng_state = 1;
  endfunction

  // model state at reset

  function automatic void reset_model();
    pt_base_reg = '0;
    ring_base_reg = '0;
    ring_size_reg = '0;
    ring_head_reg = '0;
    ring_tail_reg = '0;
    ring_reads_at_write = 0;
    ring_writes_at_write = 0;
    dram_enable = 1'b0;
    beats_in = 0;
    beats_out = 0;
    dropped = 0;
    for (int q = 0; q < MAX_QUEUES; q++) begin
      enable[q] = 1'b1;
      lookahead[q] = 8;
      appended[q] = 0;
      dequeued[q] = 0;
      expect_beats[q].delete();
      ready_edge[q].delete();
      low_count[q] = 0;
      rr_armed[q] = 0;
    end
    expect_replies.delete();
    last_pressure_edge = -1;
    publish_layout();
  endfunction

  initial begin
    epoch = 1;
    ring_write_serial = 0;
    replies_seen = 0;
    total_in = 0;
    total_out = 0;
    for (int q = 0; q < MAX_QUEUES; q++) begin
      qready_mode[q] = QREADY_ON;
      qready_percent[q] = 0;
      room_capacity[q] = 16;
      drain_percent[q] = 100;
      room[q] = 16;
      qready_since[q] = -1;
    end
    for (int i = 0; i < 8; i++)
      transfer_history[i] = 0;
    reset_model();
    in_valid = 1'b0;
    in_qid = '0;
    in_data = '0;
    out_ready = 1'b1;
    out_qready = '1;
    previous_qready = '1;
  end

  // DRAM layout for the memory model
  function automatic void publish_layout();
    table_base = pt_base_reg[39:0];
    ring_base = ring_base_reg[39:0];
    ring_size = ring_size_reg[19:0];
    ring_head_written = ring_head_reg;
    ring_tail_written = ring_tail_reg;
  endfunction

  // test interface

  function automatic void push_beats(int queue, int count);
    ingress_entry_t entry;
    for (int i = 0; i < count; i++) begin
      entry.qid = 5'(queue);
      entry.data = random_wide();
      entry.kind = (queue < queues) ? ENTRY_BEAT : ENTRY_RAW;
      entry.flags = 0;
      entry.check = -1;
      entry.expected = '0;
      pending.push_back(entry);
    end
  endfunction

  function automatic void push_raw(logic [4:0] qid, logic [255:0] data, int flags);
    ingress_entry_t entry;
    entry.qid = qid;
    entry.data = data;
    entry.kind = ENTRY_RAW;
    entry.flags = flags;
    entry.check = -1;
    entry.expected = '0;
    pending.push_back(entry);
  endfunction

  function automatic void push_packet(logic [3:0] op, logic [15:0] address, logic [63:0] value, int flags);
    push_raw(5'(CONFIG_QID), make_packet(op, 8'(draw()), address, value, random_wide()), flags);
  endfunction

  function automatic int expected_total();
    int total;
    total = expect_replies.size();
    for (int q = 0; q < queues; q++)
      total += expect_beats[q].size();
    return total;
  endfunction

  function automatic int queue_depth(int queue);
    return expect_beats[queue].size();
  endfunction

  function automatic bit drained();
    return pending.size() == 0 && !have_current && expected_total() == 0;
  endfunction

  function automatic bit quiet();
    return expected_total() == 0 && quiet_edges >= 32 && edge_count - release_edge >= 400;
  endfunction

  function automatic int frames_held();
    int held;
    held = 0;
    for (int q = 0; q < queues; q++)
      if (appended[q] % 16 != 0)
        held++;
    return held;
  endfunction

  function automatic int frames_spanned();
    int frames;
    frames = 0;
    for (int q = 0; q < queues; q++)
      if (appended[q] != dequeued[q])
        frames += int'((appended[q] - 1) / 16 - dequeued[q] / 16) + 1;
      else if (appended[q] % 16 != 0)
        frames++;
    return frames;
  endfunction

  function automatic void set_qready(int queue, int mode, int percent);
    qready_mode[queue] = mode;
    qready_percent[queue] = percent;
  endfunction

  function automatic void set_room(int queue, int capacity, int percent);
    qready_mode[queue] = QREADY_ROOM;
    room_capacity[queue] = capacity;
    room[queue] = capacity;
    drain_percent[queue] = percent;
  endfunction

  function automatic void all_qready(int mode);
    for (int q = 0; q < queues; q++)
      qready_mode[q] = mode;
  endfunction

  // register model

  function automatic bit known_register(logic [15:0] address);
    if (address <= REG_RING_TAIL)
      return 1;
    if (address >= REG_BEATS_IN && address <= REG_AXI_ERRORS)
      return 1;
    return address >= REG_QUEUE_BASE && address < REG_QUEUE_BASE + 16'(4 * queues);
  endfunction

  function automatic bit writable_register(logic [15:0] address);
    if (address == REG_CONTROL || (address >= REG_PT_BASE && address <= REG_RING_TAIL))
      return 1;
    return address >= REG_QUEUE_BASE && (address - REG_QUEUE_BASE) % 4 == FIELD_QCONFIG;
  endfunction

  function automatic void write_register(logic [15:0] address, logic [63:0] value);
    if (address >= REG_PT_BASE && address <= REG_RING_TAIL && dram_enable)
      fail($sformatf("testbench wrote register %04h while dram_enable is 1", address));
    case (address)
      REG_CONTROL: dram_enable = value[0];
      REG_PT_BASE: pt_base_reg = value & 64'h0000_00ff_ffff_ffe0;
      REG_RING_BASE: ring_base_reg = value & 64'h0000_00ff_ffff_ffe0;
      REG_RING_SIZE: ring_size_reg = value & 64'h0000_0000_000f_ffff;
      REG_RING_HEAD, REG_RING_TAIL: begin
        if (address == REG_RING_HEAD)
          ring_head_reg = value[31:0];
        else
          ring_tail_reg = value[31:0];
        ring_reads_at_write = ring_batches_read;
        ring_writes_at_write = ring_batches_written;
        ring_write_serial++;
      end
      REG_ID, REG_STATUS: ;
      default: begin
        int queue;
        queue = (address - REG_QUEUE_BASE) / 4;
        enable[queue] = value[0];
        lookahead[queue] = int'(value[11:8]);
      end
    endcase
    publish_layout();
  endfunction

  function automatic reply_expect_t read_register(logic [15:0] address, reply_expect_t result, bit exact);
    logic [63:0] value;
    int queue;
    int field;
    value = '0;
    result.check = CHECK_EXACT;
    result.value_mask = '1;
    case (address)
      REG_ID: value = 64'h0100_5351 | (64'(queues) << 16);
      REG_CONTROL: value = 64'(dram_enable);
      REG_STATUS: begin
        value = 64'b001 | (64'(expect_powered) << 1) | (64'(!expect_powered) << 2)
                | (64'(FRAMES - frames_held()) << 8);
        result.value_mask = 64'h0000_0000_0000_ff07;
        if (!exact && edge_count - release_edge >= 400)
          result.check = CHECK_STATUS_BITS;
      end
      REG_PT_BASE: value = pt_base_reg;
      REG_RING_BASE: value = ring_base_reg;
      REG_RING_SIZE: value = ring_size_reg;
      REG_RING_HEAD: begin
        value = 64'(ring_head_reg + 32'(8 * (ring_batches_read - ring_reads_at_write)));
        result.value_mask = 64'h0000_0000_ffff_ffff;
        if (!dram_enable && dram_idle)
          exact = 1;
      end
      REG_RING_TAIL: begin
        value = 64'(ring_tail_reg + 32'(8 * (ring_batches_written - ring_writes_at_write)));
        result.value_mask = 64'h0000_0000_ffff_ffff;
        if (!dram_enable && dram_idle)
          exact = 1;
      end
      REG_BEATS_IN: begin
        value = 64'(beats_in);
        result.value_mask = 64'h0000_0000_ffff_ffff;
        result.check = CHECK_MOVING;
        result.low = longint'(beats_in);
      end
      REG_BEATS_OUT: begin
        value = 64'(beats_out);
        result.value_mask = 64'h0000_0000_ffff_ffff;
        if (!exact) begin
          result.check = CHECK_OUT_RANGE;
          result.low = longint'(beats_out);
        end
      end
      REG_SPILLS: begin
        value = 64'(unsigned'(segment_writes));
        result.value_mask = 64'h0000_0000_ffff_ffff;
      end
      REG_REFILLS: begin
        value = 64'(unsigned'(segment_reads));
        result.value_mask = 64'h0000_0000_ffff_ffff;
      end
      REG_MAP_MISSES: begin
        value = 64'(unsigned'(table_reads));
        result.value_mask = 64'h0000_0000_ffff_ffff;
      end
      REG_WRITEBACKS: begin
        value = 64'(unsigned'(table_writes));
        result.value_mask = 64'h0000_0000_ffff_ffff;
      end
      REG_DROPPED: begin
        value = 64'(dropped);
        result.value_mask = 64'h0000_0000_ffff_ffff;
      end
      REG_AXI_ERRORS: begin
        value = 64'(unsigned'(error_responses));
        result.value_mask = 64'h0000_0000_ffff_ffff;
      end
      default: begin
        queue = (address - REG_QUEUE_BASE) / 4;
        field = (address - REG_QUEUE_BASE) % 4;
        case (field)
          FIELD_QCONFIG: begin
            value = 64'(enable[queue]) | (64'(lookahead[queue]) << 8);
            exact = 1;
          end
          FIELD_QHEAD: begin
            value = 64'(dequeued[queue] & 32'h003f_ffff) | (64'(appended[queue] & 32'h003f_ffff) << 32);
            result.value_mask = 64'h003f_ffff_003f_ffff;
            result.check = CHECK_MOVING;
          end
          FIELD_QSPILL: begin
            result.value_mask = 64'h0003_ffff_0003_ffff;
            result.check = (appended[queue] != 0 && exact) ? CHECK_WINDOW_EMPTY : CHECK_MOVING;
          end
          default: begin
            value = 64'(appended[queue]) | (64'(dequeued[queue]) << 32);
            result.check = CHECK_MOVING;
          end
        endcase
      end
    endcase
    result.reply[127:64] = value;
    if (address == REG_ID || address == REG_CONTROL || address == REG_PT_BASE
        || address == REG_RING_BASE || address == REG_RING_SIZE)
      exact = 1;
    if (result.check == CHECK_MOVING && address >= REG_QUEUE_BASE) begin
      result.low = longint'(appended[queue]);
      result.second = longint'(dequeued[queue]);
    end
    if (exact && result.check == CHECK_MOVING)
      result.check = CHECK_EXACT;
    if (!exact && result.check != CHECK_OUT_RANGE && result.check != CHECK_STATUS_BITS
        && result.check != CHECK_MOVING)
      result.check = CHECK_FIELDS;
    if (result.check == CHECK_WINDOW_EMPTY)
      result.value_mask = 64'h0003_ffff_0003_ffff;

    // [63:32] holds the first error since reset, 0 only while it may not have completed. At a quiet point
    // every transfer has completed, also a refill whose beats have all left.
    if (address == REG_AXI_ERRORS && (!exact || first_error_choices != 0)) begin
      result.check = CHECK_FIRST_ERROR;
      result.value_mask = '1;
      result.count_exact = exact;
      result.unset_allowed = !exact && !first_error_final;
    end
    return result;
  endfunction

  function automatic reply_expect_t predict_packet(logic [255:0] data, bit exact);
    reply_expect_t result;
    logic [3:0] op;
    logic [7:0] tag;
    logic [15:0] address;
    op = data[3:0];
    tag = data[15:8];
    address = data[31:16];
    result.reply = make_reply(op, tag, STATUS_DONE, 5'd0, 64'd0);
    result.value_mask = '1;
    result.check = CHECK_EXACT;
    result.low = 0;
    result.second = 0;
    result.counter = int'(address);
    if (op != OP_WRITE && op != OP_READ)
      result.reply[23:16] = STATUS_BAD_OP;
    else if (!known_register(address))
      result.reply[23:16] = STATUS_BAD_ADDRESS;
    else if (op == OP_READ)
      result = read_register(address, result, exact);
    else if (!writable_register(address))
      result.reply[23:16] = STATUS_READ_ONLY;
    else
      write_register(address, data[127:64]);
    return result;
  endfunction

  function automatic void expect_reply(reply_expect_t expected);
    reply_expect_t from_model;
    if (vector_mode) begin
      if (vector_replies.size() == 0) begin
        fail("the testbench predicts a reply that the model does not");
      end else begin
        from_model = vector_replies.pop_front();
        if (from_model.check != expected.check || from_model.reply != expected.reply)
          fail($sformatf("testbench and model disagree: model %0d %h, testbench %0d %h",
                         from_model.check, from_model.reply, expected.check, expected.reply));
      end
    end
    expect_replies.push_back(expected);
  endfunction

  function automatic void drop_beat(logic [4:0] qid, logic [7:0] status);
    reply_expect_t expected;
    expected.reply = make_reply(OP_DROPPED, 8'd0, status, qid, 64'd0);
    expected.value_mask = '1;
    expected.check = CHECK_EXACT;
    expected.low = 0;
    expected.counter = 0;
    expected.second = 0;
    dropped++;
    expect_reply(expected);
  endfunction

  // ingress accepted at this edge

  function automatic void accept(logic [4:0] qid, logic [255:0] data, int flags);
    int queue;
    reply_expect_t learn;
    total_in++;
    last_in_edge = edge_count;
    if (qid == 5'(CONFIG_QID) && (flags & FLAG_LEARN) != 0) begin
      learn.reply = make_reply(OP_READ, data[15:8], STATUS_DONE, 5'd0, 64'd0);
      learn.value_mask = '1;
      learn.check = CHECK_LEARN;
      learn.low = 0;
      learn.counter = 0;
      learn.second = 0;
      expect_replies.push_back(learn);
    end else if (qid == 5'(CONFIG_QID)) begin
      expect_reply(predict_packet(data, quiet_reads || (flags & FLAG_QUIET) != 0));
    end else if (int'(qid) >= queues) begin
      drop_beat(qid, STATUS_NO_QUEUE);
    end else if (!enable[qid]) begin
      drop_beat(qid, STATUS_DISABLED);
    end else begin
      queue = int'(qid);
      expect_beats[queue].push_back(data);
      ready_edge[queue].push_back(edge_count + READY_DELAY);
      appended[queue]++;
      beats_in++;
    end
  endfunction

  function automatic void check_reply(logic [255:0] data);
    reply_expect_t expected;
    logic [255:0] header;
    logic [63:0] value;
    replies_seen++;
    if (expect_replies.size() == 0) begin
      fail($sformatf("reply %h with none expected", data));
      return;
    end
    expected = expect_replies.pop_front();
    header = data;
    header[127:64] = '0;
    value = data[127:64];
    if (header != {expected.reply[255:128], 64'd0, expected.reply[63:0]}) begin
      fail($sformatf("reply %h, expected %h", data, expected.reply));
      return;
    end
    if (expected.counter == int'(REG_AXI_ERRORS) && expected.reply[3:0] == OP_READ
        && expected.reply[23:16] == STATUS_DONE) begin
      axi_errors_value = value;
      axi_errors_seen.push_back(value);
    end
    case (expected.check)
      CHECK_EXACT:
        if (value != expected.reply[127:64])
          fail($sformatf("register %04h read %h, expected %h (reply %h)", expected.counter, value,
                         expected.reply[127:64], data));
      CHECK_WINDOW_EMPTY:
        if ((value & ~expected.value_mask) != 0 || value[17:0] != value[49:32])
          fail($sformatf("spill window %h is not empty at a quiet point", value));
      CHECK_FIELDS:
        if ((value & ~expected.value_mask) != 0)
          fail($sformatf("reply value %h sets bits outside %h", value, expected.value_mask));
      CHECK_LEARN: begin
        if (value[15:0] != 16'h5351 || value[31:24] != 8'd1 || value[63:32] != 0
            || value[23:16] < 8'd12 || value[23:16] > 8'd20)
          fail($sformatf("ID register %h", value));
        else
          queues = int'(value[23:16]);
      end
      CHECK_STATUS_BITS:
        if ((value & ~expected.value_mask) != 0 || value[2:0] != expected.reply[66:64])
          fail($sformatf("STATUS %h, expected bits [2:0] %b", value, expected.reply[66:64]));
      CHECK_OUT_RANGE:
        if ((value & ~expected.value_mask) != 0 || longint'(value[31:0]) < expected.low
            || longint'(value[31:0]) > longint'(beats_out))
          fail($sformatf("BEATS_OUT read %0d, outside %0d to %0d", value, expected.low, beats_out));
      CHECK_MOVING:
        if ((value & ~expected.value_mask) != 0 || !moving_register_ok(expected, value))
          fail($sformatf("register %04h read %h, outside what traffic allows (appended %0d, dequeued %0d when read)",
                         expected.counter, value, expected.low, expected.second));
      CHECK_FIRST_ERROR: begin
        if (expected.count_exact && value[31:0] != expected.reply[95:64])
          fail($sformatf("AXI_ERRORS read %h, expected %0d errors", value, expected.reply[95:64]));
        if (value[63:32] == 0 ? !expected.unset_allowed : !first_error_allowed(value[63:32]))
          fail($sformatf("AXI_ERRORS read %h, expected [63:32] %s", value,
                         first_error_text(expected.unset_allowed)));
      end
      default: fail("bad reply check");
    endcase
  endfunction

  function automatic bit first_error_allowed(logic [31:0] value);
    for (int k = 0; k < first_error_choices && k < ERROR_CHOICES; k++)
      if (first_error_values[32*k +: 32] == value)
        return 1;
    return 0;
  endfunction

  function automatic string first_error_text(bit unset_allowed);
    string text;
    text = unset_allowed ? "0" : "";
    for (int k = 0; k < first_error_choices && k < ERROR_CHOICES; k++)
      text = {text, (text == "") ? "" : " or ", $sformatf("%h", first_error_values[32*k +: 32])};
    return (text == "") ? "nonzero with no error seen" : text;
  endfunction

  // counters and positions read in mid-traffic lie between their values at the read and at the reply
  function automatic bit moving_register_ok(reply_expect_t expected, logic [63:0] value);
    int queue;
    longint low;
    longint high;
    if (expected.counter == int'(REG_BEATS_IN))
      return longint'(value[31:0]) <= expected.low;
    queue = (expected.counter - int'(REG_QUEUE_BASE)) / 4;
    case ((expected.counter - int'(REG_QUEUE_BASE)) % 4)
      FIELD_QHEAD:
        return longint'(value[53:32]) <= expected.low && longint'(value[21:0]) >= expected.second
               && value[21:0] <= value[53:32];
      FIELD_QSPILL: begin
        low = longint'(value[17:0]);
        high = longint'(value[49:32]);
        if (low > high)
          return 0;
        return low == high || (low >= expected.second / 16 && high <= expected.low / 16);
      end
      default:
        return longint'(value[31:0]) <= expected.low && longint'(value[63:32]) >= expected.second
               && longint'(value[63:32]) <= longint'(dequeued[queue]);
    endcase
  endfunction

  // main loop

  always @(posedge clk) begin
    bit transfer_out;
    int queue;
    edge_count++;
    transfer_out = out_valid && out_ready;

    if (!reset_n) begin
      if (!in_reset) begin
        reset_model();
        epoch = epoch % 255 + 1;
        if (have_current && current.kind == ENTRY_BEAT)
          current.data = stamp_beat(current.data, int'(current.qid), 0, epoch);
      end
      in_reset = 1;
      release_edge = edge_count;
      previous_valid = 0;
      quiet_edges = 0;
      for (int q = 0; q < queues; q++) begin
        low_count[q] = 0;
        rr_armed[q] = 0;
      end
    end else begin
      in_reset = 0;

      // ingress transfer
      if (in_valid && in_ready) begin
        accept(in_qid, in_data, current.flags);
        have_current = 0;
        valid_now = 0;
      end

      // egress stability
      if (previous_valid && !previous_ready
          && (!out_valid || out_qid != previous_qid || out_data != previous_data))
        fail($sformatf("egress beat changed or withdrew before its transfer (qid %0d)", previous_qid));

      // egress transfer
      if (transfer_out) begin
        total_out++;
        last_out_edge = edge_count;
        if (out_qid == 5'(CONFIG_QID)) begin
          check_reply(out_data);
        end else if (int'(out_qid) >= queues) begin
          fail($sformatf("egress beat with queue ID %0d", out_qid));
        end else begin
          queue = int'(out_qid);
          if (expect_beats[queue].size() == 0) begin
            fail($sformatf("beat of queue %0d with none expected: %h", queue, out_data));
          end else begin
            if (bist_background[queue] && out_data == '0 && expect_beats[queue][0] != '0)
              background_beats++;
            else if (out_data != expect_beats[queue][0])
              fail($sformatf("queue %0d beat %0d: got %h, expected %h", queue, dequeued[queue],
                             out_data, expect_beats[queue][0]));
            void'(expect_beats[queue].pop_front());
            void'(ready_edge[queue].pop_front());
          end
          dequeued[queue]++;
          beats_out++;
          check_after_fall(queue);
          check_round_robin(queue);
          for (int i = 7; i > 0; i--)
            transfer_history[i] = transfer_history[i-1];
          transfer_history[0] = edge_count;
        end
      end
      arm_round_robin();
      for (int q = 0; q < queues; q++)
        if (out_qready[q])
          low_count[q] = 0;

      // pressure that allows spilling
      if (dram_enable && (frames_spanned() >= PRESSURE_FRAMES || edge_count - last_segment_write_edge < 64))
        last_pressure_edge = edge_count;

      if (expected_total() == 0 && dram_idle && !(in_valid && in_ready))
        quiet_edges++;
      else
        quiet_edges = 0;
    end

    previous_valid = out_valid && reset_n;
    previous_ready = out_ready;
    previous_qid = out_qid;
    previous_data = out_data;
    previous_qready = out_qready;

    // next ingress beat
    if (!valid_now) begin
      if (!have_current && pending.size() != 0 && ((pending[0].flags & FLAG_QUIET) == 0 || quiet())) begin
        current = pending.pop_front();
        have_current = 1;
        if (current.kind == ENTRY_BEAT)
          current.data = stamp_beat(current.data, int'(current.qid), int'(appended[current.qid]), epoch);
      end
      if (have_current && chance(in_percent))
        valid_now = 1;
    end
    in_valid <= valid_now;
    in_qid <= current.qid;
    in_data <= current.data;

    drive_consumer();
  end

  // at most 8 beats of a queue after the edge that first samples its bit low

  function automatic void check_after_fall(int queue);
    if (!out_qready[queue] && !previous_qready[queue]) begin
      low_count[queue]++;
      if (low_count[queue] > after_fall_worst)
        after_fall_worst = low_count[queue];
      if (low_count[queue] > 8)
        fail($sformatf("queue %0d sent %0d beats after out_qready fell", queue, low_count[queue]));
    end
    if (qready_mode[queue] == QREADY_ROOM) begin
      if (room[queue] == 0)
        fail($sformatf("queue %0d overran a consumer that kept 8 beats of room", queue));
      else
        room[queue]--;
    end
  endfunction

  // a waiting queue sees at most queues - 1 turns of other queues

  function automatic void check_round_robin(int queue);
    for (int q = 0; q < queues; q++) begin
      if (q == queue || !rr_armed[q])
        continue;
      if (rr_skip[q] > 0) begin
        rr_skip[q]--;
      end else begin
        rr_others[q]++;
        if (rr_others[q] > rr_worst)
          rr_worst = rr_others[q];
        if (rr_others[q] > queues - 1 && round_robin_check)
          fail($sformatf("queue %0d waited %0d turns of other queues", q, rr_others[q]));
      end
    end
    rr_armed[queue] = 0;
    if (eligible(queue, transfer_history[7])) begin
      rr_armed[queue] = 1;
      rr_others[queue] = 0;
      rr_skip[queue] = 0;
    end
  endfunction

  function automatic bit eligible(int queue, longint since);
    if (qready_since[queue] < 0 || qready_since[queue] > since - 2)
      return 0;
    if (expect_beats[queue].size() == 0 || ready_edge[queue][0] > since)
      return 0;
    return ready_edge[queue][0] - READY_DELAY > last_pressure_edge;
  endfunction

  function automatic void arm_round_robin();
    for (int q = 0; q < queues; q++) begin
      if (out_qready[q]) begin
        if (qready_since[q] < 0)
          qready_since[q] = edge_count;
      end else begin
        qready_since[q] = -1;
      end
      if (rr_armed[q] && !eligible(q, NEVER - 1))
        rr_armed[q] = 0;
      if (!rr_armed[q] && eligible(q, edge_count)) begin
        rr_armed[q] = 1;
        rr_others[q] = 0;
        rr_skip[q] = 8;
      end
    end
  endfunction

  function automatic void drive_consumer();
    logic [MAX_QUEUES-1:0] next;
    next = out_qready;
    for (int q = 0; q < MAX_QUEUES; q++) begin
      if (q >= queues) begin
        next[q] = 1'b0;
        continue;
      end
      case (qready_mode[q])
        QREADY_OFF: next[q] = 1'b0;
        QREADY_ON: next[q] = 1'b1;
        QREADY_TOGGLE: if (chance(qready_percent[q])) next[q] = !next[q];
        default: begin
          if (room[q] < room_capacity[q] && chance(drain_percent[q]))
            room[q]++;
          next[q] = room[q] >= 10;
        end
      endcase
    end
    out_qready <= next;
    out_ready <= chance(out_ready_percent);
  endfunction

endmodule
