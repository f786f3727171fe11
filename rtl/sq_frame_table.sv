module sq_frame_table
  import sq_pkg::*;
#(
  parameter int QUEUES = 16
) (
  input  logic                       clk,
  input  logic                       rst_n_sync,

  // ingress allocation
  output logic                       ingress_frame_valid,
  output logic [FRAME_BITS-1:0]      ingress_frame,
  input  logic                       ingress_take,
  input  logic [4:0]                 ingress_take_queue,
  input  logic [SEGMENT_BITS-1:0]    ingress_take_segment,

  // refill allocation
  output logic                       refill_frame_valid,
  output logic [FRAME_BITS-1:0]      refill_frame,
  input  logic                       refill_take,
  input  logic [4:0]                 refill_take_queue,
  input  logic [SEGMENT_BITS-1:0]    refill_take_segment,
  input  logic                       refill_resident,
  input  logic [FRAME_BITS-1:0]      refill_resident_frame,

  // spill
  input  logic                       spill_mark,
  input  logic [FRAME_BITS-1:0]      spill_mark_frame,
  input  logic                       spill_free,
  input  logic [FRAME_BITS-1:0]      spill_free_frame,

  // egress
  input  logic                       egress_free,
  input  logic [FRAME_BITS-1:0]      egress_free_frame,

  // links, written by the queue table
  input  logic [2:0]                 link_write,
  input  logic [3*FRAME_BITS-1:0]    link_frame,
  input  logic [2:0]                 link_valid,
  input  logic [3*FRAME_BITS-1:0]    link_next,
  input  logic [FRAME_BITS-1:0]      link_read_frame,
  output logic                       link_read_valid,
  output logic [FRAME_BITS-1:0]      link_read_next,

  // frame search by owner and segment
  input  logic                       search_valid,
  input  logic [4:0]                 search_queue,
  input  logic [SEGMENT_BITS-1:0]    search_segment,
  output logic                       search_done,
  output logic                       search_found,
  output logic [FRAME_BITS-1:0]      search_frame,

  output logic [6:0]                 free_count,
  output logic                       frames_short,
  output logic                       refill_ahead_room,
  output logic [FRAMES-1:0]          frame_resident
);

  logic [1:0]              state [FRAMES];
  logic [4:0]              owner [FRAMES];
  logic [SEGMENT_BITS-1:0] segment [FRAMES];
  logic [FRAMES-1:0]       next_valid;
  logic [FRAME_BITS-1:0]   next_frame [FRAMES];

  // free frames not yet handed to a prefetch register
  logic [FRAMES-1:0]       available;
  logic [FRAMES-1:0]       found_onehot;
  logic [FRAME_BITS-1:0]   found_frame;
  logic                    found_valid;
  logic                    load_refill;
  logic                    load_ingress;
  logic [FRAMES-1:0]       freed_onehot;

  logic [FRAME_BITS-1:0]   ingress_fifo [2];
  logic [1:0]              ingress_count;
  logic [FRAME_BITS-1:0]   ingress_fifo_next [2];
  logic [1:0]              ingress_count_next;

  logic [FRAMES-1:0]       match;
  logic                    search_pending;

  // takes reach the frame records one cycle later, off the ingress decision path
  logic                    ingress_taken;
  logic [FRAME_BITS-1:0]   ingress_taken_frame;
  logic [4:0]              ingress_taken_queue;
  logic [SEGMENT_BITS-1:0] ingress_taken_segment;
  logic                    refill_taken;
  logic [FRAME_BITS-1:0]   refill_taken_frame;
  logic [4:0]              refill_taken_queue;
  logic [SEGMENT_BITS-1:0] refill_taken_segment;

  // lowest available frame
  always_comb begin
    found_onehot = available & (~available + 1'b1);
    found_valid = |available;
    found_frame = '0;
    for (int f = 0; f < FRAMES; f++) begin
      if (found_onehot[f]) begin
        found_frame = found_frame | FRAME_BITS'(f);
      end
    end
  end

  // the refill register fills first, so refill always finds a reserved frame
  assign load_refill = found_valid & (~refill_frame_valid | refill_take);
  assign load_ingress = found_valid & ~load_refill & (ingress_count_next != 2'd2);

  always_comb begin
    freed_onehot = '0;
    if (egress_free) begin
      freed_onehot[egress_free_frame] = 1'b1;
    end
    if (spill_free) begin
      freed_onehot[spill_free_frame] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      available <= '1;
    end else begin
      available <= (available & ~((load_refill | load_ingress) ? found_onehot : '0)) | freed_onehot;
    end
  end

  // refill prefetch register
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      refill_frame_valid <= 1'b0;
      refill_frame <= '0;
    end else if (load_refill) begin
      refill_frame_valid <= 1'b1;
      refill_frame <= found_frame;
    end else if (refill_take) begin
      refill_frame_valid <= 1'b0;
    end
  end

  // ingress prefetch fifo
  always_comb begin
    ingress_fifo_next = ingress_fifo;
    ingress_count_next = ingress_count;
    if (ingress_take && ingress_count != 2'd0) begin
      ingress_fifo_next[0] = ingress_fifo[1];
      ingress_count_next = ingress_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      ingress_count <= '0;
    end else begin
      ingress_count <= ingress_count_next + 2'(load_ingress);
    end
  end

  always_ff @(posedge clk) begin
    ingress_fifo <= ingress_fifo_next;
    if (load_ingress) begin
      ingress_fifo[ingress_count_next[0]] <= found_frame;
    end
  end

  // A queue of three frames offers no segment to spill, so ingress must be able to take more than three
  // frames a queue. At 20 queues this leaves three frames for refill instead of four.
  localparam int RESERVE = FRAMES - 1 - 3 * QUEUES < REFILL_RESERVE ? FRAMES - 1 - 3 * QUEUES : REFILL_RESERVE;

  assign ingress_frame = ingress_fifo[0];
  assign ingress_frame_valid = (ingress_count != 2'd0) & (free_count > 7'(RESERVE));

  // free frame count, prefetched frames included
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      free_count <= 7'(FRAMES);
    end else begin
      free_count <= free_count + 7'(egress_free) + 7'(spill_free) - 7'(ingress_take) - 7'(refill_take);
    end
  end

  assign frames_short = free_count < 7'(SHORT_FRAMES);

  // A refill two or more segments beyond its queue's head takes a frame only while more than the reserve
  // and one are free, so it never takes the frame that ingress waits for. Nearer refills may use the reserve.
  assign refill_ahead_room = free_count > 7'(RESERVE + 1);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      ingress_taken <= 1'b0;
      refill_taken <= 1'b0;
    end else begin
      ingress_taken <= ingress_take;
      refill_taken <= refill_take;
    end
  end

  always_ff @(posedge clk) begin
    ingress_taken_frame <= ingress_frame;
    ingress_taken_queue <= ingress_take_queue;
    ingress_taken_segment <= ingress_take_segment;
    refill_taken_frame <= refill_frame;
    refill_taken_queue <= refill_take_queue;
    refill_taken_segment <= refill_take_segment;
  end

  // frame state, owner and segment
  always_ff @(posedge clk) begin
    for (int f = 0; f < FRAMES; f++) begin
      if (!rst_n_sync) begin
        state[f] <= FRAME_FREE;
      end else if (ingress_taken && ingress_taken_frame == FRAME_BITS'(f)) begin
        state[f] <= FRAME_RESIDENT;
      end else if (refill_taken && refill_taken_frame == FRAME_BITS'(f)) begin
        state[f] <= FRAME_FILLING;
      end else if (refill_resident && refill_resident_frame == FRAME_BITS'(f)) begin
        state[f] <= FRAME_RESIDENT;
      end else if (spill_mark && spill_mark_frame == FRAME_BITS'(f)) begin
        state[f] <= FRAME_SPILLING;
      end else if (freed_onehot[f]) begin
        state[f] <= FRAME_FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < FRAMES; f++) begin
      if (ingress_taken && ingress_taken_frame == FRAME_BITS'(f)) begin
        owner[f] <= ingress_taken_queue;
        segment[f] <= ingress_taken_segment;
      end else if (refill_taken && refill_taken_frame == FRAME_BITS'(f)) begin
        owner[f] <= refill_taken_queue;
        segment[f] <= refill_taken_segment;
      end
    end
  end

  always_comb begin
    for (int f = 0; f < FRAMES; f++) begin
      frame_resident[f] = state[f] == FRAME_RESIDENT || (ingress_taken && ingress_taken_frame == FRAME_BITS'(f));
    end
  end

  // next-frame links
  always_ff @(posedge clk) begin
    for (int f = 0; f < FRAMES; f++) begin
      if (!rst_n_sync) begin
        next_valid[f] <= 1'b0;
      end else begin
        for (int p = 0; p < 3; p++) begin
          if (link_write[p] && link_frame[p*FRAME_BITS +: FRAME_BITS] == FRAME_BITS'(f)) begin
            next_valid[f] <= link_valid[p];
          end
        end
        if (freed_onehot[f]) begin
          next_valid[f] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < FRAMES; f++) begin
      for (int p = 0; p < 3; p++) begin
        if (link_write[p] && link_frame[p*FRAME_BITS +: FRAME_BITS] == FRAME_BITS'(f)) begin
          next_frame[f] <= link_next[p*FRAME_BITS +: FRAME_BITS];
        end
      end
    end
  end

  assign link_read_valid = next_valid[link_read_frame];
  assign link_read_next = next_frame[link_read_frame];

  // search, compare then encode
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      search_pending <= 1'b0;
      match <= '0;
    end else begin
      search_pending <= search_valid;
      for (int f = 0; f < FRAMES; f++) begin
        match[f] <= search_valid && state[f] == FRAME_RESIDENT && owner[f] == search_queue && segment[f] == search_segment;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      search_done <= 1'b0;
      search_found <= 1'b0;
      search_frame <= '0;
    end else begin
      search_done <= search_pending;
      search_found <= |match;
      search_frame <= '0;
      for (int f = 0; f < FRAMES; f++) begin
        if (match[f]) begin
          search_frame <= FRAME_BITS'(f);
        end
      end
    end
  end

  // allocation checks
  assert property (@(posedge clk) disable iff (!rst_n_sync) ingress_take |-> ingress_frame_valid && state[ingress_frame] == FRAME_FREE);
  assert property (@(posedge clk) disable iff (!rst_n_sync) refill_take |-> refill_frame_valid && state[refill_frame] == FRAME_FREE);
  assert property (@(posedge clk) disable iff (!rst_n_sync) egress_free |-> state[egress_free_frame] == FRAME_RESIDENT);
  assert property (@(posedge clk) disable iff (!rst_n_sync) spill_free |-> state[spill_free_frame] == FRAME_SPILLING);
  assert property (@(posedge clk) disable iff (!rst_n_sync) spill_mark |-> state[spill_mark_frame] == FRAME_RESIDENT);
  assert property (@(posedge clk) disable iff (!rst_n_sync) refill_resident |-> state[refill_resident_frame] == FRAME_FILLING);
  assert property (@(posedge clk) disable iff (!rst_n_sync) !(egress_free && spill_free && egress_free_frame == spill_free_frame));
  assert property (@(posedge clk) disable iff (!rst_n_sync) !(ingress_take && refill_take && ingress_frame == refill_frame));
  assert property (@(posedge clk) disable iff (!rst_n_sync) search_pending |-> $countones(match) <= 1);

endmodule
