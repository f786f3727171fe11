module sq_map_cache (
  input  logic        clk,
  input  logic        rst_n_sync,

  input  logic        map_req_valid,
  output logic        map_req_ready,
  input  logic [1:0]  map_req_op,
  input  logic [4:0]  map_req_queue,
  input  logic [15:0] map_req_page,
  input  logic [28:0] map_req_dram,
  output logic        map_rsp_valid,
  output logic [4:0]  map_rsp_queue,
  output logic [15:0] map_rsp_page,
  output logic [28:0] map_rsp_dram,

  output logic        pt_req_valid,
  input  logic        pt_req_ready,
  output logic        pt_req_write,
  output logic [39:0] pt_req_addr,
  output logic [31:0] pt_req_data,
  input  logic        pt_rsp_valid,
  input  logic [31:0] pt_rsp_data,

  input  logic [39:5] pt_base,
  input  logic        clear_start,
  output logic        cleared,
  input  logic        dram_enable,
  input  logic        drain,
  output logic        miss_count_pulse,
  output logic        writeback_count_pulse,

  input  logic        bist_en,
  input  logic        bist_req,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_clear,
  output logic [1:0]  bist_fail
);

  localparam logic [1:0] OP_LOOKUP = 2'd0;
  localparam logic [1:0] OP_INSERT = 2'd1;
  localparam logic [1:0] OP_REMOVE = 2'd2;
  localparam logic [1:0] OP_FILL = 2'd3;
  localparam int MISS_ENTRIES = 4;
  localparam int TABLE_ENTRIES = 4;

  function automatic logic [7:0] queue_hash(input logic [4:0] queue);
    return {3'b000, queue} * 8'd37;
  endfunction

  // request register
  logic        request_valid;
  logic [1:0]  request_op;
  logic [4:0]  request_queue;
  logic [15:0] request_page;
  logic [28:0] request_dram;
  logic [7:0]  request_set;

  // pending misses, in page table read order
  logic [MISS_ENTRIES-1:0] miss_allocated;
  logic [MISS_ENTRIES-1:0] miss_answered;
  logic [MISS_ENTRIES-1:0] miss_cancelled;
  logic [MISS_ENTRIES-1:0] miss_forced;
  logic [4:0]  miss_queue [MISS_ENTRIES];
  logic [15:0] miss_page [MISS_ENTRIES];
  logic [7:0]  miss_set [MISS_ENTRIES];
  logic [28:0] miss_dram [MISS_ENTRIES];
  logic [1:0]  miss_push_pointer;
  logic [1:0]  miss_answer_pointer;
  logic [1:0]  miss_fill_pointer;
  logic [2:0]  miss_reserved;

  // page table requests waiting for the order tracker
  logic [TABLE_ENTRIES-1:0] table_write;
  logic [4:0]  table_queue [TABLE_ENTRIES];
  logic [15:0] table_page [TABLE_ENTRIES];
  logic [28:0] table_dram [TABLE_ENTRIES];
  logic [1:0]  table_push_pointer;
  logic [1:0]  table_pop_pointer;
  logic [2:0]  table_count;
  logic [2:0]  table_reserved;
  logic        pt_req_held;
  logic [20:0] pt_req_entry;

  // pipeline: access, compare, update
  logic        access_valid;
  logic [1:0]  access_op;
  logic [4:0]  access_queue;
  logic [15:0] access_page;
  logic [28:0] access_dram;
  logic [7:0]  access_set;
  logic        access_cancelled;

  logic        compare_valid;
  logic [1:0]  compare_op;
  logic [4:0]  compare_queue;
  logic [15:0] compare_page;
  logic [28:0] compare_dram;
  logic [7:0]  compare_set;
  logic        compare_cancelled;

  logic        update_valid;
  logic [1:0]  update_op;
  logic [4:0]  update_queue;
  logic [15:0] update_page;
  logic [28:0] update_dram;
  logic [7:0]  update_set;
  logic        update_cancelled;
  logic        update_hit0;
  logic        update_hit1;
  logic [28:0] update_hit_dram;
  logic [33:0] update_tags;
  logic [63:0] update_entries;
  logic        update_lru;

  logic [255:0] lru;

  // clear sweep
  logic       clear_pending;
  logic       sweeping;
  logic [7:0] sweep_set;

  // macro ports
  logic        memory_req;
  logic        memory_we;
  logic [7:0]  memory_addr;
  logic [33:0] tag_wdata;
  logic [63:0] entry_wdata;
  logic [33:0] tag_rdata;
  logic [63:0] entry_rdata;

  // request acceptance
  assign map_req_ready = cleared & ~request_valid;

  // start of an operation
  logic        fill_waiting;
  logic [7:0]  fill_set;
  logic        fill_set_busy;
  logic        request_set_busy;
  logic        port_busy;
  logic        miss_credit;
  logic        table_credit;
  logic        start_allowed;
  logic        fill_start;
  logic        request_start;

  assign fill_waiting = miss_allocated[miss_fill_pointer] & miss_answered[miss_fill_pointer];
  assign fill_set = miss_set[miss_fill_pointer];

  // set interlock against the three operations in flight
  assign fill_set_busy = (access_valid & (access_set == fill_set))
                       | (compare_valid & (compare_set == fill_set))
                       | (update_valid & (update_set == fill_set));
  assign request_set_busy = (access_valid & (access_set == request_set))
                          | (compare_valid & (compare_set == request_set))
                          | (update_valid & (update_set == request_set));

  // an update may write the macros in this cycle
  assign port_busy = update_valid & (update_op != OP_LOOKUP);

  assign miss_credit = miss_reserved < 3'(MISS_ENTRIES);
  assign table_credit = table_reserved < 3'(TABLE_ENTRIES);
  assign start_allowed = cleared & ~bist_en & ~port_busy;

  assign fill_start = start_allowed & fill_waiting & ~fill_set_busy & table_credit;

  assign request_start = start_allowed
                       & request_valid
                       & ~fill_start
                       & ~request_set_busy
                       & ((request_op != OP_LOOKUP) | miss_credit)
                       & ((request_op == OP_REMOVE) | table_credit)
                       & ~((request_op == OP_INSERT) & drain);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      request_valid <= 1'b0;
      request_op <= OP_LOOKUP;
      request_queue <= '0;
      request_page <= '0;
      request_dram <= '0;
      request_set <= '0;
    end else if (map_req_valid && map_req_ready) begin
      request_valid <= 1'b1;
      request_op <= map_req_op;
      request_queue <= map_req_queue;
      request_page <= map_req_page;
      request_dram <= map_req_dram;
      request_set <= map_req_page[7:0] ^ queue_hash(map_req_queue);
    end else if (request_start) begin
      request_valid <= 1'b0;
    end
  end

  // access stage
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      access_valid <= 1'b0;
      access_op <= OP_LOOKUP;
      access_queue <= '0;
      access_page <= '0;
      access_dram <= '0;
      access_set <= '0;
      access_cancelled <= 1'b0;
    end else begin
      access_valid <= fill_start | request_start;
      if (fill_start) begin
        access_op <= OP_FILL;
        access_queue <= miss_queue[miss_fill_pointer];
        access_page <= miss_page[miss_fill_pointer];
        access_dram <= miss_dram[miss_fill_pointer];
        access_set <= fill_set;
        access_cancelled <= miss_cancelled[miss_fill_pointer];
      end else if (request_start) begin
        access_op <= request_op;
        access_queue <= request_queue;
        access_page <= request_page;
        access_dram <= request_dram;
        access_set <= request_set;
        access_cancelled <= 1'b0;
      end
    end
  end

  // compare stage, macros read
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      compare_valid <= 1'b0;
      compare_op <= OP_LOOKUP;
      compare_queue <= '0;
      compare_page <= '0;
      compare_dram <= '0;
      compare_set <= '0;
      compare_cancelled <= 1'b0;
    end else begin
      compare_valid <= access_valid;
      if (access_valid) begin
        compare_op <= access_op;
        compare_queue <= access_queue;
        compare_page <= access_page;
        compare_dram <= access_dram;
        compare_set <= access_set;
        compare_cancelled <= access_cancelled;
      end
    end
  end

  // tag compare and way select
  logic        match0;
  logic        match1;
  logic [28:0] match_dram;

  assign match0 = tag_rdata[16] & (tag_rdata[14:10] == compare_queue) & (tag_rdata[9:2] == compare_page[15:8]);
  assign match1 = tag_rdata[33] & (tag_rdata[31:27] == compare_queue) & (tag_rdata[26:19] == compare_page[15:8]);
  assign match_dram = match1 ? entry_rdata[60:32] : entry_rdata[28:0];

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      update_valid <= 1'b0;
      update_op <= OP_LOOKUP;
      update_queue <= '0;
      update_page <= '0;
      update_dram <= '0;
      update_set <= '0;
      update_cancelled <= 1'b0;
      update_hit0 <= 1'b0;
      update_hit1 <= 1'b0;
      update_hit_dram <= '0;
      update_tags <= '0;
      update_entries <= '0;
      update_lru <= 1'b0;
    end else begin
      update_valid <= compare_valid;
      if (compare_valid) begin
        update_op <= compare_op;
        update_queue <= compare_queue;
        update_page <= compare_page;
        update_dram <= compare_dram;
        update_set <= compare_set;
        update_cancelled <= compare_cancelled;
        update_hit0 <= match0;
        update_hit1 <= match1;
        update_hit_dram <= match_dram;
        update_tags <= tag_rdata;
        update_entries <= entry_rdata;
        update_lru <= lru[compare_set];
      end
    end
  end

  // update decision
  logic [16:0] update_way0;
  logic [16:0] update_way1;
  logic        update_hit;
  logic        victim_way;
  logic        target_way;
  logic [16:2] target_tag;
  logic [31:0] target_entry;
  logic        install;
  logic        writeback;
  logic        update_write;
  logic        lookup_miss;
  logic        respond;
  logic        lru_write;
  logic [16:0] new_tag;
  logic [31:0] new_entry;
  logic [15:0] victim_page;
  logic        table_push;
  logic        update_releases_table;

  assign update_way0 = update_tags[16:0];
  assign update_way1 = update_tags[33:17];
  assign update_hit = update_hit0 | update_hit1;

  // invalid ways go first, then the least recently used
  assign victim_way = ~update_way0[16] ? 1'b0 : (~update_way1[16] ? 1'b1 : update_lru);
  assign target_way = update_hit ? update_hit1 : victim_way;
  assign target_tag = target_way ? update_way1[16:2] : update_way0[16:2];
  assign target_entry = target_way ? update_entries[63:32] : update_entries[31:0];

  assign install = (update_op == OP_INSERT) | ((update_op == OP_FILL) & ~update_hit & ~update_cancelled);
  assign writeback = update_valid & install & ~update_hit & target_tag[16] & target_tag[15];
  assign update_write = update_valid & (install | ((update_op == OP_REMOVE) & update_hit));
  assign lookup_miss = update_valid & (update_op == OP_LOOKUP) & ~update_hit;
  assign respond = update_valid & (((update_op == OP_LOOKUP) & update_hit) | (update_op == OP_FILL));
  assign lru_write = update_valid & (update_op != OP_REMOVE) & (update_hit | install);

  assign new_tag = install ? {1'b1, update_op == OP_INSERT, update_queue, update_page[15:8], 2'b00} : 17'd0;
  assign new_entry = install ? {3'b000, update_dram} : target_entry;
  assign victim_page = {target_tag[9:2], update_set ^ queue_hash(target_tag[14:10])};

  assign table_push = lookup_miss | writeback;
  assign update_releases_table = update_valid & (update_op != OP_REMOVE) & ~table_push;

  // macro port
  always_comb begin
    memory_req = 1'b0;
    memory_we = 1'b0;
    memory_addr = request_set;
    tag_wdata = '0;
    entry_wdata = '0;
    if (sweeping) begin
      memory_req = ~bist_en;
      memory_we = 1'b1;
      memory_addr = sweep_set;
    end else if (update_write) begin
      memory_req = 1'b1;
      memory_we = 1'b1;
      memory_addr = update_set;
      tag_wdata = target_way ? {new_tag, update_way0} : {update_way1, new_tag};
      entry_wdata = target_way ? {new_entry, update_entries[31:0]} : {update_entries[63:32], new_entry};
    end else if (fill_start) begin
      memory_req = 1'b1;
      memory_addr = fill_set;
    end else if (request_start) begin
      memory_req = 1'b1;
    end
  end

  // recency
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      lru <= '0;
    end else if (clear_pending) begin
      lru <= '0;
    end else if (lru_write) begin
      lru[update_set] <= ~target_way;
    end
  end

  // responses and counter pulses
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      map_rsp_valid <= 1'b0;
      map_rsp_queue <= '0;
      map_rsp_page <= '0;
      map_rsp_dram <= '0;
      miss_count_pulse <= 1'b0;
      writeback_count_pulse <= 1'b0;
    end else begin
      map_rsp_valid <= respond;
      if (respond) begin
        map_rsp_queue <= update_queue;
        map_rsp_page <= update_page;
        map_rsp_dram <= update_hit ? update_hit_dram : update_dram;
      end
      miss_count_pulse <= lookup_miss;
      writeback_count_pulse <= writeback;
    end
  end

  // pending misses
  logic miss_release;
  logic miss_cancel;

  assign miss_release = (update_valid & (update_op == OP_LOOKUP) & update_hit) | fill_start;
  assign miss_cancel = update_valid & ((update_op == OP_INSERT) | (update_op == OP_REMOVE));

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      miss_allocated <= '0;
      miss_answered <= '0;
      miss_cancelled <= '0;
      miss_forced <= '0;
      miss_push_pointer <= '0;
      miss_answer_pointer <= '0;
      miss_fill_pointer <= '0;
      miss_reserved <= '0;
      for (int i = 0; i < MISS_ENTRIES; i++) begin
        miss_queue[i] <= '0;
        miss_page[i] <= '0;
        miss_set[i] <= '0;
        miss_dram[i] <= '0;
      end
    end else begin
      miss_reserved <= miss_reserved + 3'(request_start & (request_op == OP_LOOKUP)) - 3'(miss_release);

      if (lookup_miss) begin
        miss_allocated[miss_push_pointer] <= 1'b1;
        miss_answered[miss_push_pointer] <= 1'b0;
        miss_cancelled[miss_push_pointer] <= 1'b0;
        miss_forced[miss_push_pointer] <= 1'b0;
        miss_queue[miss_push_pointer] <= update_queue;
        miss_page[miss_push_pointer] <= update_page;
        miss_set[miss_push_pointer] <= update_set;
        miss_push_pointer <= miss_push_pointer + 2'd1;
      end

      if (pt_rsp_valid) begin
        miss_answered[miss_answer_pointer] <= 1'b1;
        if (!miss_forced[miss_answer_pointer]) begin
          miss_dram[miss_answer_pointer] <= pt_rsp_data[28:0];
        end
        miss_answer_pointer <= miss_answer_pointer + 2'd1;
      end

      if (fill_start) begin
        miss_allocated[miss_fill_pointer] <= 1'b0;
        miss_fill_pointer <= miss_fill_pointer + 2'd1;
      end

      // a later insert or remove of the page overrides a pending fill, which then must
      // not install the older page table value
      if (miss_cancel) begin
        for (int i = 0; i < MISS_ENTRIES; i++) begin
          if (miss_allocated[i] && miss_queue[i] == update_queue && miss_page[i] == update_page) begin
            miss_cancelled[i] <= 1'b1;
            if (update_op == OP_INSERT) begin
              miss_forced[i] <= 1'b1;
              miss_dram[i] <= update_dram;
            end
          end
        end
      end
    end
  end

  // page table request queue
  logic table_pop;

  assign table_pop = (table_count != 3'd0) & (~pt_req_held | pt_req_ready) & ~drain & dram_enable;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      table_write <= '0;
      table_push_pointer <= '0;
      table_pop_pointer <= '0;
      table_count <= '0;
      table_reserved <= '0;
      for (int i = 0; i < TABLE_ENTRIES; i++) begin
        table_queue[i] <= '0;
        table_page[i] <= '0;
        table_dram[i] <= '0;
      end
    end else begin
      table_count <= table_count + 3'(table_push) - 3'(table_pop);
      table_reserved <= table_reserved
                      + 3'(fill_start | (request_start && request_op != OP_REMOVE))
                      - 3'(update_releases_table)
                      - 3'(table_pop);
      if (table_push) begin
        table_write[table_push_pointer] <= writeback;
        table_queue[table_push_pointer] <= writeback ? target_tag[14:10] : update_queue;
        table_page[table_push_pointer] <= writeback ? victim_page : update_page;
        table_dram[table_push_pointer] <= target_entry[28:0];
        table_push_pointer <= table_push_pointer + 2'd1;
      end
      if (table_pop) begin
        table_pop_pointer <= table_pop_pointer + 2'd1;
      end
    end
  end

  // page table request register. A request held while dram_enable is 0 is not offered, and its address is
  // formed again from pt_base, which software may move meanwhile
  assign pt_req_valid = pt_req_held & dram_enable;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      pt_req_held <= 1'b0;
      pt_req_write <= 1'b0;
      pt_req_entry <= '0;
      pt_req_addr <= '0;
      pt_req_data <= '0;
    end else if (table_pop) begin
      pt_req_held <= 1'b1;
      pt_req_write <= table_write[table_pop_pointer];
      pt_req_entry <= {table_queue[table_pop_pointer], table_page[table_pop_pointer]};
      pt_req_addr <= {pt_base, 5'd0} + {17'd0, table_queue[table_pop_pointer], table_page[table_pop_pointer], 2'b00};
      pt_req_data <= {3'b100, table_dram[table_pop_pointer]};
    end else begin
      if (pt_req_ready) begin
        pt_req_held <= 1'b0;
      end
      pt_req_addr <= {pt_base, 5'd0} + {17'd0, pt_req_entry, 2'b00};
    end
  end

  // clear sweep
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      cleared <= 1'b0;
      clear_pending <= 1'b1;
      sweeping <= 1'b0;
      sweep_set <= '0;
    end else if (clear_start) begin
      cleared <= 1'b0;
      clear_pending <= 1'b1;
      sweeping <= 1'b0;
    end else if (clear_pending) begin
      if (!access_valid && !compare_valid && !update_valid && !bist_en) begin
        clear_pending <= 1'b0;
        sweeping <= 1'b1;
        sweep_set <= '0;
      end
    end else if (sweeping && !bist_en) begin
      sweep_set <= sweep_set + 8'd1;
      if (sweep_set == 8'd255) begin
        sweeping <= 1'b0;
        cleared <= 1'b1;
      end
    end
  end

  sq_sram_256x34 #(
    .OUT_REG (1'b0)
  ) u_tags (
    .clk        (clk),
    .rst_n_sync (rst_n_sync),
    .req        (memory_req),
    .we         (memory_we),
    .addr       (memory_addr),
    .wdata      (tag_wdata),
    .rdata      (tag_rdata),
    .bist_en    (bist_en),
    .bist_req   (bist_req),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[0])
  );

  sq_sram_256x64 #(
    .OUT_REG (1'b0)
  ) u_entries (
    .clk        (clk),
    .rst_n_sync (rst_n_sync),
    .req        (memory_req),
    .we         (memory_we),
    .addr       (memory_addr),
    .wdata      (entry_wdata),
    .rdata      (entry_rdata),
    .bist_en    (bist_en),
    .bist_req   (bist_req),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[1])
  );

  // invariants
  property no_set_overlap;
    @(posedge clk) disable iff (!rst_n_sync)
      !((access_valid && compare_valid && access_set == compare_set)
        || (access_valid && update_valid && access_set == update_set)
        || (compare_valid && update_valid && compare_set == update_set));
  endproperty
  assert property (no_set_overlap);

  property single_way_hit;
    @(posedge clk) disable iff (!rst_n_sync)
      update_valid |-> !(update_hit0 && update_hit1);
  endproperty
  assert property (single_way_hit);

  property answer_expected;
    @(posedge clk) disable iff (!rst_n_sync)
      pt_rsp_valid |-> (miss_allocated[miss_answer_pointer] && !miss_answered[miss_answer_pointer]);
  endproperty
  assert property (answer_expected);

  property table_bounded;
    @(posedge clk) disable iff (!rst_n_sync)
      table_count <= 3'(TABLE_ENTRIES) && table_reserved <= 3'(TABLE_ENTRIES) && miss_reserved <= 3'(MISS_ENTRIES);
  endproperty
  assert property (table_bounded);

endmodule
