module sq_free_pool (
  input  logic         clk,
  input  logic         rst_n_sync,

  output logic         page_valid,
  output logic [28:0]  page,
  input  logic         page_take,

  input  logic         free_valid,
  output logic         free_ready,
  input  logic [28:0]  free_page,

  output logic         ring_req_valid,
  input  logic         ring_req_ready,
  output logic         ring_req_write,
  output logic [39:0]  ring_req_addr,
  output logic [255:0] ring_req_data,
  input  logic         ring_rsp_valid,
  input  logic [255:0] ring_rsp_data,

  input  logic [39:5]  ring_base,
  input  logic [19:0]  ring_size,
  input  logic         ring_head_wr,
  input  logic         ring_tail_wr,
  input  logic [31:0]  ring_wdata,
  output logic [31:0]  ring_head,
  output logic [31:0]  ring_tail,
  input  logic         dram_enable,
  input  logic         drain,

  input  logic         bist_en,
  input  logic         bist_req,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_clear,
  output logic         bist_fail
);

  localparam logic [8:0] FETCH_BELOW = 9'd64;
  localparam logic [8:0] RETURN_ABOVE = 9'd192;
  localparam logic [8:0] CAPACITY = 9'd256;

  typedef enum logic [2:0] {
    BATCH_IDLE,
    FETCH_REQUEST,
    FETCH_WAIT,
    FETCH_WRITE,
    RETURN_READ,
    RETURN_REQUEST
  } batch_state_t;

  batch_state_t batch_state;
  logic         ring_req_held;

  logic [8:0]   filled;
  logic [8:0]   stored;
  logic [7:0]   read_pointer;
  logic [7:0]   write_pointer;
  logic [3:0]   batch_count;
  logic [255:0] batch_buffer;

  logic         held_free_valid;
  logic [28:0]  held_free_page;

  logic         read_issued;
  logic         read_issued_batch;
  logic [2:0]   read_issued_lane;
  logic         read_returning;
  logic         read_returning_batch;
  logic [2:0]   read_returning_lane;

  logic [19:0]  ring_mask;
  logic         ring_has_batch;
  logic         ring_moved;
  logic         ring_moved_before;
  logic [31:0]  ring_occupancy;

  logic         memory_req;
  logic         memory_we;
  logic [7:0]   memory_addr;
  logic [31:0]  memory_wdata;
  logic [31:0]  memory_rdata;

  // macro port, one access a cycle
  logic fetch_write;
  logic free_write;
  logic prefetch_read;
  logic return_read;
  logic prefetch_busy;
  logic return_busy;

  assign prefetch_busy = (read_issued & ~read_issued_batch) | (read_returning & ~read_returning_batch);
  assign return_busy = (read_issued & read_issued_batch) | (read_returning & read_returning_batch);

  assign fetch_write = batch_state == FETCH_WRITE;
  assign free_write = ~fetch_write & held_free_valid & (stored != CAPACITY);
  assign prefetch_read = ~fetch_write
                       & ~free_write
                       & ~page_valid
                       & ~prefetch_busy
                       & (filled != 9'd0);
  assign return_read = ~fetch_write
                     & ~free_write
                     & ~prefetch_read
                     & (batch_state == RETURN_READ)
                     & ~batch_count[3]
                     & (filled != 9'd0);

  always_comb begin
    memory_req = fetch_write | free_write | prefetch_read | return_read;
    memory_we = fetch_write | free_write;
    memory_addr = memory_we ? write_pointer : read_pointer;
    memory_wdata = fetch_write ? batch_buffer[{batch_count[2:0], 5'd0} +: 32] : {3'b000, held_free_page};
  end

  // occupancy and pointers
  logic batch_start_fetch;
  logic batch_start_return;
  logic batch_may_start;

  assign batch_may_start = (batch_state == BATCH_IDLE) & dram_enable & ~drain & ~ring_moved & ~ring_moved_before;
  assign batch_start_fetch = batch_may_start & (stored < FETCH_BELOW) & ring_has_batch;
  assign batch_start_return = batch_may_start & (stored > RETURN_ABOVE);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      filled <= '0;
      stored <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
    end else begin
      filled <= filled + 9'(memory_we) - 9'(prefetch_read | return_read);
      stored <= stored
              + 9'(free_write)
              + (batch_start_fetch ? 9'd8 : 9'd0)
              - 9'(prefetch_read | return_read);
      if (memory_we) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (prefetch_read || return_read) begin
        read_pointer <= read_pointer + 8'd1;
      end
    end
  end

  // freed pages
  assign free_ready = ~held_free_valid;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      held_free_valid <= 1'b0;
      held_free_page <= '0;
    end else if (free_valid && free_ready) begin
      held_free_valid <= 1'b1;
      held_free_page <= free_page;
    end else if (free_write) begin
      held_free_valid <= 1'b0;
    end
  end

  // read returns
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      read_issued <= 1'b0;
      read_issued_batch <= 1'b0;
      read_issued_lane <= '0;
      read_returning <= 1'b0;
      read_returning_batch <= 1'b0;
      read_returning_lane <= '0;
    end else begin
      read_issued <= prefetch_read | return_read;
      read_issued_batch <= return_read;
      read_issued_lane <= batch_count[2:0];
      read_returning <= read_issued;
      read_returning_batch <= read_issued_batch;
      read_returning_lane <= read_issued_lane;
    end
  end

  // page offered to the scheduler
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      page_valid <= 1'b0;
      page <= '0;
    end else if (read_returning && !read_returning_batch) begin
      page_valid <= 1'b1;
      page <= memory_rdata[28:0];
    end else if (page_take) begin
      page_valid <= 1'b0;
    end
  end

  // Ring state, two cycles behind the counts: the occupancy, then its comparison. No batch starts in the
  // two cycles after a count moved.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      ring_mask <= '0;
      ring_occupancy <= '0;
      ring_has_batch <= 1'b0;
      ring_moved_before <= 1'b0;
    end else begin
      ring_mask <= ring_size - 20'd1;
      ring_occupancy <= ring_tail - ring_head;
      ring_has_batch <= ring_occupancy >= 32'd8;
      ring_moved_before <= ring_moved;
    end
  end

  // slot addresses, settled a cycle after the counts move
  logic [39:0] head_addr;
  logic [39:0] tail_addr;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      head_addr <= '0;
      tail_addr <= '0;
    end else begin
      head_addr <= {ring_base, 5'd0} + {18'd0, ring_head[19:0] & ring_mask, 2'b00};
      tail_addr <= {ring_base, 5'd0} + {18'd0, ring_tail[19:0] & ring_mask, 2'b00};
    end
  end

  // batch transfers with the ring

  // A request not taken when dram_enable falls waits until it is 1 again, with its slot address formed
  // again from the ring registers, which software may rewrite meanwhile. It is not offered in the two
  // cycles after a count moved, while that address settles.
  assign ring_req_valid = ring_req_held & dram_enable & ~ring_moved & ~ring_moved_before;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      batch_state <= BATCH_IDLE;
      batch_count <= '0;
      batch_buffer <= '0;
      ring_req_held <= 1'b0;
      ring_req_write <= 1'b0;
      ring_req_addr <= '0;
    end else begin
      case (batch_state)
        BATCH_IDLE: begin
          batch_count <= '0;
          if (batch_start_fetch) begin
            batch_state <= FETCH_REQUEST;
            ring_req_held <= 1'b1;
            ring_req_write <= 1'b0;
            ring_req_addr <= head_addr;
          end else if (batch_start_return) begin
            batch_state <= RETURN_READ;
          end
        end
        FETCH_REQUEST: begin
          ring_req_addr <= head_addr;
          if (ring_req_ready) begin
            batch_state <= FETCH_WAIT;
            ring_req_held <= 1'b0;
          end
        end
        FETCH_WAIT: begin
          if (ring_rsp_valid) begin
            batch_state <= FETCH_WRITE;
            batch_buffer <= ring_rsp_data;
          end
        end
        FETCH_WRITE: begin
          batch_count <= batch_count + 4'd1;
          if (batch_count[2:0] == 3'd7) begin
            batch_state <= BATCH_IDLE;
          end
        end
        RETURN_READ: begin
          if (return_read) begin
            batch_count <= batch_count + 4'd1;
          end
          if (batch_count[3] && !return_busy) begin
            batch_state <= RETURN_REQUEST;
            ring_req_held <= 1'b1;
            ring_req_write <= 1'b1;
            ring_req_addr <= tail_addr;
          end
        end
        RETURN_REQUEST: begin
          ring_req_addr <= tail_addr;
          if (ring_req_ready) begin
            batch_state <= BATCH_IDLE;
            ring_req_held <= 1'b0;
          end
        end
        default: begin
          batch_state <= BATCH_IDLE;
        end
      endcase

      // lanes decoded to constant offsets, because a variable-offset select on the left is
      // written back from synthesis with a negative base, which verilator reads as out of range
      for (int lane = 0; lane < 8; lane++) begin
        if (read_returning && read_returning_batch && read_returning_lane == 3'(lane)) begin
          batch_buffer[lane*32 +: 32] <= memory_rdata;
        end
      end
    end
  end

  assign ring_req_data = batch_buffer;

  // head and tail counts
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      ring_head <= '0;
      ring_tail <= '0;
      ring_moved <= 1'b0;
    end else begin
      ring_moved <= 1'b0;
      if (batch_state == FETCH_REQUEST && ring_req_ready) begin
        ring_head <= ring_head + 32'd8;
        ring_moved <= 1'b1;
      end else if (ring_head_wr && !dram_enable) begin
        ring_head <= ring_wdata;
        ring_moved <= 1'b1;
      end
      if (batch_state == RETURN_REQUEST && ring_req_ready) begin
        ring_tail <= ring_tail + 32'd8;
        ring_moved <= 1'b1;
      end else if (ring_tail_wr && !dram_enable) begin
        ring_tail <= ring_wdata;
        ring_moved <= 1'b1;
      end
    end
  end

  sq_sram_256x32 #(
    .OUT_REG (1'b0)
  ) u_pages (
    .clk        (clk),
    .rst_n_sync (rst_n_sync),
    .req        (memory_req),
    .we         (memory_we),
    .addr       (memory_addr),
    .wdata      (memory_wdata),
    .rdata      (memory_rdata),
    .bist_en    (bist_en),
    .bist_req   (bist_req),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail)
  );

  // invariants
  property counts_consistent;
    @(posedge clk) disable iff (!rst_n_sync)
      filled <= stored && stored <= CAPACITY;
  endproperty
  assert property (counts_consistent);

  property take_offered_page;
    @(posedge clk) disable iff (!rst_n_sync)
      page_take |-> page_valid;
  endproperty
  assert property (take_offered_page);

  property response_expected;
    @(posedge clk) disable iff (!rst_n_sync)
      ring_rsp_valid |-> batch_state == FETCH_WAIT;
  endproperty
  assert property (response_expected);

endmodule
