module sq_axi_memory
  import sq_tb_pkg::*;
(
  input  logic          clk,
  input  logic          reset_n,
  input  logic [3:0]    awid,
  input  logic [39:0]   awaddr,
  input  logic [7:0]    awlen,
  input  logic [2:0]    awsize,
  input  logic [1:0]    awburst,
  input  logic          awvalid,
  output logic          awready,
  input  logic [255:0]  wdata,
  input  logic [31:0]   wstrb,
  input  logic          wlast,
  input  logic          wvalid,
  output logic          wready,
  output logic [3:0]    bid,
  output logic [1:0]    bresp,
  output logic          bvalid,
  input  logic          bready,
  input  logic [3:0]    arid,
  input  logic [39:0]   araddr,
  input  logic [7:0]    arlen,
  input  logic [2:0]    arsize,
  input  logic [1:0]    arburst,
  input  logic          arvalid,
  output logic          arready,
  output logic [3:0]    rid,
  output logic [255:0]  rdata,
  output logic [1:0]    rresp,
  output logic          rlast,
  output logic          rvalid,
  input  logic          rready,
  input  logic [39:0]   table_base,
  input  logic [39:0]   ring_base,
  input  logic [19:0]   ring_size,
  input  logic [31:0]   ring_head_written,
  input  logic [31:0]   ring_tail_written,
  input  int            ring_write_serial,
  input  int            epoch,
  output int            segment_writes,
  output int            segment_reads,
  output int            table_reads,
  output int            table_writes,
  output int            ring_batches_read,
  output int            ring_batches_written,
  output int            error_responses,
  output longint        last_segment_write_edge,
  output int            first_error_choices,
  output logic [32*ERROR_CHOICES-1:0] first_error_values,
  output logic          first_error_final,
  output logic          idle
);

  localparam int KIND_SEGMENT = 0;
  localparam int KIND_TABLE = 1;
  localparam int KIND_RING = 2;
  localparam int KIND_BAD = 3;
  localparam longint TABLE_SPAN = 32 * 65536 * 4;

  typedef struct packed {
    logic [3:0] id;
    logic [39:0] address;
    logic [7:0] length;
    logic [1:0] kind;
  } request_t;

  typedef struct packed {
    request_t request;
    logic [1:0] resp;
    logic [15:0] error_beats;
    longint due;
    logic [16*256-1:0] data;
    logic [16*32-1:0] strobe;
  } transfer_t;

  // knobs set by the test
  int aw_ready_percent = 100;
  int w_ready_percent = 100;
  int ar_ready_percent = 100;
  int b_delay_min = 2;
  int b_delay_max = 2;
  int r_latency_min = 20;
  int r_latency_max = 20;
  int r_gap_percent = 0;
  int b_error_percent = 0;
  int r_error_percent = 0;
  int table_invalid_percent = 0;

  // held responses: while set, free ring write responses and free ring read data wait until the test
  // releases them, oldest first
  bit ring_b_hold = 0;
  bit ring_r_hold = 0;
  bit table_r_hold = 0;
  localparam longint HELD = 64'h7fff_ffff_ffff_ffff;

  // injected errors: the next transfers of each kind of AXI_ERRORS[61:59] are answered with an error, and
  // while hold_errors is set their responses wait for release_held_error()
  int error_next[6] = '{0, 0, 0, 0, 0, 0};
  bit hold_errors = 0;

  // The first error since reset as the ports show it. Every completion is noted until the first error is
  // decided, with the edges at which the region's completion register can load it: a word read exactly
  // one edge after its R beat, a write from two edges after its B, and a segment read from three edges
  // after its last R beat up to SEGMENT_WINDOW edges later, since it waits for its beat 15 to leave for
  // the banks. The choices are the errors that no other error certainly precedes.
  localparam int SEGMENT_WINDOW = 256;

  typedef struct packed {
    longint handshake;
    longint early;
    longint late;
    logic [31:0] field;
    logic [3:0] id;
    logic [2:0] kind;
    logic error;
  } completion_t;

  completion_t completions[$];
  bit completions_changed = 0;
  int errors_noted = 0;
  longint choices_latest = 0;
  string choices_text = "";
  logic [31:0] error_fields[$];
  longint error_edges[$];
  int first_error_decisions = 0;
  int first_error_ambiguous = 0;
  int first_error_widest = 0;

  // DRAM contents, one 32-byte line an entry
  logic [255:0] lines[logic [34:0]];

  // what the block may touch
  bit owned[logic [28:0]];
  logic [3:0] live[logic [28:0]];
  int pending[logic [28:0]];
  int unused_pages;
  int owner_queue[logic [28:0]];
  int owner_page[logic [28:0]];
  int segment_writing[logic [30:0]];
  int ring_writing[logic [34:0]];
  int ring_reading[logic [34:0]];
  int table_writing[longint];
  int ring_head;
  int ring_head_issued;
  int ring_tail;
  int ring_tail_issued;
  int ring_serial_seen = 0;
  logic [28:0] page_of[int];
  int pages_retaken = 0;

  // channels
  request_t aw_queue[$];
  logic [255:0] w_data[$];
  logic [31:0] w_strobe[$];
  bit w_last[$];
  int w_index = 0;
  transfer_t w_gather;
  transfer_t b_queue[$];
  transfer_t b_active;
  bit b_busy = 0;
  transfer_t r_queue[$];
  transfer_t r_active;
  bit r_busy = 0;
  int r_beat = 0;
  int writes_outstanding = 0;
  int reads_outstanding = 0;
  int writes_worst = 0;
  int reads_worst = 0;

  // statistics for the figures
  longint edge_count = 0;
  longint spill_beats = 0;
  longint refill_beats = 0;
  longint table_reads_total = 0;
  longint last_table_write_edge = -1000;

  // handshake history
  bit previous_aw = 0;
  bit previous_w = 0;
  bit previous_ar = 0;
  logic [56:0] previous_aw_payload;
  logic [288:0] previous_w_payload;
  logic [56:0] previous_ar_payload;

  logic [63:0] rng_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic int unsigned draw();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[63:32];
  endfunction

  function automatic bit chance(int percent);
    return (draw() % 100) < percent;
  endfunction

  function automatic int between(int low, int high);
    if (high <= low)
      return low;
    return low + int'(draw() % unsigned'(high - low + 1));
  endfunction

  function automatic void seed(int value);
    rng_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(value) * 64'hbf58_476d_1ce4_e5b9);
    if (rng_state == 0)
      rng_state = 1;
  endfunction

  // unwritten DRAM reads as entries without the valid bit, pointing at pages the block never owns
  function automatic logic [255:0] read_line(logic [34:0] line);
    logic [255:0] value;
    if (lines.exists(line))
      return lines[line];
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = {3'b011, 29'(line) ^ 29'(i * 7919) ^ 29'h0aa5_5a5a};
    return value;
  endfunction

  function automatic void write_line(logic [34:0] line, logic [255:0] data, logic [31:0] strobe);
    logic [255:0] value;
    value = read_line(line);
    for (int i = 0; i < 32; i++)
      if (strobe[i])
        value[8*i +: 8] = data[8*i +: 8];
    lines[line] = value;
  endfunction

  function automatic bit in_table(logic [39:0] address);
    return address >= table_base && longint'(address) < longint'(table_base) + longint'(queues) * 65536 * 4;
  endfunction

  function automatic bit in_ring(logic [39:0] address);
    return ring_size != 0 && address >= ring_base
           && longint'(address) < longint'(ring_base) + 4 * longint'(ring_size);
  endfunction

  function automatic logic [39:0] ring_slot(int count);
    return ring_base + 40'(4 * (unsigned'(count) % unsigned'(ring_size)));
  endfunction

  // the test places free pages in the ring before it enables DRAM
  function automatic void fill_ring(int count, int first_slot);
    logic [28:0] page;
    logic [28:0] table_first;
    logic [28:0] table_last;
    logic [28:0] ring_first;
    logic [28:0] ring_last;
    bit used[logic [28:0]];
    logic [39:0] address;
    table_first = table_base[39:11];
    table_last = 29'((longint'(table_base) + TABLE_SPAN) >> 11);
    ring_first = ring_base[39:11];
    ring_last = 29'((longint'(ring_base) + 4 * longint'(ring_size)) >> 11);
    for (int i = 0; i < count; i++) begin
      do begin
        page = 29'(draw());
        if (i % 4 == 1)
          page[28:20] = '1;
      end while (page == 0 || used.exists(page) || (page >= table_first && page <= table_last)
                 || (page >= ring_first && page <= ring_last));
      used[page] = 1;
      address = ring_slot(first_slot + i);
      write_line(address[39:5], 256'(page) << (8 * address[4:0]), 32'hf << address[4:0]);
    end
  endfunction

  function automatic int classify(logic [39:0] address, logic [7:0] length);
    if (length == 8'd15)
      return (in_table(address) || in_ring(address)) ? KIND_BAD : KIND_SEGMENT;
    if (length != 8'd0)
      return KIND_BAD;
    if (in_table(address))
      return KIND_TABLE;
    if (in_ring(address))
      return KIND_RING;
    return KIND_BAD;
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      KIND_SEGMENT: return "segment";
      KIND_TABLE: return "page table";
      KIND_RING: return "free ring";
      default: return "unknown";
    endcase
  endfunction

  function automatic void clear_state();
    aw_queue.delete();
    w_data.delete();
    w_strobe.delete();
    w_last.delete();
    w_index = 0;
    b_queue.delete();
    r_queue.delete();
    b_busy = 0;
    r_busy = 0;
    r_beat = 0;
    writes_outstanding = 0;
    reads_outstanding = 0;
    owned.delete();
    live.delete();
    pending.delete();
    unused_pages = 0;
    owner_queue.delete();
    owner_page.delete();
    page_of.delete();
    segment_writing.delete();
    ring_writing.delete();
    ring_reading.delete();
    table_writing.delete();
    ring_head = 0;
    ring_head_issued = 0;
    ring_tail = 0;
    ring_tail_issued = 0;
    segment_writes = 0;
    segment_reads = 0;
    table_reads = 0;
    table_writes = 0;
    ring_batches_read = 0;
    ring_batches_written = 0;
    error_responses = 0;
    previous_aw = 0;
    previous_w = 0;
    previous_ar = 0;
    completions.delete();
    completions_changed = 0;
    errors_noted = 0;
    choices_latest = 0;
    error_fields.delete();
    error_edges.delete();
    first_error_choices = 0;
    first_error_values = '0;
    first_error_final = 1'b0;
  endfunction

  initial begin
    clear_state();
    last_segment_write_edge = -1000;
    idle = 1'b1;
    awready = 1'b0;
    wready = 1'b0;
    arready = 1'b0;
    bvalid = 1'b0;
    bid = '0;
    bresp = '0;
    rvalid = 1'b0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 1'b0;
  end

  function automatic bit page_idle(logic [28:0] page);
    return (!live.exists(page) || live[page] == 0) && (!pending.exists(page) || pending[page] == 0);
  endfunction

  // unused pages are counted as pages change, since the tests poll the count at every edge
  function automatic void count_unused(logic [28:0] page, int sign);
    if (owned.exists(page) && page_idle(page))
      unused_pages += sign;
  endfunction

  // address phase checks

  function automatic int check_request(string channel, logic [39:0] address, logic [7:0] length,
                                       logic [2:0] size, logic [1:0] burst);
    int kind;
    if (size != 3'd5)
      fail($sformatf("%s size %0d", channel, size));
    if (burst != 2'd1)
      fail($sformatf("%s burst type %0d", channel, burst));
    if (address[4:0] != 0)
      fail($sformatf("%s address %h is not aligned to 32 bytes", channel, address));
    kind = classify(address, length);
    if (kind == KIND_BAD)
      fail($sformatf("%s address %h length %0d is neither a page the block owns, the page table nor the ring",
                     channel, address, length));
    if (kind == KIND_SEGMENT && address[8:0] != 0)
      fail($sformatf("%s segment address %h is not a segment boundary", channel, address));
    return kind;
  endfunction

  function automatic void accept_aw();
    request_t request;
    logic [28:0] page;
    request.id = awid;
    request.address = awaddr;
    request.length = awlen;
    request.kind = 2'(check_request("AW", awaddr, awlen, awsize, awburst));
    writes_outstanding++;
    if (writes_outstanding > writes_worst)
      writes_worst = writes_outstanding;
    if (writes_outstanding > 16)
      fail($sformatf("%0d writes outstanding", writes_outstanding));
    page = awaddr[39:11];
    case (int'(request.kind))
      KIND_SEGMENT: begin
        if (!owned.exists(page))
          fail($sformatf("spill write to page %h, which the block does not own", page));
        count_unused(page, -1);
        pending[page] = pending.exists(page) ? pending[page] + 1 : 1;
        count_unused(page, 1);
        segment_writing[awaddr[39:9]] = segment_writing.exists(awaddr[39:9]) ? segment_writing[awaddr[39:9]] + 1 : 1;
      end
      KIND_RING: begin
        if (awaddr != ring_slot(ring_tail_issued))
          fail($sformatf("free ring write at %h, expected the tail slot %h", awaddr, ring_slot(ring_tail_issued)));
        if (ring_tail_issued + 8 - ring_head > int'(ring_size))
          fail("free ring write would overfill the ring");
        if (ring_reading.exists(awaddr[39:5]) && ring_reading[awaddr[39:5]] > 0)
          fail("free ring write of a slot before the read of that slot had its R beat");
        ring_tail_issued += 8;
        ring_writing[awaddr[39:5]] = ring_writing.exists(awaddr[39:5]) ? ring_writing[awaddr[39:5]] + 1 : 1;
      end
      default: ;
    endcase
    aw_queue.push_back(request);
  endfunction

  function automatic void accept_ar();
    transfer_t transfer;
    logic [28:0] page;
    logic [1:0] segment;
    transfer.request.id = arid;
    transfer.request.address = araddr;
    transfer.request.length = arlen;
    transfer.request.kind = 2'(check_request("AR", araddr, arlen, arsize, arburst));
    transfer.resp = 2'b00;
    transfer.strobe = '0;
    reads_outstanding++;
    if (reads_outstanding > reads_worst)
      reads_worst = reads_outstanding;
    if (reads_outstanding > 16)
      fail($sformatf("%0d reads outstanding", reads_outstanding));
    page = araddr[39:11];
    segment = araddr[10:9];
    case (int'(transfer.request.kind))
      KIND_SEGMENT: begin
        count_unused(page, -1);
        if (!owned.exists(page))
          fail($sformatf("refill read of page %h, which the block does not own", page));
        else if (!live.exists(page) || !live[page][segment])
          fail($sformatf("refill read of page %h segment %0d, which holds no spilled segment", page, segment));
        else
          live[page][segment] = 1'b0;
        if (segment_writing.exists(araddr[39:9]) && segment_writing[araddr[39:9]] > 0)
          fail($sformatf("refill read of page %h segment %0d before its spill write's response", page, segment));
        pending[page] = pending.exists(page) ? pending[page] + 1 : 1;
        count_unused(page, 1);
      end
      KIND_RING: begin
        if (araddr != ring_slot(ring_head_issued))
          fail($sformatf("free ring read at %h, expected the head slot %h", araddr, ring_slot(ring_head_issued)));
        if (ring_tail - ring_head_issued < 8)
          fail($sformatf("free ring read with %0d pages in the ring", ring_tail - ring_head_issued));
        if (ring_writing.exists(araddr[39:5]) && ring_writing[araddr[39:5]] > 0)
          fail("free ring read of a slot before its write's response");
        ring_head_issued += 8;
        ring_reading[araddr[39:5]] = ring_reading.exists(araddr[39:5]) ? ring_reading[araddr[39:5]] + 1 : 1;
      end
      default: ;
    endcase
    for (int i = 0; i < 16; i++)
      transfer.data[256*i +: 256] = (i <= int'(arlen)) ? read_line(araddr[39:5] + 35'(i)) : '0;
    transfer.due = edge_count + between(r_latency_min, r_latency_max);
    if (ring_r_hold && int'(transfer.request.kind) == KIND_RING)
      transfer.due = HELD;
    if (table_r_hold && int'(transfer.request.kind) == KIND_TABLE)
      transfer.due = HELD;
    transfer.error_beats = '0;
    if (chance(r_error_percent))
      transfer.error_beats[between(0, int'(arlen))] = 1'b1;
    if (chance(r_error_percent))
      transfer.error_beats[int'(arlen)] = 1'b1;
    if (error_next[error_kind(int'(transfer.request.kind), 0)] > 0) begin
      error_next[error_kind(int'(transfer.request.kind), 0)]--;
      transfer.error_beats[int'(arlen) / 2] = 1'b1;
      if (hold_errors)
        transfer.due = HELD;
    end
    r_queue.push_back(transfer);
  endfunction

  // data phase checks once a write has all its beats

  function automatic void finish_write(transfer_t transfer);
    logic [28:0] page;
    logic [1:0] segment;
    logic [255:0] beat;
    logic [31:0] strobe;
    logic [31:0] entry;
    int queue;
    int position;
    int offset;
    longint index;
    bit seen[logic [28:0]];
    page = transfer.request.address[39:11];
    segment = transfer.request.address[10:9];
    case (int'(transfer.request.kind))
      KIND_SEGMENT: begin
        queue = beat_queue(transfer.data[255:0]);
        position = beat_position(transfer.data[255:0]);
        for (int i = 0; i < 16; i++) begin
          beat = transfer.data[256*i +: 256];
          if (transfer.strobe[32*i +: 32] != '1)
            fail($sformatf("spill write beat %0d strobe %h", i, transfer.strobe[32*i +: 32]));
          if (beat_queue(beat) != queue || beat_position(beat) != position + i || beat_epoch(beat) != epoch)
            fail($sformatf("spill write to %h beat %0d holds queue %0d position %0d epoch %0d, expected queue %0d position %0d epoch %0d",
                           transfer.request.address, i, beat_queue(beat), beat_position(beat), beat_epoch(beat),
                           queue, position + i, epoch));
        end
        if (position % 16 != 0 || (position / 16) % 4 != int'(segment))
          fail($sformatf("queue %0d position %0d written to segment %0d of page %h", queue, position, segment, page));
        if (live.exists(page) && live[page] != 0
            && (owner_queue[page] != queue || owner_page[page] != position / 64))
          fail($sformatf("page %h holds segments of queue %0d page %0d and now gets queue %0d page %0d",
                         page, owner_queue[page], owner_page[page], queue, position / 64));
        if (live.exists(page) && live[page][segment])
          fail($sformatf("spill write over segment %0d of page %h before it was read back", segment, page));
        count_unused(page, -1);
        if (!live.exists(page))
          live[page] = 4'b0000;
        live[page][segment] = 1'b1;
        count_unused(page, 1);
        if (page_of.exists(queue * 65536 + position / 64) && page_of[queue * 65536 + position / 64] != page)
          pages_retaken++;
        page_of[queue * 65536 + position / 64] = page;
        owner_queue[page] = queue;
        owner_page[page] = position / 64;
        segment_writes++;
        spill_beats += 16;
        last_segment_write_edge = edge_count;
      end
      KIND_TABLE: begin
        strobe = transfer.strobe[31:0];
        offset = -1;
        for (int i = 0; i < 8; i++)
          if (strobe == 32'hf << (4 * i))
            offset = i;
        if (offset < 0) begin
          fail($sformatf("page table write strobe %h is not one 4-byte entry", strobe));
        end else begin
          index = (longint'(transfer.request.address) - longint'(table_base)) / 4 + offset;
          entry = transfer.data[32*offset +: 32];
          if (index / 65536 >= queues)
            fail($sformatf("page table write outside the table, entry %0d", index));
          if (!entry[31])
            fail($sformatf("page table entry %0d written without its valid bit: %h", index, entry));
          if (!owned.exists(entry[28:0]))
            fail($sformatf("page table entry %0d names page %h, which the block does not own", index, entry[28:0]));
          if (table_writing.exists(index) && table_writing[index] > 0)
            fail($sformatf("page table entry %0d written again before the first write's B response", index));
          table_writing[index] = table_writing.exists(index) ? table_writing[index] + 1 : 1;
        end
        last_table_write_edge = edge_count;
        table_writes++;
      end
      KIND_RING: begin
        if (transfer.strobe[31:0] != '1)
          fail($sformatf("free ring write strobe %h", transfer.strobe[31:0]));
        for (int i = 0; i < 8; i++) begin
          page = transfer.data[32*i +: 29];
          if (transfer.data[32*i + 29 +: 3] != 0)
            fail($sformatf("free ring write sets bits above the page number: %h", transfer.data[32*i +: 32]));
          if (!owned.exists(page) || seen.exists(page))
            fail($sformatf("page %h returned to the ring, but the block does not own it", page));
          else if (!page_idle(page))
            fail($sformatf("page %h returned to the ring while it holds data or a transfer", page));
          seen[page] = 1;
          count_unused(page, -1);
          owned.delete(page);
          live.delete(page);
        end
        ring_batches_written++;
      end
      default: ;
    endcase
    transfer.due = edge_count + between(b_delay_min, b_delay_max);
    if (ring_b_hold && int'(transfer.request.kind) == KIND_RING)
      transfer.due = HELD;
    transfer.resp = chance(b_error_percent) ? 2'b10 : 2'b00;
    transfer.error_beats = '0;
    if (error_next[error_kind(int'(transfer.request.kind), 1)] > 0) begin
      error_next[error_kind(int'(transfer.request.kind), 1)]--;
      transfer.resp = 2'b11;
      if (hold_errors)
        transfer.due = HELD;
    end
    b_queue.push_back(transfer);
  endfunction

  // the oldest held free ring write response goes out from the next edge; 0 if none was held
  function automatic bit release_ring_b();
    for (int i = 0; i < b_queue.size(); i++)
      if (int'(b_queue[i].request.kind) == KIND_RING && b_queue[i].due == HELD) begin
        b_queue[i].due = edge_count;
        return 1;
      end
    return 0;
  endfunction

  function automatic bit release_ring_r();
    for (int i = 0; i < r_queue.size(); i++)
      if (int'(r_queue[i].request.kind) == KIND_RING && r_queue[i].due == HELD) begin
        r_queue[i].due = edge_count;
        return 1;
      end
    return 0;
  endfunction

  // pages the block owns that hold no data and have no transfer: its free pool, near enough
  function automatic int pages_unused();
    return unused_pages;
  endfunction

  // the page table as software moves it while DRAM is off; returns 0 if a page the block owns lies in the
  // new table
  function automatic bit copy_table(logic [39:0] from, logic [39:0] to);
    logic [34:0] found[$];
    foreach (owned[page])
      if ({page, 11'd0} >= to && longint'({page, 11'd0}) < longint'(to) + TABLE_SPAN)
        return 0;
    foreach (lines[line])
      if ({line, 5'd0} >= from && longint'({line, 5'd0}) < longint'(from) + TABLE_SPAN)
        found.push_back(line);
    foreach (found[i])
      lines[found[i] - from[39:5] + to[39:5]] = lines[found[i]];
    return 1;
  endfunction

  // every held page table read goes out from the next edge; returns how many were held
  function automatic int release_table_r();
    int count;
    count = 0;
    for (int i = 0; i < r_queue.size(); i++)
      if (int'(r_queue[i].request.kind) == KIND_TABLE && r_queue[i].due == HELD) begin
        r_queue[i].due = edge_count;
        count++;
      end
    return count;
  endfunction

  function automatic int held_table_reads();
    int count;
    count = 0;
    foreach (r_queue[i])
      if (int'(r_queue[i].request.kind) == KIND_TABLE && r_queue[i].due == HELD)
        count++;
    return count;
  endfunction

  function automatic int held_ring_writes();
    int count;
    count = 0;
    foreach (b_queue[i])
      if (int'(b_queue[i].request.kind) == KIND_RING && b_queue[i].due == HELD)
        count++;
    return count;
  endfunction

  function automatic int held_ring_reads();
    int count;
    count = 0;
    foreach (r_queue[i])
      if (int'(r_queue[i].request.kind) == KIND_RING && r_queue[i].due == HELD)
        count++;
    return count;
  endfunction

  // held injected errors of writes or of reads go out from the next edge; returns how many were held
  function automatic int release_held_error(bit write);
    int count;
    count = 0;
    for (int i = 0; i < b_queue.size(); i++)
      if (write && b_queue[i].due == HELD && b_queue[i].resp != 0) begin
        b_queue[i].due = edge_count;
        count++;
      end
    for (int i = 0; i < r_queue.size(); i++)
      if (!write && r_queue[i].due == HELD && r_queue[i].error_beats != 0) begin
        r_queue[i].due = edge_count;
        count++;
      end
    return count;
  endfunction

  function automatic int held_errors();
    int count;
    count = 0;
    foreach (b_queue[i])
      if (b_queue[i].due == HELD && b_queue[i].resp != 0)
        count++;
    foreach (r_queue[i])
      if (r_queue[i].due == HELD && r_queue[i].error_beats != 0)
        count++;
    return count;
  endfunction

  // nothing in flight but held responses
  function automatic bit only_held_left();
    if (aw_queue.size() != 0 || w_data.size() != 0 || w_index != 0 || b_busy || r_busy)
      return 0;
    foreach (b_queue[i])
      if (b_queue[i].due != HELD)
        return 0;
    foreach (r_queue[i])
      if (r_queue[i].due != HELD)
        return 0;
    return 1;
  endfunction

  // first error

  function automatic int error_kind(int kind, bit write);
    case (kind)
      KIND_SEGMENT: return write ? ERROR_SEGMENT_WRITE : ERROR_SEGMENT_READ;
      KIND_TABLE: return write ? ERROR_TABLE_WRITE : ERROR_TABLE_READ;
      default: return write ? ERROR_RING_WRITE : ERROR_RING_READ;
    endcase
  endfunction

  // 0 word read, 1 segment read, 2 write: the region's order for completions waiting at one edge
  function automatic int completion_rank(logic [2:0] kind);
    case (int'(kind))
      ERROR_TABLE_READ, ERROR_RING_READ: return 0;
      ERROR_SEGMENT_READ: return 1;
      default: return 2;
    endcase
  endfunction

  function automatic void note_completion(request_t request, bit write, bit error);
    completion_t entry;
    entry.handshake = edge_count;
    entry.early = 0;
    entry.late = 0;
    entry.id = request.id;
    entry.kind = 3'(error_kind(int'(request.kind), write));
    entry.error = error;
    entry.field = {1'b1, !write, entry.kind, request.id, request.address[33:11]};
    if (error && error_fields.size() < 64) begin
      error_fields.push_back(entry.field);
      error_edges.push_back(edge_count);
    end
    if (first_error_final)
      return;
    if (error)
      errors_noted++;
    completions.push_back(entry);
    completions_changed = 1;

    // before the first error, a completion this old can no longer delay another
    if (errors_noted == 0)
      while (completions.size() != 0 && completions[0].handshake < edge_count - 4 * SEGMENT_WINDOW)
        void'(completions.pop_front());
  endfunction

  // completions other than write index that may take the completion register between its earliest edge
  // and edge last: word reads due then, segment reads whose window meets that span, and writes of a lower
  // ID that may wait then
  function automatic int competitors(int index, longint last);
    int count;
    longint early;
    count = 0;
    early = completions[index].early;
    foreach (completions[j]) begin
      if (j == index)
        continue;
      case (completion_rank(completions[j].kind))
        0: if (completions[j].early >= early && completions[j].early <= last) count++;
        1: if (completions[j].early <= last && completions[j].late >= early) count++;
        default:
          if (completions[j].id < completions[index].id && completions[j].early <= last
              && (j > index || completions[j].late >= early))
            count++;
      endcase
    end
    return count;
  endfunction

  // a write waits only while another completion is taken, so it has completed once the edges from its
  // earliest outnumber those that others may take
  function automatic longint write_latest(int index);
    longint last;
    last = completions[index].early;
    while (last - completions[index].early + 1 <= competitors(index, last)) begin
      last++;
      if (last - completions[index].early > 4096) begin
        fail("first error: no bound for a write's completion");
        break;
      end
    end
    return last;
  endfunction

  // a completes before b for certain, also when both may wait at one edge
  function automatic bit completes_before(int a, int b);
    if (completions[a].late < completions[b].early)
      return 1;
    if (completions[a].late != completions[b].early)
      return 0;
    if (completion_rank(completions[a].kind) != completion_rank(completions[b].kind))
      return completion_rank(completions[a].kind) < completion_rank(completions[b].kind);
    return completion_rank(completions[a].kind) == 2 && completions[a].id < completions[b].id;
  endfunction

  function automatic void decide_first_error();
    int chosen[$];
    bit beaten;
    foreach (completions[i]) begin
      case (completion_rank(completions[i].kind))
        0: begin
          completions[i].early = completions[i].handshake + 1;
          completions[i].late = completions[i].handshake + 1;
        end
        1: begin
          completions[i].early = completions[i].handshake + 3;
          completions[i].late = completions[i].handshake + 3 + SEGMENT_WINDOW;
        end
        default: begin
          completions[i].early = completions[i].handshake + 2;
          completions[i].late = completions[i].handshake + 2;
        end
      endcase
    end
    foreach (completions[i])
      if (completion_rank(completions[i].kind) == 2)
        completions[i].late = write_latest(i);

    foreach (completions[i]) begin
      if (!completions[i].error)
        continue;
      beaten = 0;
      foreach (completions[j])
        if (j != i && completions[j].error && completes_before(j, i))
          beaten = 1;
      if (!beaten)
        chosen.push_back(i);
    end
    if (chosen.size() > ERROR_CHOICES)
      fail($sformatf("first error: %0d errors may be the first, more than the bench compares", chosen.size()));
    first_error_choices = chosen.size();
    first_error_values = '0;
    choices_latest = 0;
    choices_text = "";
    foreach (chosen[k]) begin
      if (k < ERROR_CHOICES)
        first_error_values[32*k +: 32] = completions[chosen[k]].field;
      if (completions[chosen[k]].late > choices_latest)
        choices_latest = completions[chosen[k]].late;
      choices_text = {choices_text, $sformatf(" %h (edges %0d to %0d)", completions[chosen[k]].field,
                                              completions[chosen[k]].early, completions[chosen[k]].late)};
    end
  endfunction

  function automatic void match_writes();
    while (aw_queue.size() != 0 && w_data.size() != 0) begin
      if (w_index == 0) begin
        w_gather.request = aw_queue[0];
        w_gather.data = '0;
        w_gather.strobe = '0;
      end
      if (w_index < 16) begin
        w_gather.data[256*w_index +: 256] = w_data[0];
        w_gather.strobe[32*w_index +: 32] = w_strobe[0];
      end
      if (w_last[0] != (w_index == int'(aw_queue[0].length)))
        fail($sformatf("W beat %0d of a %0d-beat burst to %h has wlast %0d", w_index,
                       int'(aw_queue[0].length) + 1, aw_queue[0].address, w_last[0]));
      w_index++;
      if (w_last[0] || w_index > int'(aw_queue[0].length)) begin
        finish_write(w_gather);
        void'(aw_queue.pop_front());
        w_index = 0;
      end
      void'(w_data.pop_front());
      void'(w_strobe.pop_front());
      void'(w_last.pop_front());
    end
  endfunction

  function automatic void complete_b();
    logic [28:0] page;
    logic [34:0] line;
    longint index;
    for (int i = 0; i <= int'(b_active.request.length); i++) begin
      line = b_active.request.address[39:5] + 35'(i);
      write_line(line, b_active.data[256*i +: 256], b_active.strobe[32*i +: 32]);
    end
    page = b_active.request.address[39:11];
    case (int'(b_active.request.kind))
      KIND_SEGMENT: begin
        count_unused(page, -1);
        pending[page]--;
        count_unused(page, 1);
        segment_writing[b_active.request.address[39:9]]--;
      end
      KIND_RING: begin
        ring_writing[b_active.request.address[39:5]]--;
        ring_tail += 8;
      end
      KIND_TABLE: begin
        for (int i = 0; i < 8; i++)
          if (b_active.strobe[31:0] == 32'hf << (4 * i)) begin
            index = (longint'(b_active.request.address) - longint'(table_base)) / 4 + i;
            if (table_writing.exists(index))
              table_writing[index]--;
            if (chance(table_invalid_percent))
              lines[b_active.request.address[39:5]][32 * i + 31] = 1'b0;
          end
      end
      default: ;
    endcase
    if (b_active.resp != 0)
      error_responses++;
    note_completion(b_active.request, 1, b_active.resp != 0);
    writes_outstanding--;
    b_busy = 0;
  endfunction

  function automatic void complete_r_beat();
    logic [28:0] page;
    if (int'(r_active.request.kind) == KIND_SEGMENT)
      refill_beats++;
    if (r_beat < int'(r_active.request.length)) begin
      r_beat++;
      return;
    end
    if (r_active.error_beats != 0)
      error_responses++;
    note_completion(r_active.request, 0, r_active.error_beats != 0);
    page = r_active.request.address[39:11];
    case (int'(r_active.request.kind))
      KIND_SEGMENT: begin
        count_unused(page, -1);
        pending[page]--;
        count_unused(page, 1);
        segment_reads++;
      end
      KIND_TABLE: begin
        table_reads++;
        table_reads_total++;
      end
      KIND_RING: begin
        for (int i = 0; i < 8; i++) begin
          page = r_active.data[32*i +: 29];
          if (owned.exists(page))
            fail($sformatf("page %h taken from the ring twice", page));
          count_unused(page, -1);
          owned[page] = 1;
          count_unused(page, 1);
        end
        ring_head += 8;
        ring_batches_read++;
        ring_reading[r_active.request.address[39:5]]--;
      end
      default: ;
    endcase
    reads_outstanding--;
    r_busy = 0;
    r_beat = 0;
  endfunction

  // responses go out in order for each ID and in any order between IDs

  function automatic int pick_b();
    int candidates[$];
    bit blocked[16];
    for (int i = 0; i < 16; i++)
      blocked[i] = 0;
    for (int i = 0; i < b_queue.size(); i++) begin
      if (!blocked[b_queue[i].request.id] && b_queue[i].due <= edge_count)
        candidates.push_back(i);
      blocked[b_queue[i].request.id] = 1;
    end
    if (candidates.size() == 0)
      return -1;
    return candidates[draw() % unsigned'(candidates.size())];
  endfunction

  function automatic int pick_r();
    int candidates[$];
    bit blocked[16];
    for (int i = 0; i < 16; i++)
      blocked[i] = 0;
    for (int i = 0; i < r_queue.size(); i++) begin
      if (!blocked[r_queue[i].request.id] && r_queue[i].due <= edge_count)
        candidates.push_back(i);
      blocked[r_queue[i].request.id] = 1;
    end
    if (candidates.size() == 0)
      return -1;
    return candidates[draw() % unsigned'(candidates.size())];
  endfunction

  always @(posedge clk) begin
    int chosen;
    edge_count++;
    if (!reset_n) begin
      clear_state();
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
    end else begin

      // software set the ring registers
      if (ring_write_serial != ring_serial_seen) begin
        ring_serial_seen = ring_write_serial;
        ring_head = int'(ring_head_written);
        ring_head_issued = ring_head;
        ring_tail = int'(ring_tail_written);
        ring_tail_issued = ring_tail;
      end

      // valid and payload hold until ready
      if (previous_aw && (!awvalid || {awid, awaddr, awlen, awsize, awburst} != previous_aw_payload))
        fail($sformatf("AW request changed or withdrew before awready: %h then valid %b %h", previous_aw_payload,
                       awvalid, {awid, awaddr, awlen, awsize, awburst}));
      if (previous_w && (!wvalid || {wdata, wstrb, wlast} != previous_w_payload))
        fail($sformatf("W beat changed or withdrew before wready (wlast %b then valid %b)", previous_w_payload[0],
                       wvalid));
      if (previous_ar && (!arvalid || {arid, araddr, arlen, arsize, arburst} != previous_ar_payload))
        fail($sformatf("AR request changed or withdrew before arready: %h then valid %b %h", previous_ar_payload,
                       arvalid, {arid, araddr, arlen, arsize, arburst}));
      previous_aw = awvalid && !awready;
      previous_w = wvalid && !wready;
      previous_ar = arvalid && !arready;
      previous_aw_payload = {awid, awaddr, awlen, awsize, awburst};
      previous_w_payload = {wdata, wstrb, wlast};
      previous_ar_payload = {arid, araddr, arlen, arsize, arburst};

      if (awvalid && awready)
        accept_aw();
      if (wvalid && wready) begin
        w_data.push_back(wdata);
        w_strobe.push_back(wstrb);
        w_last.push_back(wlast);
      end
      match_writes();
      if (arvalid && arready)
        accept_ar();
      if (bvalid && bready)
        complete_b();
      if (rvalid && rready)
        complete_r_beat();

      // next write response
      if (!b_busy) begin
        chosen = pick_b();
        if (chosen >= 0) begin
          b_active = b_queue[chosen];
          b_queue.delete(chosen);
          b_busy = 1;
        end
      end
      bvalid <= b_busy;
      bid <= b_active.request.id;
      bresp <= b_busy ? b_active.resp : 2'b00;

      // next read beat, one burst at a time
      if (!r_busy) begin
        chosen = pick_r();
        if (chosen >= 0) begin
          r_active = r_queue[chosen];
          r_queue.delete(chosen);
          r_busy = 1;
          r_beat = 0;
        end
      end
      if (r_busy && !(rvalid && !rready) && r_gap_percent > 0 && chance(r_gap_percent)) begin
        rvalid <= 1'b0;
      end else begin
        rvalid <= r_busy;
        rid <= r_active.request.id;
        rdata <= r_active.data[256*r_beat +: 256];
        rresp <= (r_busy && r_active.error_beats[r_beat]) ? 2'b10 : 2'b00;
        rlast <= r_busy && r_beat == int'(r_active.request.length);
      end

      awready <= chance(aw_ready_percent);
      wready <= chance(w_ready_percent);
      arready <= chance(ar_ready_percent);

      // A completion noted from here on comes after every choice, and the block has written the field.
      if (completions_changed && errors_noted != 0) begin
        decide_first_error();
        completions_changed = 0;
      end
      if (!first_error_final && errors_noted != 0 && edge_count >= choices_latest + 2) begin
        first_error_final = 1'b1;
        first_error_decisions++;
        if (first_error_choices > 1) begin
          first_error_ambiguous++;
          $display("first error: %0d errors complete too close to tell their order:%s", first_error_choices,
                   choices_text);
        end
        if (first_error_choices > first_error_widest)
          first_error_widest = first_error_choices;
        completions.delete();
      end
    end
    idle = aw_queue.size() == 0 && w_data.size() == 0 && b_queue.size() == 0 && !b_busy
           && r_queue.size() == 0 && !r_busy && writes_outstanding == 0 && reads_outstanding == 0
           && !awvalid && !wvalid && !arvalid;
  end


endmodule
