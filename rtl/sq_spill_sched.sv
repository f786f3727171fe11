module sq_spill_sched
  import sq_pkg::*;
#(
  parameter int QUEUES = 16
) (
  input  logic                              clk,
  input  logic                              rst_n_sync,

  input  logic                              dram_enable,
  input  logic                              drain,
  output logic                              sched_idle,

  // queue table
  output logic [4:0]                        sched_queue,
  input  logic                              sched_read_ready,
  input  logic [SEGMENT_BITS-1:0]           read_head_segment,
  input  logic [POSITION_BITS-1:0]          read_written_tail,
  input  logic [SEGMENT_BITS-1:0]           read_spill_lo,
  input  logic [SEGMENT_BITS-1:0]           read_spill_hi,
  input  logic [SEGMENT_BITS-1:0]           read_cursor,
  input  logic                              read_spill_page_valid,
  input  logic [DRAM_PAGE_BITS-1:0]         read_spill_page,
  input  logic [4*QUEUES-1:0]               queue_lookahead,
  input  logic [QUEUES-1:0]                 queue_hint,
  output logic                              window_write,
  output logic [4:0]                        window_queue,
  output logic [SEGMENT_BITS-1:0]           window_lo,
  output logic [SEGMENT_BITS-1:0]           window_hi,
  output logic [SEGMENT_BITS-1:0]           window_cursor,
  output logic                              window_page_write,
  output logic                              window_page_valid,
  output logic [DRAM_PAGE_BITS-1:0]         window_page,
  output logic                              cut_valid,
  output logic [FRAME_BITS-1:0]             cut_frame,
  output logic                              install_valid,
  output logic [4:0]                        install_queue,
  output logic [SEGMENT_BITS-1:0]           install_segment,
  output logic [FRAME_BITS-1:0]             install_frame,
  output logic                              install_previous_valid,
  output logic [FRAME_BITS-1:0]             install_previous_frame,
  output logic                              install_next_valid,
  output logic [FRAME_BITS-1:0]             install_next_frame,

  // frame table
  input  logic                              frames_short,
  input  logic [6:0]                        free_count,
  input  logic                              refill_ahead_room,
  input  logic                              refill_frame_valid,
  input  logic [FRAME_BITS-1:0]             refill_frame,
  output logic                              refill_take,
  output logic [4:0]                        refill_take_queue,
  output logic [SEGMENT_BITS-1:0]           refill_take_segment,
  output logic                              refill_resident,
  output logic [FRAME_BITS-1:0]             refill_resident_frame,
  output logic                              spill_mark,
  output logic [FRAME_BITS-1:0]             spill_mark_frame,
  output logic                              spill_free,
  output logic [FRAME_BITS-1:0]             spill_free_frame,
  output logic                              search_valid,
  output logic [4:0]                        search_queue,
  output logic [SEGMENT_BITS-1:0]           search_segment,
  input  logic                              search_done,
  input  logic                              search_found,
  input  logic [FRAME_BITS-1:0]             search_frame,

  // page buffer
  input  logic [BANKS*BEAT_WIDTH-1:0]       bank_rdata,
  output logic [BANKS-1:0]                  refill_request,
  output logic [BANKS*ROW_BITS-1:0]         refill_row,
  output logic [BANKS*BEAT_WIDTH-1:0]       refill_data,
  input  logic [BANKS-1:0]                  refill_grant,
  input  logic                              egress_read,
  input  logic [1:0]                        egress_bank,
  output logic                              spill_read,
  output logic [1:0]                        spill_bank,
  output logic [ROW_BITS-1:0]               spill_row,
  input  logic                              spill_grant,

  // staging and reorder buffers in the region
  output logic                              stage_valid,
  input  logic                              stage_ready,
  output logic [1:0]                        stage_slot,
  output logic [3:0]                        stage_beat,
  output logic [BEAT_WIDTH-1:0]             stage_data,
  input  logic                              rf_valid,
  output logic                              rf_ready,
  input  logic [1:0]                        rf_slot,
  input  logic [3:0]                        rf_beat,
  input  logic [BEAT_WIDTH-1:0]             rf_data,

  // segment map
  output logic                              map_req_valid,
  input  logic                              map_req_ready,
  output logic [1:0]                        map_req_op,
  output logic [4:0]                        map_req_queue,
  output logic [PAGE_BITS-1:0]              map_req_page,
  output logic [DRAM_PAGE_BITS-1:0]         map_req_dram,
  input  logic                              map_rsp_valid,
  input  logic [4:0]                        map_rsp_queue,
  input  logic [PAGE_BITS-1:0]              map_rsp_page,
  input  logic [DRAM_PAGE_BITS-1:0]         map_rsp_dram,

  // free DRAM pages
  input  logic                              page_valid,
  input  logic [DRAM_PAGE_BITS-1:0]         page,
  output logic                              page_take,

  // order tracker
  output logic                              seg_req_valid,
  input  logic                              seg_req_ready,
  output logic                              seg_req_write,
  output logic [DRAM_PAGE_BITS-1:0]         seg_req_page,
  output logic [1:0]                        seg_req_seg,
  output logic [1:0]                        seg_req_slot,
  input  logic                              seg_cpl_valid,
  input  logic                              seg_cpl_write,
  input  logic [1:0]                        seg_cpl_slot,
  input  logic                              stage_release_valid,
  input  logic [1:0]                        stage_release_slot,
  output logic                              free_req_valid,
  input  logic                              free_req_ready,
  output logic [DRAM_PAGE_BITS-1:0]         free_req_page
);

  localparam int ENTRIES = 2 * REFILL_SLOTS;
  localparam int SPILL_FIFO_DEPTH = 5;

  // control states
  typedef enum logic [4:0] {
    S_IDLE,
    S_READ,
    S_PREPARE,
    S_WEIGH,
    S_DECIDE,
    S_SEARCH_A,
    S_SEARCH_B,
    S_WAIT_A,
    S_WAIT_B,
    S_LOOKUP,
    S_LOOKUP_WAIT,
    S_APPLY,
    S_INSERT,
    S_RELEASE_MAP,
    S_RELEASE_PAGE,
    S_PREFETCH
  } control_state_t;

  typedef enum logic [1:0] {
    OP_LINK,
    OP_SCAN
  } op_t;

  typedef enum logic [1:0] {
    END_HIGH,
    END_LOW,
    END_PLACE
  } spill_end_t;

  // refill entries, which hold a reorder slot only while their read is outstanding
  typedef enum logic [2:0] {
    ENTRY_FREE,
    ENTRY_LOOKUP,
    ENTRY_WAIT_MAP,
    ENTRY_REQUEST,
    ENTRY_INFLIGHT,
    ENTRY_COMPLETE
  } entry_state_t;

  control_state_t              state;
  op_t                         op;
  logic                        op_spill;
  spill_end_t                  spill_end;
  logic [4:0]                  op_queue;
  logic [SEGMENT_BITS-1:0]     op_segment;
  logic [2:0]                  op_entry;
  logic [1:0]                  op_stage;
  logic                        op_new_page;
  logic                        op_lookup;
  logic [DRAM_PAGE_BITS-1:0]   op_page;
  logic                        need_b;
  logic [SEGMENT_BITS-1:0]     search_a_segment;
  logic [SEGMENT_BITS-1:0]     search_b_segment;
  logic                        found_a;
  logic [FRAME_BITS-1:0]       frame_a;
  logic                        found_b;
  logic [FRAME_BITS-1:0]       frame_b;
  logic                        release_page;
  logic                        prefetch_next;
  logic [4:0]                  scan_queue;
  logic                        scan_any;
  logic [4:0]                  scan_next;
  logic                        scan_found;
  logic [4:0]                  scan_pick;
  logic [4:0]                  idle_scans;
  logic [2:0]                  passed_over;

  // descriptor of the visited queue
  logic [SEGMENT_BITS-1:0]     head_segment;
  logic [SEGMENT_BITS-1:0]     tail_segment;
  logic                        tail_at_start;
  logic [SEGMENT_BITS-1:0]     visit_lo;
  logic [SEGMENT_BITS-1:0]     visit_hi;
  logic [SEGMENT_BITS-1:0]     visit_cursor;
  logic                        visit_page_valid;
  logic [DRAM_PAGE_BITS-1:0]   visit_page;

  // refill entries and reorder slots
  entry_state_t                entry_state [ENTRIES];
  logic [4:0]                  entry_queue [ENTRIES];
  logic [SEGMENT_BITS-1:0]     entry_segment [ENTRIES];
  logic [FRAME_BITS-1:0]       entry_frame [ENTRIES];
  logic [DRAM_PAGE_BITS-1:0]   entry_page [ENTRIES];
  logic [4:0]                  entry_written [ENTRIES];
  logic [ENTRIES-1:0]          entry_older [ENTRIES];
  logic [ENTRIES-1:0]          entry_active;
  logic [ENTRIES-1:0]          entry_linkable;
  logic                        entry_free_any;
  logic [2:0]                  entry_free_index;
  logic [REFILL_SLOTS-1:0]     region_busy;
  logic [2:0]                  region_owner [REFILL_SLOTS];
  logic                        region_free_any;
  logic [1:0]                  region_free_index;
  logic                        seg_free;
  logic                        refill_load;
  logic                        link_any;
  logic [2:0]                  link_index;
  logic                        link_found;
  logic [2:0]                  link_found_index;
  logic                        lookup_found;
  logic [2:0]                  lookup_found_index;
  logic                        lookup_any;
  logic [2:0]                  lookup_index;
  logic                        request_found;
  logic [2:0]                  request_found_index;
  logic                        request_any;
  logic [2:0]                  request_index;
  logic [ENTRIES-1:0]          entry_request_ok;
  logic [ENTRIES-1:0]          entry_clash;
  logic                        entry_take;
  logic [FRAME_BITS-1:0]       entry_take_frame;
  logic [1:0]                  entry_skew [ENTRIES];

  // spill reader
  logic                        reader_active;
  logic                        reader_staged;
  logic [4:0]                  reader_queue;
  logic [SEGMENT_BITS-1:0]     reader_segment;
  logic [FRAME_BITS-1:0]       reader_frame;
  logic [DRAM_PAGE_BITS-1:0]   reader_page;
  logic [1:0]                  reader_slot;
  logic [1:0]                  reader_skew;
  logic [15:0]                 reader_remaining;
  logic [3:0]                  reader_granted;
  logic                        reader_read_all;
  logic                        reader_requested;
  logic                        closing_valid;
  logic [FRAME_BITS-1:0]       closing_frame;
  logic                        wait_valid;
  logic [4:0]                  wait_queue;
  logic [SEGMENT_BITS-1:0]     wait_segment;
  logic [FRAME_BITS-1:0]       wait_frame;
  logic [DRAM_PAGE_BITS-1:0]   wait_page;
  logic [1:0]                  wait_slot;
  logic                        pending_take;
  logic                        spill_apply;
  logic [STAGE_SLOTS-1:0]      stage_busy;
  logic                        stage_free_any;
  logic [1:0]                  stage_free_index;
  logic [2:0]                  spill_credit;
  logic                        read_tag_valid [3];
  logic [3:0]                  read_tag_beat [3];
  logic [1:0]                  read_tag_slot [3];
  logic                        read_tag_last [3];
  logic [1:0]                  read_tag_bank [2];
  logic [1:0]                  read_data_bank [4];
  logic [BEAT_WIDTH-1:0]       spill_read_data;
  logic [BEAT_WIDTH-1:0]       spill_fifo_data [SPILL_FIFO_DEPTH];
  logic [3:0]                  spill_fifo_beat [SPILL_FIFO_DEPTH];
  logic [1:0]                  spill_fifo_slot [SPILL_FIFO_DEPTH];
  logic                        spill_fifo_last [SPILL_FIFO_DEPTH];
  logic                        stage_last;
  logic [2:0]                  spill_fifo_count;
  logic [2:0]                  fifo_count_kept;
  logic [2:0]                  fifo_count_taken;
  logic [2:0]                  credit_kept;
  logic [2:0]                  credit_taken;
  logic [2:0]                  fifo_read_taken;
  logic                        spill_fifo_push;
  logic                        spill_fifo_pop;
  logic [2:0]                  spill_fifo_read;
  logic [2:0]                  spill_fifo_write;
  logic [3:0]                  read_beat;
  logic [1:0]                  bank_pointer;

  // refill path
  logic [1:0]                  boundary_count;
  logic [1:0]                  boundary_slot [2];
  logic [1:0]                  boundary_head_slot;
  logic [REFILL_SLOTS-1:0]     boundary_holds;
  logic [REFILL_SLOTS-1:0]     boundary_held;
  logic [3:0]                  boundary_beat [2];
  logic [BEAT_WIDTH-1:0]       boundary_data [2];
  logic                        boundary_push;
  logic                        boundary_pop;
  logic [1:0]                  boundary_count_next;
  logic                        boundary_write;
  logic                        boundary_read;
  logic [3:0]                  boundary_read_data;
  logic [2:0]                  boundary_head_entry;
  logic [3:0]                  boundary_head_beat;
  logic [BEAT_WIDTH-1:0]       boundary_head_data;
  logic [1:0]                  boundary_bank;
  logic [1:0]                  head_bank;
  logic [1:0]                  arriving_bank;
  logic [1:0]                  waiting_bank;
  logic [1:0]                  region_skew [REFILL_SLOTS];
  logic [FRAME_BITS-1:0]       region_frame [REFILL_SLOTS];
  logic [1:0]                  request_skew;
  logic [BANKS-1:0]            bank_valid;
  logic [2:0]                  bank_entry [BANKS];
  logic [BANKS-1:0]            written_bank;
  logic [2:0]                  written_entry [BANKS];

  // request registers
  logic                        map_push_control;
  logic                        map_push_entry;
  logic                        map_free;
  logic [1:0]                  map_op_next;
  logic [PAGE_BITS-1:0]        map_page_next;
  logic [DRAM_PAGE_BITS-1:0]   map_dram_next;
  logic [PAGE_BITS-1:0]        prefetch_page;

  // decision helpers
  logic [4:0]                  lookahead_effective;
  logic [3:0]                  lookahead_read;
  logic [4:0]                  place_target;
  logic [4:0]                  place_target_before;
  logic [4:0]                  place_target_plus_one;
  logic                        high_far;
  logic                        low_far;
  logic                        place_far;
  logic                        refill_go;
  logic                        spill_go;
  logic                        high_go;
  logic                        place_go;
  logic                        low_go;
  logic [SEGMENT_BITS-1:0]     far_segment;
  logic [SEGMENT_BITS-1:0]     far_before;
  logic [SEGMENT_BITS-1:0]     near_segment;
  logic [SEGMENT_BITS-1:0]     near_before;
  logic [SEGMENT_BITS-1:0]     place_segment;
  logic [SEGMENT_BITS-1:0]     low_segment;
  logic [SEGMENT_BITS-1:0]     low_before;
  logic [SEGMENT_BITS-1:0]     link_before;
  logic [SEGMENT_BITS-1:0]     link_after;
  logic                        link_reaches_hi;
  logic                        near_allowed;
  logic                        near_room;
  logic                        near_go;
  logic                        spill_room;
  logic                        spill_candidate;
  logic                        far_offered;
  logic                        turn_valid;
  logic [4:0]                  turn_queue;
  logic                        turn_other;
  logic                        turn_hinted;
  logic                        op_near;
  logic                        fallback;
  logic [4:0]                  refill_limit;
  logic                        low_new_page;
  logic                        low_known_page;
  logic                        cursor_page_start;
  logic [SEGMENT_BITS-1:2]     low_page_before;
  logic [SEGMENT_BITS-1:2]     high_page_before;
  logic [2:0]                  free_entry;

  // Segment sums, modulo the position space, are added in two halves: the low half and its carry in
  // S_PREPARE, the carry into the high half when the sum is used. One 18-bit adder after the descriptor
  // register does not fit the cycle. Distances are sums a + ~b + carry. The segment of the last written
  // beat is the tail's segment, less one where the tail starts a segment, folded into each sum.
  localparam int HALF_BITS = SEGMENT_BITS / 2;

  typedef struct packed {
    logic [HALF_BITS-1:0] high;
    logic                 carry;
    logic [HALF_BITS-1:0] low;
  } split_sum_t;

  split_sum_t                  distance_hi;
  split_sum_t                  distance_last_hi;
  split_sum_t                  distance_low;
  split_sum_t                  distance_cursor;
  split_sum_t                  distance_last;
  split_sum_t                  far_segment_sum;
  split_sum_t                  far_before_sum;
  split_sum_t                  near_segment_sum;
  split_sum_t                  near_before_sum;
  split_sum_t                  low_segment_sum;
  split_sum_t                  low_before_sum;
  split_sum_t                  link_before_sum;
  split_sum_t                  link_after_sum;

  function automatic split_sum_t split_add(input logic [SEGMENT_BITS-1:0] a, input logic [SEGMENT_BITS-1:0] b,
                                           input logic carry_in);
    split_sum_t sum;
    {sum.carry, sum.low} = {1'b0, a[HALF_BITS-1:0]} + {1'b0, b[HALF_BITS-1:0]} + (HALF_BITS + 1)'(carry_in);
    sum.high = a[SEGMENT_BITS-1:HALF_BITS] + b[SEGMENT_BITS-1:HALF_BITS];
    return sum;
  endfunction

  function automatic logic [SEGMENT_BITS-1:0] joined(input split_sum_t sum);
    return {sum.high + HALF_BITS'(sum.carry), sum.low};
  endfunction

  // at least count segments ahead, for counts below 32
  function automatic logic at_least(input split_sum_t distance, input logic [4:0] count);
    logic [SEGMENT_BITS-1:0] whole;
    whole = joined(distance);
    return !whole[SEGMENT_BITS-1] && (|whole[SEGMENT_BITS-2:5] || whole[4:0] >= count);
  endfunction

  // lookahead of 0 counts as 1
  always_comb begin
    lookahead_read = '0;
    for (int q = 0; q < QUEUES; q++) begin
      if (op_queue == 5'(q)) begin
        lookahead_read = queue_lookahead[q*4 +: 4];
      end
    end
  end

  // spills keep two segments between the head and the spilled one, and at least the lookahead when they can
  always_ff @(posedge clk) begin
    if (state == S_READ) begin
      lookahead_effective <= lookahead_read == 4'd0 ? 5'd1 : 5'(lookahead_read);
      place_target <= lookahead_read < 4'd2 ? 5'd2 : 5'(lookahead_read);
      place_target_before <= lookahead_read < 4'd2 ? 5'd1 : 5'(lookahead_read) - 5'd1;
      place_target_plus_one <= lookahead_read < 4'd2 ? 5'd3 : 5'(lookahead_read) + 5'd1;
    end
  end

  // entry bookkeeping
  always_comb begin
    entry_free_any = 1'b0;
    entry_free_index = '0;
    link_found = 1'b0;
    link_found_index = '0;
    lookup_found = 1'b0;
    lookup_found_index = '0;
    request_found = 1'b0;
    request_found_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      entry_active[e] = entry_state[e] != ENTRY_FREE;
    end
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      logic blocked;
      blocked = 1'b0;
      for (int t = 0; t < ENTRIES; t++) begin
        if (entry_active[t] && entry_older[t][e] && entry_queue[t] == entry_queue[e]) begin
          blocked = 1'b1;
        end
      end
      entry_linkable[e] = entry_state[e] == ENTRY_COMPLETE && !blocked;
      entry_request_ok[e] = entry_state[e] == ENTRY_REQUEST && !entry_clash[e];
      if (entry_state[e] == ENTRY_FREE) begin
        entry_free_any = 1'b1;
        entry_free_index = 3'(e);
      end
      if (entry_linkable[e]) begin
        link_found = 1'b1;
        link_found_index = 3'(e);
      end
      if (entry_state[e] == ENTRY_LOOKUP) begin
        lookup_found = 1'b1;
        lookup_found_index = 3'(e);
      end
      if (entry_request_ok[e]) begin
        request_found = 1'b1;
        request_found_index = 3'(e);
      end
    end
  end

  // a refill read waits while the spill copy of its segment has not handed its write over. the flag may be
  // a cycle old, because an entry reaches ENTRY_REQUEST only after its map lookup
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (!rst_n_sync) begin
        entry_clash[e] <= 1'b0;
      end else begin
        entry_clash[e] <= (reader_active && !reader_requested && reader_queue == entry_queue[e] && reader_segment == entry_segment[e])
                          || (wait_valid && wait_queue == entry_queue[e] && wait_segment == entry_segment[e]);
      end
    end
  end

  // An entry waiting to request its read stays so until it is loaded, and a load empties the request
  // register for at least a cycle, so the choice can be registered too. The lookup choice is registered
  // as well and checked against the entry's state, which may have moved on meanwhile.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      request_any <= 1'b0;
      request_index <= '0;
      lookup_any <= 1'b0;
      lookup_index <= '0;
    end else begin
      request_any <= request_found;
      request_index <= request_found_index;
      lookup_any <= lookup_found;
      lookup_index <= lookup_found_index;
    end
  end

  // a complete entry stays complete until the control sequence links it, so its choice can be registered
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      link_any <= 1'b0;
      link_index <= '0;
    end else begin
      link_any <= link_found;
      link_index <= link_found_index;
    end
  end

  always_comb begin
    region_free_any = 1'b0;
    region_free_index = '0;
    for (int r = REFILL_SLOTS - 1; r >= 0; r--) begin
      if (!region_busy[r] && !boundary_held[r]) begin
        region_free_any = 1'b1;
        region_free_index = 2'(r);
      end
    end
  end

  always_comb begin
    stage_free_any = 1'b0;
    stage_free_index = '0;
    for (int s = STAGE_SLOTS - 1; s >= 0; s--) begin
      if (!stage_busy[s]) begin
        stage_free_any = 1'b1;
        stage_free_index = 2'(s);
      end
    end
  end

  // distances, registered in S_PREPARE
  always_ff @(posedge clk) begin
    if (state == S_PREPARE) begin
      distance_hi <= split_add(visit_hi, ~head_segment, 1'b1);
      distance_last_hi <= split_add(tail_segment, ~visit_hi, !tail_at_start);
      distance_low <= split_add(visit_lo, ~head_segment, 1'b0);
      distance_cursor <= split_add(visit_cursor, ~head_segment, 1'b1);
      distance_last <= split_add(tail_segment, ~head_segment, !tail_at_start);
      far_segment_sum <= split_add(head_segment, SEGMENT_BITS'(place_target), 1'b0);
      far_before_sum <= split_add(head_segment, SEGMENT_BITS'(place_target_before), 1'b0);
      near_segment_sum <= split_add(tail_segment, tail_at_start ? ~SEGMENT_BITS'(1) : '1, 1'b0);
      near_before_sum <= split_add(tail_segment, tail_at_start ? ~SEGMENT_BITS'(2) : ~SEGMENT_BITS'(1), 1'b0);
      low_segment_sum <= split_add(visit_lo, '1, 1'b0);
      low_before_sum <= split_add(visit_lo, ~SEGMENT_BITS'(1), 1'b0);
      link_before_sum <= split_add(op_segment, '1, 1'b0);
      link_after_sum <= split_add(op_segment, '0, 1'b1);
      low_page_before <= visit_lo[SEGMENT_BITS-1:2] - 16'(visit_lo[1:0] == 2'd0);
      high_page_before <= visit_hi[SEGMENT_BITS-1:2] - 16'(visit_hi[1:0] == 2'd0);
    end
  end

  // candidate shapes, registered in S_WEIGH

  // once a near segment had to spill, refill brings back only the next segment of each queue until frames
  // recover, so that spill and refill do not chase each other. Without refill_ahead_room it does so too,
  // leaving ingress its frame
  assign refill_limit = fallback ? 5'd2 : lookahead_effective;

  // The decision is prepared in S_WEIGH from the shapes of the visited queue and the resources of that
  // cycle. Only this sequence takes entries, stage slots, frames and pages, and never in S_WEIGH, so a
  // resource seen there is still free in S_DECIDE, and one that came free meanwhile waits a visit. drain
  // is checked again before a refill or spill is applied.
  assign low_new_page = visit_lo[1:0] == 2'd0;

  // The spill resources are taken at S_DECIDE itself, since a copy handed to the reader in the cycle
  // before frees the pending register. A queue turned away for want of them has the next spill, so that
  // the single waiting place is not always won by the queue visited just after the reader takes it.
  assign spill_room = !wait_valid && stage_free_any;
  assign spill_candidate = high_go || place_go || low_go;
  assign spill_go = frames_short && dram_enable && !drain && spill_room && !turn_other;
  assign place_segment = place_far ? far_segment : near_segment;
  assign far_offered = (high_go && high_far) || (place_go && place_far) || (low_go && low_far);

  // Near spills stop while the free frames, with those that applied spills will free, are one short of
  // frames_short. The frames that spills free then never end the fallback by themselves, and refill does
  // not fetch near segments back while nothing enters or leaves.
  assign near_room = free_count + 7'(wait_valid) + 7'(reader_active) + 7'(closing_valid) < 7'(SHORT_FRAMES - 1);
  assign near_go = near_allowed && near_room;

  always_ff @(posedge clk) begin
    if (state == S_WEIGH) begin
      logic high_shape;
      logic low_shape;
      logic place_shape;
      logic place_far_now;
      high_shape = visit_lo != visit_hi && at_least(distance_hi, 5'd2) && at_least(distance_last_hi, 5'd1)
                   && (visit_hi[1:0] == 2'd0 || visit_page_valid);
      low_shape = visit_lo != visit_hi && visit_cursor == visit_lo && at_least(distance_low, 5'd2);
      place_shape = visit_lo == visit_hi && at_least(distance_last, 5'd3);
      place_far_now = at_least(distance_last, place_target_plus_one);
      low_known_page <= visit_page_valid && low_page_before == high_page_before;
      cursor_page_start <= visit_cursor[1:0] == 2'd0 && visit_cursor[SEGMENT_BITS-1:2] != high_page_before;
      high_far <= at_least(distance_hi, lookahead_effective);
      low_far <= at_least(distance_low, lookahead_effective);
      place_far <= place_far_now;
      refill_go <= dram_enable && !drain && entry_free_any && refill_frame_valid
                   && visit_cursor != visit_hi && !at_least(distance_cursor, refill_limit)
                   && (refill_ahead_room || !at_least(distance_cursor, 5'd2));
      high_go <= high_shape && (visit_hi[1:0] != 2'd0 || page_valid)
                 && (at_least(distance_hi, lookahead_effective) || near_go);
      place_go <= place_shape && page_valid && (place_far_now || near_go);
      turn_other <= turn_valid && turn_queue != op_queue;
      low_go <= low_shape && (!low_new_page || page_valid) && (at_least(distance_low, lookahead_effective) || near_go);
      free_entry <= entry_free_index;
      far_segment <= joined(far_segment_sum);
      far_before <= joined(far_before_sum);
      near_segment <= joined(near_segment_sum);
      near_before <= joined(near_before_sum);
      low_segment <= joined(low_segment_sum);
      low_before <= joined(low_before_sum);
      link_before <= joined(link_before_sum);
      link_after <= joined(link_after_sum);
      link_reaches_hi <= joined(link_after_sum) == visit_hi;
    end
  end

  // Next queue worth a visit, round-robin after the last one. The choice is registered, since S_IDLE
  // follows at least four cycles after scan_queue last changed, and a hint a cycle old only costs or
  // delays one visit.
  always_comb begin
    logic [QUEUES-1:0] above;
    logic [QUEUES-1:0] source;
    logic [QUEUES-1:0] first;
    for (int q = 0; q < QUEUES; q++) begin
      above[q] = 5'(q) > scan_queue;
    end
    source = (|(queue_hint & above)) ? (queue_hint & above) : queue_hint;
    first = source & (~source + 1'b1);
    scan_found = |queue_hint;
    scan_pick = '0;
    for (int q = 0; q < QUEUES; q++) begin
      if (first[q]) begin
        scan_pick = scan_pick | 5'(q);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      scan_any <= 1'b0;
      scan_next <= '0;
    end else begin
      scan_any <= scan_found;
      scan_next <= scan_pick;
    end
  end

  always_comb begin
    turn_hinted = 1'b0;
    for (int q = 0; q < QUEUES; q++) begin
      if (turn_queue == 5'(q)) begin
        turn_hinted = queue_hint[q];
      end
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      state <= S_IDLE;
      op <= OP_SCAN;
      op_spill <= 1'b0;
      spill_end <= END_HIGH;
      op_queue <= '0;
      op_segment <= '0;
      op_entry <= '0;
      op_stage <= '0;
      op_new_page <= 1'b0;
      op_lookup <= 1'b0;
      op_page <= '0;
      need_b <= 1'b0;
      search_b_segment <= '0;
      found_a <= 1'b0;
      frame_a <= '0;
      found_b <= 1'b0;
      frame_b <= '0;
      release_page <= 1'b0;
      prefetch_next <= 1'b0;
      scan_queue <= '0;
      idle_scans <= '0;
      passed_over <= '0;
      near_allowed <= 1'b0;
      turn_valid <= 1'b0;
      turn_queue <= '0;
      op_near <= 1'b0;
      fallback <= 1'b0;
      head_segment <= '0;
      tail_segment <= '0;
      tail_at_start <= 1'b0;
      visit_lo <= '0;
      visit_hi <= '0;
      visit_cursor <= '0;
      visit_page_valid <= 1'b0;
      visit_page <= '0;
    end else begin
      case (state)
        S_IDLE: begin
          op_spill <= 1'b0;
          if (link_any) begin
            op <= OP_LINK;
            op_entry <= link_index;
            op_queue <= entry_queue[link_index];
            op_segment <= entry_segment[link_index];
            op_page <= entry_page[link_index];
            state <= S_READ;
          end else if (scan_any) begin
            op <= OP_SCAN;
            op_queue <= scan_next;
            scan_queue <= scan_next;
            state <= S_READ;
          end
        end

        S_READ: begin
          if (sched_read_ready) begin
            head_segment <= read_head_segment;
            tail_segment <= read_written_tail[POSITION_BITS-1:4];
            tail_at_start <= read_written_tail[3:0] == 4'd0;
            visit_lo <= read_spill_lo;
            visit_hi <= read_spill_hi;
            visit_cursor <= read_cursor;
            visit_page_valid <= read_spill_page_valid;
            visit_page <= read_spill_page;
            state <= S_PREPARE;
          end
        end

        S_PREPARE: begin
          state <= S_WEIGH;
        end

        S_WEIGH: begin
          state <= S_DECIDE;
        end

        S_DECIDE: begin
          if (op == OP_LINK) begin
            need_b <= link_reaches_hi;
            search_a_segment <= link_before;
            search_b_segment <= visit_hi;
            state <= S_SEARCH_A;
          end else if (refill_go) begin
            op_entry <= free_entry;
            op_segment <= visit_cursor;
            prefetch_next <= cursor_page_start;
            state <= S_APPLY;
          end else if (spill_go && high_go) begin
            op_spill <= 1'b1;
            op_near <= !high_far;
            spill_end <= END_HIGH;
            op_segment <= visit_hi;
            search_a_segment <= visit_hi;
            op_new_page <= visit_hi[1:0] == 2'd0;
            op_lookup <= 1'b0;
            op_page <= visit_hi[1:0] == 2'd0 ? page : visit_page;
            op_stage <= stage_free_index;
            need_b <= 1'b0;
            state <= S_SEARCH_A;
          end else if (spill_go && place_go) begin
            op_spill <= 1'b1;
            op_near <= !place_far;
            spill_end <= END_PLACE;
            op_segment <= place_segment;
            search_a_segment <= place_segment;
            op_new_page <= 1'b1;
            op_lookup <= 1'b0;
            op_page <= page;
            op_stage <= stage_free_index;
            need_b <= 1'b1;
            search_b_segment <= place_far ? far_before : near_before;
            state <= S_SEARCH_A;
          end else if (spill_go && low_go) begin
            op_spill <= 1'b1;
            op_near <= !low_far;
            spill_end <= END_LOW;
            op_segment <= low_segment;
            search_a_segment <= low_segment;
            op_new_page <= low_new_page;
            op_lookup <= !low_new_page && !low_known_page;
            op_page <= low_new_page ? page : visit_page;
            op_stage <= stage_free_index;
            need_b <= 1'b1;
            search_b_segment <= low_before;
            state <= S_SEARCH_A;
          end else begin
            state <= S_IDLE;
          end

          // nearer segments may spill after a whole round found no far one. A far candidate held back for want
          // of a staging slot or the waiting place restarts the round, since near segments would otherwise
          // spill ahead of it. One passed over for its queue's refill restarts it only until seven such
          // visits have come without a far spill, because a queue that drains through refill would
          // otherwise hold near spills off for as long as it refills
          if (!frames_short) begin
            idle_scans <= '0;
            passed_over <= '0;
            near_allowed <= 1'b0;
            fallback <= 1'b0;
          end else if (op == OP_SCAN && far_offered && (!refill_go || passed_over != 3'd7)) begin
            idle_scans <= '0;
            near_allowed <= 1'b0;
            if (refill_go) begin
              passed_over <= passed_over + 1'b1;
            end
          end else if (op == OP_SCAN) begin
            if (idle_scans == 5'(QUEUES)) begin
              near_allowed <= 1'b1;
            end else begin
              idle_scans <= idle_scans + 1'b1;
            end
          end

          // spill turn, given up by a queue that is no longer worth a visit
          if (!frames_short || !turn_hinted) begin
            turn_valid <= 1'b0;
          end else if (op == OP_SCAN && !turn_other) begin
            turn_valid <= !refill_go && spill_candidate && !spill_room;
            turn_queue <= op_queue;
          end
        end

        S_SEARCH_A: begin
          state <= S_SEARCH_B;
        end

        S_SEARCH_B: begin
          state <= S_WAIT_A;
        end

        S_WAIT_A: begin
          if (search_done) begin
            found_a <= search_found;
            frame_a <= search_frame;
            state <= S_WAIT_B;
          end
        end

        S_WAIT_B: begin
          if (search_done) begin
            found_b <= search_found && need_b;
            frame_b <= search_frame;
            if (op_spill && (drain || !dram_enable || !found_a || (need_b && !search_found))) begin
              state <= S_IDLE;
            end else if (op_spill && op_lookup) begin
              state <= S_LOOKUP;
            end else begin
              state <= S_APPLY;
            end
          end
        end

        S_LOOKUP: begin
          if (map_free) begin
            state <= S_LOOKUP_WAIT;
          end
        end

        S_LOOKUP_WAIT: begin
          if (drain) begin
            state <= S_IDLE;
          end else if (map_rsp_valid && map_rsp_queue == op_queue && map_rsp_page == op_segment[SEGMENT_BITS-1:2]) begin
            op_page <= map_rsp_dram;
            state <= S_APPLY;
          end
        end

        S_APPLY: begin
          if (op == OP_LINK) begin
            release_page <= op_segment[1:0] == 2'd3 || link_reaches_hi;
            state <= S_RELEASE_MAP;
          end else if (spill_apply) begin
            idle_scans <= '0;
            near_allowed <= 1'b0;
            if (!op_near) begin
              passed_over <= '0;
            end
            fallback <= fallback || op_near;
            state <= op_new_page ? S_INSERT : S_IDLE;
          end else if (!op_spill && prefetch_next && !drain && dram_enable) begin
            state <= S_PREFETCH;
          end else begin
            state <= S_IDLE;
          end
        end

        S_PREFETCH: begin
          if (map_free) begin
            state <= S_IDLE;
          end
        end

        S_INSERT: begin
          if (map_free) begin
            state <= S_IDLE;
          end
        end

        S_RELEASE_MAP: begin
          if (!release_page) begin
            state <= S_IDLE;
          end else if (map_free) begin
            state <= S_RELEASE_PAGE;
          end
        end

        S_RELEASE_PAGE: begin
          if (!free_req_valid || free_req_ready) begin
            state <= S_IDLE;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  assign sched_queue = op_queue;

  // frame searches from registered keys
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      search_valid <= 1'b0;
      search_queue <= '0;
      search_segment <= '0;
    end else begin
      search_valid <= state == S_SEARCH_A || state == S_SEARCH_B;
      search_queue <= op_queue;
      search_segment <= state == S_SEARCH_A ? search_a_segment : search_b_segment;
    end
  end

  // descriptor and chain updates
  always_comb begin
    window_write = 1'b0;
    window_queue = op_queue;
    window_lo = visit_lo;
    window_hi = visit_hi;
    window_cursor = visit_cursor;
    window_page_write = 1'b0;
    window_page_valid = 1'b1;
    window_page = op_page;
    cut_valid = 1'b0;
    cut_frame = frame_b;
    install_valid = 1'b0;
    install_queue = op_queue;
    install_segment = op_segment;
    install_frame = entry_frame[op_entry];
    install_previous_valid = found_a;
    install_previous_frame = frame_a;
    install_next_valid = found_b;
    install_next_frame = frame_b;
    refill_take = 1'b0;
    refill_take_queue = op_queue;
    refill_take_segment = op_segment;
    refill_resident = 1'b0;
    refill_resident_frame = entry_frame[op_entry];
    spill_mark = 1'b0;
    spill_mark_frame = frame_a;
    page_take = 1'b0;

    if (state == S_APPLY) begin
      if (op == OP_LINK) begin
        install_valid = 1'b1;
        refill_resident = 1'b1;
        window_write = 1'b1;
        window_lo = link_after;
        if (link_reaches_hi) begin
          window_page_write = 1'b1;
          window_page_valid = 1'b0;
        end
      end else if (spill_apply) begin
        spill_mark = 1'b1;
        cut_valid = found_b;
        window_write = 1'b1;
        page_take = op_new_page;
        case (spill_end)
          END_HIGH: begin
            window_hi = op_segment + 1'b1;
            window_page_write = 1'b1;
          end
          END_LOW: begin
            window_lo = op_segment;
            window_cursor = op_segment;
          end
          default: begin
            window_lo = op_segment;
            window_hi = op_segment + 1'b1;
            window_cursor = op_segment;
            window_page_write = 1'b1;
          end
        endcase
      end else if (!op_spill && !drain) begin
        refill_take = 1'b1;
        window_write = 1'b1;
        window_cursor = op_segment + 1'b1;
      end
    end
  end

  // map requests, control sequence first. The page after op_segment's is registered, since S_PREFETCH
  // comes at least a cycle after op_segment was loaded
  always_ff @(posedge clk) begin
    prefetch_page <= op_segment[SEGMENT_BITS-1:2] + 1'b1;
  end

  always_comb begin
    map_push_control = 1'b0;
    map_op_next = MAP_LOOKUP;
    map_page_next = op_segment[SEGMENT_BITS-1:2];
    map_dram_next = op_page;
    if (state == S_INSERT) begin
      map_push_control = 1'b1;
      map_op_next = MAP_INSERT;
    end else if (state == S_RELEASE_MAP && release_page) begin
      map_push_control = 1'b1;
      map_op_next = MAP_REMOVE;
    end else if (state == S_LOOKUP) begin
      map_push_control = 1'b1;
    end else if (state == S_PREFETCH) begin
      map_push_control = 1'b1;
      map_page_next = prefetch_page;
    end
    map_push_entry = !map_push_control && lookup_any && entry_state[lookup_index] == ENTRY_LOOKUP && !drain
                     && dram_enable;
    if (map_push_entry) begin
      map_page_next = entry_segment[lookup_index][SEGMENT_BITS-1:2];
    end
  end

  assign map_free = !map_req_valid || map_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      map_req_valid <= 1'b0;
      map_req_op <= MAP_LOOKUP;
      map_req_queue <= '0;
      map_req_page <= '0;
      map_req_dram <= '0;
    end else if (map_free) begin
      map_req_valid <= map_push_control || map_push_entry;
      map_req_op <= map_op_next;
      map_req_queue <= map_push_entry ? entry_queue[lookup_index] : op_queue;
      map_req_page <= map_page_next;
      map_req_dram <= map_dram_next;
    end
  end

  // page frees
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      free_req_valid <= 1'b0;
      free_req_page <= '0;
    end else if (state == S_RELEASE_PAGE && (!free_req_valid || free_req_ready)) begin
      free_req_valid <= 1'b1;
      free_req_page <= op_page;
    end else if (free_req_ready) begin
      free_req_valid <= 1'b0;
    end
  end

  // A refill take reaches its entry one cycle later, off the decode of the apply state. op_entry, op_queue
  // and op_segment hold until then, and nothing reads the entry's state sooner.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      entry_take <= 1'b0;
      entry_take_frame <= '0;
    end else begin
      entry_take <= refill_take;
      if (refill_take) begin
        entry_take_frame <= refill_frame;
      end
    end
  end

  // refill entries
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (!rst_n_sync) begin
        entry_state[e] <= ENTRY_FREE;
        entry_older[e] <= '0;
        entry_written[e] <= '0;
      end else begin
        logic [2:0] writes;
        writes = '0;
        for (int b = 0; b < BANKS; b++) begin
          if (written_bank[b] && written_entry[b] == 3'(e)) begin
            writes = writes + 1'b1;
          end
        end

        if (entry_take && op_entry == 3'(e)) begin
          entry_written[e] <= '0;
        end else begin
          entry_written[e] <= entry_written[e] + 5'(writes);
        end

        for (int t = 0; t < ENTRIES; t++) begin
          if (entry_take && op_entry == 3'(t)) begin
            entry_older[e][t] <= entry_active[e];
          end
        end
        if (entry_take && op_entry == 3'(e)) begin
          entry_older[e] <= '0;
        end

        case (entry_state[e])
          ENTRY_FREE: begin
            if (entry_take && op_entry == 3'(e)) begin
              entry_state[e] <= ENTRY_LOOKUP;
            end
          end
          ENTRY_LOOKUP: begin
            if (map_rsp_valid && map_rsp_queue == entry_queue[e] && map_rsp_page == entry_segment[e][SEGMENT_BITS-1:2]) begin
              entry_state[e] <= ENTRY_REQUEST;
            end else if (map_free && map_push_entry && lookup_index == 3'(e)) begin
              entry_state[e] <= ENTRY_WAIT_MAP;
            end
          end
          ENTRY_WAIT_MAP: begin
            if (map_rsp_valid && map_rsp_queue == entry_queue[e] && map_rsp_page == entry_segment[e][SEGMENT_BITS-1:2]) begin
              entry_state[e] <= ENTRY_REQUEST;
            end
          end
          ENTRY_REQUEST: begin
            if (refill_load && request_index == 3'(e)) begin
              entry_state[e] <= ENTRY_INFLIGHT;
            end
          end
          ENTRY_INFLIGHT: begin
            if (entry_written[e] + 5'(writes) == 5'd16) begin
              entry_state[e] <= ENTRY_COMPLETE;
            end
          end
          ENTRY_COMPLETE: begin
            if (state == S_APPLY && op == OP_LINK && op_entry == 3'(e)) begin
              entry_state[e] <= ENTRY_FREE;
            end
          end
          default: begin
            entry_state[e] <= ENTRY_FREE;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_take && op_entry == 3'(e)) begin
        entry_queue[e] <= op_queue;
        entry_segment[e] <= op_segment;
        entry_frame[e] <= entry_take_frame;
        entry_skew[e] <= op_queue[1:0] ^ op_queue[3:2] ^ {1'b0, op_queue[4]};
      end
      if ((entry_state[e] == ENTRY_LOOKUP || entry_state[e] == ENTRY_WAIT_MAP) && map_rsp_valid
          && map_rsp_queue == entry_queue[e] && map_rsp_page == entry_segment[e][SEGMENT_BITS-1:2]) begin
        entry_page[e] <= map_rsp_dram;
      end
    end
  end

  // Reorder slots, returned once all beats of their read have left the region. Each slot keeps the bank
  // skew of its queue and its frame for the boundary registers, which hold slot numbers only, so a slot is
  // not given out again while a beat of its last read still waits there.
  assign request_skew = entry_skew[request_index];

  always_ff @(posedge clk) begin
    for (int r = 0; r < REFILL_SLOTS; r++) begin
      if (!rst_n_sync) begin
        region_busy[r] <= 1'b0;
        region_owner[r] <= '0;
        region_skew[r] <= '0;
        region_frame[r] <= '0;
      end else if (refill_load && region_free_index == 2'(r)) begin
        region_busy[r] <= 1'b1;
        region_owner[r] <= request_index;
        region_skew[r] <= request_skew;
        region_frame[r] <= entry_frame[request_index];
      end else if (seg_cpl_valid && !seg_cpl_write && seg_cpl_slot == 2'(r)) begin
        region_busy[r] <= 1'b0;
      end
    end
  end

  // segment requests, spill writes first

  // the request register reloads only once empty, to keep the late ready of the order tracker off the
  // decisions here. requests come at most every 16 cycles
  assign seg_free = !seg_req_valid;
  assign refill_load = seg_free && !(reader_active && !reader_requested) && request_any && !drain && dram_enable
                       && region_free_any;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      seg_req_valid <= 1'b0;
      seg_req_write <= 1'b0;
      seg_req_page <= '0;
      seg_req_seg <= '0;
      seg_req_slot <= '0;
    end else if (!seg_free) begin
      if (seg_req_ready) begin
        seg_req_valid <= 1'b0;
      end
    end else if (reader_active && !reader_requested) begin
      seg_req_valid <= 1'b1;
      seg_req_write <= 1'b1;
      seg_req_page <= reader_page;
      seg_req_seg <= reader_segment[1:0];
      seg_req_slot <= reader_slot;
    end else if (refill_load) begin
      seg_req_valid <= 1'b1;
      seg_req_write <= 1'b0;
      seg_req_page <= entry_page[request_index];
      seg_req_seg <= entry_segment[request_index][1:0];
      seg_req_slot <= region_free_index;
    end
  end

  // spill reader

  // the beat request comes from registers alone, and the page buffer grants it unless ingress writes that
  // bank in the same cycle
  always_comb begin
    logic [BANKS-1:0] candidate;
    logic [1:0]       bank;
    logic [1:0]       lowest_lane;
    logic [1:0]       lane_row [BANKS];
    logic [BANKS-1:0] lane_left;
    spill_read = 1'b0;
    spill_bank = '0;
    bank = '0;
    for (int l = 0; l < BANKS; l++) begin
      lane_left[l] = |{reader_remaining[{2'd3, 2'(l)}], reader_remaining[{2'd2, 2'(l)}], reader_remaining[{2'd1, 2'(l)}], reader_remaining[{2'd0, 2'(l)}]};
      lane_row[l] = '0;
      for (int r = 3; r >= 0; r--) begin
        if (reader_remaining[{2'(r), 2'(l)}]) begin
          lane_row[l] = 2'(r);
        end
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      candidate[b] = lane_left[2'(b) ^ reader_skew] && !(egress_read && egress_bank == 2'(b)) && !refill_request[b];
    end
    lowest_lane = '0;
    for (int k = 15; k >= 0; k--) begin
      if (reader_remaining[k]) begin
        lowest_lane = 2'(k);
      end
    end
    if (reader_active && spill_credit != 3'd0 && (reader_requested || reader_granted != 4'd15)) begin
      for (int k = BANKS - 1; k >= 0; k--) begin
        bank = bank_pointer + 2'(k);
        if (candidate[bank]) begin
          spill_read = 1'b1;
          spill_bank = bank;
        end
      end
      if (candidate[lowest_lane ^ reader_skew]) begin
        spill_bank = lowest_lane ^ reader_skew;
      end
    end
    read_beat = {lane_row[spill_bank ^ reader_skew], spill_bank ^ reader_skew};
  end

  assign spill_row = {reader_frame, read_beat[3:2]};

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      bank_pointer <= '0;
    end else begin
      bank_pointer <= bank_pointer + 1'b1;
    end
  end

  // One spill waits for the reader. The entry is written only from the apply state and read only by
  // the reader, so neither side waits on the other's decisions. A spill found while dram_enable was 1 is
  // dropped if it has fallen by the apply state, while one already applied goes on to its write.
  assign pending_take = wait_valid && (!reader_active || reader_read_all);
  assign spill_apply = state == S_APPLY && op_spill && dram_enable;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      wait_valid <= 1'b0;
    end else if (spill_apply) begin
      wait_valid <= 1'b1;
    end else if (pending_take) begin
      wait_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (spill_apply) begin
      wait_queue <= op_queue;
      wait_segment <= op_segment;
      wait_frame <= frame_a;
      wait_page <= op_page;
      wait_slot <= op_stage;
    end
  end

  // The write is requested as the copy starts, so the region can pass beats that arrive in order to W.
  // The last beat is read only once the write is requested. The reader then takes the next spill while
  // the closing register keeps the frame until the last beat has left the boundary fifo.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      reader_active <= 1'b0;
      reader_requested <= 1'b0;
      reader_queue <= '0;
      reader_segment <= '0;
      reader_frame <= '0;
      reader_page <= '0;
      reader_slot <= '0;
      reader_skew <= '0;
    end else if (pending_take) begin
      reader_active <= 1'b1;
      reader_requested <= 1'b0;
      reader_queue <= wait_queue;
      reader_segment <= wait_segment;
      reader_frame <= wait_frame;
      reader_page <= wait_page;
      reader_slot <= wait_slot;
      reader_skew <= wait_queue[1:0] ^ wait_queue[3:2] ^ {1'b0, wait_queue[4]};
    end else if (reader_read_all) begin
      reader_active <= 1'b0;
    end else if (reader_active && seg_free) begin
      reader_requested <= 1'b1;
    end
  end

  // beats left
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      reader_remaining <= '0;
    end else if (pending_take) begin
      reader_remaining <= '1;
    end else if (spill_grant) begin
      reader_remaining[read_beat] <= 1'b0;
    end
  end

  // beats read
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      reader_granted <= '0;
      reader_read_all <= 1'b0;
    end else if (pending_take) begin
      reader_granted <= '0;
      reader_read_all <= 1'b0;
    end else if (spill_grant) begin
      reader_granted <= reader_granted + 1'b1;
      reader_read_all <= reader_granted == 4'd15;
    end else begin
      reader_read_all <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      closing_valid <= 1'b0;
      closing_frame <= '0;
    end else if (reader_read_all) begin
      closing_valid <= 1'b1;
      closing_frame <= reader_frame;
    end else if (spill_free) begin
      closing_valid <= 1'b0;
    end
  end

  // the frame is freed in the cycle after the region took the copy's last beat
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      spill_free <= 1'b0;
    end else begin
      spill_free <= stage_ready && stage_valid && stage_last;
    end
  end

  assign spill_free_frame = closing_frame;

  always_ff @(posedge clk) begin
    for (int s = 0; s < STAGE_SLOTS; s++) begin
      if (!rst_n_sync) begin
        stage_busy[s] <= 1'b0;
      end else if (spill_apply && op_stage == 2'(s)) begin
        stage_busy[s] <= 1'b1;
      end else if (stage_release_valid && stage_release_slot == 2'(s)) begin
        stage_busy[s] <= 1'b0;
      end
    end
  end

  // read tags and spill boundary fifo
  always_ff @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      if (!rst_n_sync) begin
        read_tag_valid[s] <= 1'b0;
      end else begin
        read_tag_valid[s] <= s == 0 ? spill_grant : read_tag_valid[s-1];
      end
      read_tag_beat[s] <= s == 0 ? read_beat : read_tag_beat[s-1];
      read_tag_slot[s] <= s == 0 ? reader_slot : read_tag_slot[s-1];
      read_tag_last[s] <= s == 0 ? reader_granted == 4'd15 : read_tag_last[s-1];
    end
    read_tag_bank[0] <= spill_bank;
    read_tag_bank[1] <= read_tag_bank[0];
  end

  // the bank select of the read data has a copy of the last tag for each quarter of the beat
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      read_data_bank[k] <= read_tag_bank[1];
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      spill_read_data[k*64 +: 64] = bank_rdata[read_data_bank[k]*BEAT_WIDTH + k*64 +: 64];
    end
  end

  assign spill_fifo_push = read_tag_valid[2];
  assign spill_fifo_pop = stage_valid && stage_ready;

  // stage_ready comes late from the region, so the registers it moves select between values prepared
  // without it
  always_comb begin
    fifo_count_kept = spill_fifo_count + 3'(spill_fifo_push);
    fifo_count_taken = fifo_count_kept - 3'(stage_valid);
    credit_kept = spill_credit - 3'(spill_grant);
    credit_taken = credit_kept + 3'(stage_valid);
    fifo_read_taken = spill_fifo_read == 3'(SPILL_FIFO_DEPTH - 1) ? 3'd0 : spill_fifo_read + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      spill_fifo_count <= '0;
      spill_fifo_read <= '0;
      spill_fifo_write <= '0;
      spill_credit <= 3'(SPILL_FIFO_DEPTH);
    end else begin
      spill_fifo_count <= stage_ready ? fifo_count_taken : fifo_count_kept;
      spill_credit <= stage_ready ? credit_taken : credit_kept;
      if (stage_ready && stage_valid) begin
        spill_fifo_read <= fifo_read_taken;
      end
      if (spill_fifo_push) begin
        spill_fifo_write <= spill_fifo_write == 3'(SPILL_FIFO_DEPTH - 1) ? 3'd0 : spill_fifo_write + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < SPILL_FIFO_DEPTH; e++) begin
      if (spill_fifo_push && spill_fifo_write == 3'(e)) begin
        spill_fifo_data[e] <= spill_read_data;
        spill_fifo_beat[e] <= read_tag_beat[2];
        spill_fifo_slot[e] <= read_tag_slot[2];
        spill_fifo_last[e] <= read_tag_last[2];
      end
    end
  end

  always_comb begin
    stage_beat = spill_fifo_beat[0];
    stage_data = spill_fifo_data[0];
    stage_slot = spill_fifo_slot[0];
    stage_last = spill_fifo_last[0];
    for (int e = 1; e < SPILL_FIFO_DEPTH; e++) begin
      if (spill_fifo_read == 3'(e)) begin
        stage_beat = spill_fifo_beat[e];
        stage_data = spill_fifo_data[e];
        stage_slot = spill_fifo_slot[e];
        stage_last = spill_fifo_last[e];
      end
    end
  end

  assign stage_valid = spill_fifo_count != 3'd0;

  // refill boundary registers

  // rf_valid comes late through the clamps, so the entry under the write pointer takes the beat whenever
  // rf_ready is high, and only the pointers and the count depend on rf_valid. rf_ready high means that
  // entry is free. The data select has four copies of the read pointer of its own, one for each quarter
  // of the beat.
  assign boundary_push = rf_valid && rf_ready;
  assign boundary_head_slot = boundary_slot[boundary_read];
  assign boundary_head_entry = region_owner[boundary_head_slot];
  assign boundary_head_beat = boundary_beat[boundary_read];
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      boundary_head_data[k*64 +: 64] = boundary_data[boundary_read_data[k]][k*64 +: 64];
    end
  end
  assign arriving_bank = rf_beat[1:0] ^ region_skew[rf_slot];
  assign waiting_bank = boundary_beat[~boundary_read][1:0] ^ region_skew[boundary_slot[~boundary_read]];
  assign boundary_bank = head_bank;

  // The flags are registered. A slot leaves region_busy at least three cycles after its last beat
  // entered here, so the copy is never late for a slot that could be given out.
  always_comb begin
    for (int r = 0; r < REFILL_SLOTS; r++) begin
      boundary_holds[r] = (boundary_count != 2'd0 && boundary_head_slot == 2'(r))
                          || (boundary_count == 2'd2 && boundary_slot[~boundary_read] == 2'(r));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      boundary_held <= '0;
    end else begin
      boundary_held <= boundary_holds;
    end
  end

  // a bank register reloads only when it starts the cycle empty, to keep the bank grant off this path
  assign boundary_pop = boundary_count != 2'd0 && !bank_valid[boundary_bank];
  assign boundary_count_next = boundary_count + 2'(boundary_push) - 2'(boundary_pop);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      boundary_count <= '0;
      boundary_write <= 1'b0;
      boundary_read <= 1'b0;
      boundary_read_data <= '0;
      rf_ready <= 1'b0;
    end else begin
      boundary_count <= boundary_count_next;
      boundary_write <= boundary_write ^ boundary_push;
      boundary_read <= boundary_read ^ boundary_pop;
      boundary_read_data <= {4{boundary_read ^ boundary_pop}};
      rf_ready <= boundary_count_next != 2'd2;
    end
  end

  // The bank of the head entry is kept in a register, taken from the entry behind it or from the
  // arriving beat whenever the head changes. Where no beat arrives the value is not used.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      head_bank <= '0;
    end else if (boundary_count == 2'd2) begin
      if (boundary_pop) begin
        head_bank <= waiting_bank;
      end
    end else if (boundary_count == 2'd0 || boundary_pop) begin
      head_bank <= arriving_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (rf_ready) begin
      boundary_slot[boundary_write] <= rf_slot;
      boundary_beat[boundary_write] <= rf_beat;
      boundary_data[boundary_write] <= rf_data;
    end
  end

  // refill write count, one cycle late
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      written_bank <= '0;
    end else begin
      written_bank <= refill_grant;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      written_entry[b] <= bank_entry[b];
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_refill_bank
    logic load;

    assign load = boundary_pop && boundary_bank == 2'(b);
    assign refill_request[b] = bank_valid[b];

    always_ff @(posedge clk) begin
      if (!rst_n_sync) begin
        bank_valid[b] <= 1'b0;
      end else if (load) begin
        bank_valid[b] <= 1'b1;
      end else if (refill_grant[b]) begin
        bank_valid[b] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        bank_entry[b] <= boundary_head_entry;
        refill_row[b*ROW_BITS +: ROW_BITS] <= {region_frame[boundary_head_slot], boundary_head_beat[3:2]};
        refill_data[b*BEAT_WIDTH +: BEAT_WIDTH] <= boundary_head_data;
      end
    end
  end

  // power-down waits until a started spill has handed its write over
  assign sched_idle = !reader_active && !wait_valid && !closing_valid;

  assert property (@(posedge clk) disable iff (!rst_n_sync) state == S_APPLY && op == OP_LINK |-> visit_lo == op_segment);
  assert property (@(posedge clk) disable iff (!rst_n_sync) refill_take |-> refill_frame_valid);
  assert property (@(posedge clk) disable iff (!rst_n_sync) page_take |-> page_valid);
  assert property (@(posedge clk) disable iff (!rst_n_sync) spill_fifo_push |-> spill_fifo_count < 3'(SPILL_FIFO_DEPTH) || spill_fifo_pop);
  assert property (@(posedge clk) disable iff (!rst_n_sync) reader_read_all |-> !closing_valid || spill_free);
  assert property (@(posedge clk) disable iff (!rst_n_sync) spill_free |-> closing_valid);
  assert property (@(posedge clk) disable iff (!rst_n_sync) rf_valid && rf_ready |-> region_busy[rf_slot] && entry_state[region_owner[rf_slot]] == ENTRY_INFLIGHT);

endmodule
