module sq_order_tracker (
  input  logic         clk,
  input  logic         rst_n_sync,

  input  logic         seg_req_valid,
  output logic         seg_req_ready,
  input  logic         seg_req_write,
  input  logic [28:0]  seg_req_page,
  input  logic [1:0]   seg_req_seg,
  input  logic [1:0]   seg_req_slot,
  output logic         seg_cpl_valid,
  output logic         seg_cpl_write,
  output logic [1:0]   seg_cpl_slot,
  output logic         stage_release_valid,
  output logic [1:0]   stage_release_slot,

  input  logic         free_req_valid,
  output logic         free_req_ready,
  input  logic [28:0]  free_req_page,
  output logic         pool_free_valid,
  input  logic         pool_free_ready,
  output logic [28:0]  pool_free_page,

  input  logic         pt_req_valid,
  output logic         pt_req_ready,
  input  logic         pt_req_write,
  input  logic [39:0]  pt_req_addr,
  input  logic [31:0]  pt_req_data,
  output logic         pt_rsp_valid,
  output logic [31:0]  pt_rsp_data,

  input  logic         ring_req_valid,
  output logic         ring_req_ready,
  input  logic         ring_req_write,
  input  logic [39:0]  ring_req_addr,
  input  logic [255:0] ring_req_data,
  output logic         ring_rsp_valid,
  output logic [255:0] ring_rsp_data,

  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [1:0]   cmd_op,
  output logic [39:0]  cmd_addr,
  output logic [1:0]   cmd_slot,
  output logic [3:0]   cmd_tag,
  output logic [255:0] cmd_wdata,
  output logic [31:0]  cmd_wstrb,

  input  logic         w_burst_sent,

  input  logic         cpl_valid,
  input  logic [1:0]   cpl_op,
  input  logic [3:0]   cpl_tag,
  input  logic [1:0]   cpl_slot,
  input  logic         cpl_error,
  input  logic [255:0] cpl_data,

  output logic         engine_idle,
  output logic         axi_error_pulse,
  output logic [31:0]  first_error
);

  localparam logic [1:0] CMD_SEGMENT_WRITE = 2'd0;
  localparam logic [1:0] CMD_SEGMENT_READ = 2'd1;
  localparam logic [1:0] CMD_WORD_READ = 2'd2;
  localparam logic [1:0] CMD_WORD_WRITE = 2'd3;
  localparam int TAGS = 16;
  localparam int ORDER_ENTRIES = 4;

  // transfers in flight, indexed by tag
  logic [TAGS-1:0] entry_valid;
  logic [TAGS-1:0] entry_segment;
  logic [TAGS-1:0] entry_write;
  logic [TAGS-1:0] entry_ring;
  logic [39:2]     entry_addr [TAGS];

  // page table reads, in issue order
  logic [ORDER_ENTRIES-1:0] order_live;
  logic [ORDER_ENTRIES-1:0] order_done;
  logic [3:0]  order_tag [ORDER_ENTRIES];
  logic [31:0] order_data [ORDER_ENTRIES];
  logic [1:0]  order_push_pointer;
  logic [1:0]  order_pop_pointer;
  logic [2:0]  order_count;

  logic ring_read_busy;

  // hold checks, registered a cycle ahead of the issue
  logic segment_clear;
  logic word_clear;
  logic free_clear;

  // the command just issued, written into the table at the next edge
  logic       issue_pending;
  logic       issue_ring;
  logic [2:0] issue_lane;

  // word request select
  logic        word_valid;
  logic        word_table;
  logic        word_write;
  logic [39:0] word_addr;

  assign word_valid = word_table ? pt_req_valid : ring_req_valid;
  assign word_write = word_table ? pt_req_write : ring_req_write;
  assign word_addr = word_table ? pt_req_addr : ring_req_addr;

  // conflicts with the transfers in flight
  logic [TAGS-1:0] segment_match;
  logic [TAGS-1:0] word_match;
  logic [TAGS-1:0] free_match;
  logic            segment_conflict;
  logic            word_conflict;
  logic            free_conflict;

  always_comb begin
    for (int i = 0; i < TAGS; i++) begin
      segment_match[i] = entry_valid[i]
                       & entry_segment[i]
                       & (entry_write[i] | seg_req_write)
                       & (entry_addr[i][39:9] == {seg_req_page, seg_req_seg});
      word_match[i] = entry_valid[i]
                    & ~entry_segment[i]
                    & (entry_write[i] | word_write)
                    & (entry_addr[i][39:5] == word_addr[39:5])
                    & (~word_table | entry_ring[i] | (entry_addr[i][4:2] == word_addr[4:2]));
      free_match[i] = entry_valid[i]
                    & entry_segment[i]
                    & (entry_addr[i][39:11] == free_req_page);
    end
  end

  assign segment_conflict = |segment_match;
  assign word_conflict = |word_match;

  // a free also waits for a segment request of its page not yet issued
  assign free_conflict = (|free_match) | (seg_req_valid & (seg_req_page == free_req_page));

  // issue
  logic [3:0] free_tag;
  logic       tag_available;
  logic       word_ready;
  logic       segment_ready;
  logic       issue_word;
  logic       issue_segment;
  logic       issue;
  logic       free_handshake;

  always_comb begin
    free_tag = '0;
    for (int i = TAGS - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        free_tag = 4'(i);
      end
    end
  end

  assign tag_available = ~&entry_valid;

  assign word_ready = word_valid
                    & word_clear
                    & (word_write | ~word_table | (order_count != 3'(ORDER_ENTRIES)))
                    & (word_write | word_table | ~ring_read_busy);
  assign segment_ready = seg_req_valid & segment_clear;

  assign issue = ~cmd_valid & tag_available & (word_ready | segment_ready);
  assign issue_word = issue & word_ready;
  assign issue_segment = issue & ~word_ready;

  assign pt_req_ready = issue_word & word_table;
  assign ring_req_ready = issue_word & ~word_table;
  assign seg_req_ready = issue_segment;

  // the selected source keeps its turn until it issues, so the select is a register and
  // the hold check does not wait for the valid inputs; after an issue the other source
  // goes next if it is waiting
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      word_table <= 1'b1;
    end else if (issue_word && word_table) begin
      word_table <= ~ring_req_valid;
    end else if (issue_word || !word_valid) begin
      word_table <= pt_req_valid | ~ring_req_valid;
    end
  end

  // The table takes an issued command one edge after the command register, so no check
  // clears in the cycle after an issue.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      segment_clear <= 1'b0;
      word_clear <= 1'b0;
      free_clear <= 1'b0;
    end else begin
      segment_clear <= seg_req_valid & ~issue_segment & ~issue_pending & ~segment_conflict;
      word_clear <= word_valid & ~issue_word & ~issue_pending & ~word_conflict;
      free_clear <= free_req_valid & ~free_handshake & (free_clear | (~issue_pending & ~free_conflict));
    end
  end

  // command register
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      issue_pending <= 1'b0;
      issue_ring <= 1'b0;
      issue_lane <= '0;
    end else begin
      issue_pending <= issue;
      if (issue) begin
        issue_ring <= issue_word & ~word_table;
        issue_lane <= issue_word ? word_addr[4:2] : 3'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      cmd_valid <= 1'b0;
      cmd_op <= CMD_SEGMENT_WRITE;
      cmd_addr <= '0;
      cmd_slot <= '0;
      cmd_tag <= '0;
      cmd_wdata <= '0;
      cmd_wstrb <= '0;
    end else if (issue_segment) begin
      cmd_valid <= 1'b1;
      cmd_op <= seg_req_write ? CMD_SEGMENT_WRITE : CMD_SEGMENT_READ;
      cmd_addr <= {seg_req_page, seg_req_seg, 9'd0};
      cmd_slot <= seg_req_slot;
      cmd_tag <= free_tag;
    end else if (issue_word) begin
      cmd_valid <= 1'b1;
      cmd_op <= word_write ? CMD_WORD_WRITE : CMD_WORD_READ;
      cmd_addr <= {word_addr[39:5], 5'd0};
      cmd_slot <= '0;
      cmd_tag <= free_tag;
      if (word_write) begin
        cmd_wdata <= word_table ? {8{pt_req_data}} : ring_req_data;
        cmd_wstrb <= word_table ? (32'h0000000f << {word_addr[4:2], 2'b00}) : 32'hffffffff;
      end
    end else if (cmd_ready) begin
      cmd_valid <= 1'b0;
    end
  end

  // writes in the order of their W bursts

  // A segment write's staging slot is free again once its last W beat has left at the port, since a
  // failed write is not sent again. Every write holds a tag until its B response, so the fifo never
  // holds more than TAGS writes.
  logic             burst_sent;
  logic [TAGS-1:0]  burst_segment;
  logic [1:0]       burst_slot [TAGS];
  logic [3:0]       burst_push_pointer;
  logic [3:0]       burst_pop_pointer;
  logic [4:0]       burst_count;
  logic             burst_push;
  logic             burst_pop;

  assign burst_push = cmd_valid & cmd_ready & (cmd_op == CMD_SEGMENT_WRITE | cmd_op == CMD_WORD_WRITE);
  assign burst_pop = burst_sent & (burst_count != 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      burst_sent <= 1'b0;
      burst_push_pointer <= '0;
      burst_pop_pointer <= '0;
      burst_count <= '0;
      stage_release_valid <= 1'b0;
      stage_release_slot <= '0;
    end else begin
      burst_sent <= w_burst_sent;
      if (burst_push) begin
        burst_segment[burst_push_pointer] <= cmd_op == CMD_SEGMENT_WRITE;
        burst_slot[burst_push_pointer] <= cmd_slot;
        burst_push_pointer <= burst_push_pointer + 4'd1;
      end
      if (burst_pop) begin
        burst_pop_pointer <= burst_pop_pointer + 4'd1;
      end
      burst_count <= burst_count + 5'(burst_push) - 5'(burst_pop);
      stage_release_valid <= burst_pop & burst_segment[burst_pop_pointer];
      stage_release_slot <= burst_slot[burst_pop_pointer];
    end
  end

  // Completions are registered here first, because they arrive through the clamps from the
  // far side of the region.
  logic         completion_valid;
  logic [1:0]   completion_op;
  logic [3:0]   completion_tag;
  logic [1:0]   completion_slot;
  logic         completion_error;
  logic [255:0] completion_data;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      completion_valid <= 1'b0;
      completion_op <= CMD_SEGMENT_WRITE;
      completion_tag <= '0;
      completion_slot <= '0;
      completion_error <= 1'b0;
    end else begin
      completion_valid <= cpl_valid;
      if (cpl_valid) begin
        completion_op <= cpl_op;
        completion_tag <= cpl_tag;
        completion_slot <= cpl_slot;
        completion_error <= cpl_error;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cpl_valid && cpl_op == CMD_WORD_READ) begin
      completion_data <= cpl_data;
    end
  end

  // completions to the scheduler
  assign seg_cpl_valid = completion_valid & ~completion_op[1];
  assign seg_cpl_write = completion_op == CMD_SEGMENT_WRITE;
  assign seg_cpl_slot = completion_slot;
  assign axi_error_pulse = completion_valid & completion_error;

  // first error since reset, for AXI_ERRORS[63:32]
  logic        completion_ring;
  logic [22:0] completion_page;
  logic [2:0]  completion_kind;

  assign completion_ring = entry_ring[completion_tag];
  assign completion_page = entry_addr[completion_tag][33:11];
  assign completion_kind = {completion_op[1] & completion_ring, completion_op[1] & ~completion_ring, completion_op[0]};

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      first_error <= '0;
    end else if (axi_error_pulse && !first_error[31]) begin
      first_error <= {1'b1, ^completion_op, completion_kind, completion_tag, completion_page};
    end
  end

  // in-flight table, written from the command register
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      entry_valid <= '0;
      entry_segment <= '0;
      entry_write <= '0;
      entry_ring <= '0;
      for (int i = 0; i < TAGS; i++) begin
        entry_addr[i] <= '0;
      end
    end else begin
      if (completion_valid) begin
        entry_valid[completion_tag] <= 1'b0;
      end
      if (issue_pending) begin
        entry_valid[cmd_tag] <= 1'b1;
        entry_segment[cmd_tag] <= ~cmd_op[1];
        entry_write[cmd_tag] <= cmd_op == CMD_SEGMENT_WRITE || cmd_op == CMD_WORD_WRITE;
        entry_ring[cmd_tag] <= issue_ring;
        entry_addr[cmd_tag] <= {cmd_addr[39:5], issue_lane};
      end
    end
  end

  // word read returns
  logic        word_read_done;
  logic        table_read_done;
  logic [2:0]  table_read_lane;
  logic [31:0] table_read_entry;

  assign word_read_done = completion_valid & (completion_op == CMD_WORD_READ);
  assign table_read_done = word_read_done & ~entry_ring[completion_tag];
  assign table_read_lane = entry_addr[completion_tag][4:2];
  assign table_read_entry = completion_data[{table_read_lane, 5'd0} +: 32];

  // the pool registers the ring data
  assign ring_rsp_valid = word_read_done & entry_ring[completion_tag];
  assign ring_rsp_data = completion_data;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      ring_read_busy <= 1'b0;
    end else if (issue_word && !word_write && !word_table) begin
      ring_read_busy <= 1'b1;
    end else if (ring_rsp_valid) begin
      ring_read_busy <= 1'b0;
    end
  end

  // page table reads can complete out of order, and the map takes its entries in request
  // order, so they are returned through this queue
  logic order_push;
  logic order_pop;

  assign order_push = issue_word & word_table & ~word_write;
  assign order_pop = order_live[order_pop_pointer] & order_done[order_pop_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      order_live <= '0;
      order_done <= '0;
      order_push_pointer <= '0;
      order_pop_pointer <= '0;
      order_count <= '0;
      pt_rsp_valid <= 1'b0;
      pt_rsp_data <= '0;
      for (int i = 0; i < ORDER_ENTRIES; i++) begin
        order_tag[i] <= '0;
        order_data[i] <= '0;
      end
    end else begin
      order_count <= order_count + 3'(order_push) - 3'(order_pop);
      if (order_push) begin
        order_live[order_push_pointer] <= 1'b1;
        order_done[order_push_pointer] <= 1'b0;
        order_tag[order_push_pointer] <= free_tag;
        order_push_pointer <= order_push_pointer + 2'd1;
      end
      if (table_read_done) begin
        for (int i = 0; i < ORDER_ENTRIES; i++) begin
          if (order_live[i] && !order_done[i] && order_tag[i] == completion_tag) begin
            order_done[i] <= 1'b1;
            order_data[i] <= table_read_entry;
          end
        end
      end
      pt_rsp_valid <= order_pop;
      if (order_pop) begin
        order_live[order_pop_pointer] <= 1'b0;
        pt_rsp_data <= order_data[order_pop_pointer];
        order_pop_pointer <= order_pop_pointer + 2'd1;
      end
    end
  end

  // page frees
  assign pool_free_valid = free_req_valid & free_clear;
  assign pool_free_page = free_req_page;
  assign free_req_ready = pool_free_ready & free_clear;
  assign free_handshake = pool_free_valid & pool_free_ready;

  // idle for the power handshake
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      engine_idle <= 1'b0;
    end else begin
      engine_idle <= ~(|entry_valid) & ~cmd_valid & ~seg_req_valid & ~pt_req_valid & ~ring_req_valid;
    end
  end

  // invariants
  property unique_tag;
    @(posedge clk) disable iff (!rst_n_sync)
      issue |-> !entry_valid[free_tag];
  endproperty
  assert property (unique_tag);

  property completion_expected;
    @(posedge clk) disable iff (!rst_n_sync)
      completion_valid |-> entry_valid[completion_tag];
  endproperty
  assert property (completion_expected);

  property segment_after_conflict;
    @(posedge clk) disable iff (!rst_n_sync)
      issue_segment |-> !segment_conflict;
  endproperty
  assert property (segment_after_conflict);

  property word_after_conflict;
    @(posedge clk) disable iff (!rst_n_sync)
      issue_word |-> !word_conflict;
  endproperty
  assert property (word_after_conflict);

  property free_after_transfers;
    @(posedge clk) disable iff (!rst_n_sync)
      free_handshake |-> !(|free_match);
  endproperty
  assert property (free_after_transfers);

  property segment_request_stable;
    @(posedge clk) disable iff (!rst_n_sync)
      (seg_req_valid && !seg_req_ready) |=> (seg_req_valid && $stable({seg_req_write, seg_req_page, seg_req_seg, seg_req_slot}));
  endproperty
  assert property (segment_request_stable);

  property free_request_stable;
    @(posedge clk) disable iff (!rst_n_sync)
      (free_req_valid && !free_req_ready) |=> (free_req_valid && $stable(free_req_page));
  endproperty
  assert property (free_request_stable);

  assert property (@(posedge clk) disable iff (!rst_n_sync) burst_sent |-> burst_count != 5'd0);
  assert property (@(posedge clk) disable iff (!rst_n_sync) burst_count <= 5'(TAGS));

endmodule
