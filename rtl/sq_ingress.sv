module sq_ingress
  import sq_pkg::*;
#(
  parameter int QUEUES = 16
) (
  input  logic                        clk,
  input  logic                        rst_n_sync,

  // ingress port
  input  logic                        in_valid,
  input  logic [4:0]                  in_qid,
  input  logic [BEAT_WIDTH-1:0]       in_data,
  output logic                        in_ready,

  // queue table, tail side
  output logic [4:0]                  lookup_queue,
  input  logic [POSITION_BITS-1:0]    tail,
  input  logic [FRAME_BITS-1:0]       tail_frame,
  input  logic [QUEUES-1:0]           tail_start,
  input  logic [QUEUES-1:0]           queue_enable,
  output logic                        append_valid,
  output logic                        append_new_segment,
  output logic [FRAME_BITS-1:0]       append_frame,
  output logic                        written_valid,
  output logic [4:0]                  written_queue,

  // free frames
  input  logic                        frame_valid,
  input  logic [FRAME_BITS-1:0]       frame,
  output logic                        frame_take,
  output logic [SEGMENT_BITS-1:0]     frame_take_segment,

  // configuration beats and drops
  output logic                        config_valid,
  output logic [1:0]                  config_kind,
  output logic [4:0]                  config_qid,
  output logic [3:0]                  config_op,
  output logic [7:0]                  config_tag,
  output logic [15:0]                 config_address,
  output logic [39:0]                 config_value,
  input  logic                        config_ready,

  // page buffer write
  input  logic                        egress_read,
  input  logic [1:0]                  egress_bank,
  input  logic [BANKS-1:0]            refill_request,
  input  logic                        spill_read,
  input  logic [1:0]                  spill_bank,
  output logic                        write_valid,
  output logic [1:0]                  write_bank,
  output logic [ROW_BITS-1:0]         write_row,
  output logic [BEAT_WIDTH-1:0]       write_data
);

  localparam int DEPTH = WRITE_BUFFER_DEPTH;

  // input fifo, written straight from the port
  logic [4:0]            input_qid [2];
  logic [BEAT_WIDTH-1:0] input_data [2];
  logic [1:0]            input_count;
  logic                  input_push;
  logic                  input_pop;
  logic [1:0]            input_count_next;
  logic                  input_slot;

  // head beat decode
  logic [4:0]            qid;
  logic                  head_valid;
  logic                  is_config;
  logic                  is_queue;
  logic                  enabled;
  logic                  to_config;
  logic                  beat_zero;
  logic                  config_hold;
  logic                  buffer_space;
  logic                  accept_queue;
  logic                  accept_config;

  // write buffer
  logic [DEPTH-1:0]              entry_valid;
  logic [DEPTH-1:0]              entry_written;
  logic [4:0]                    entry_queue [DEPTH];
  logic [FRAME_BITS-1:0]         entry_frame [DEPTH];
  logic [3:0]                    entry_beat [DEPTH];
  logic [1:0]                    entry_bank [DEPTH];
  logic [BEAT_WIDTH-1:0]         entry_data [DEPTH];
  logic [DEPTH-1:0]              older [DEPTH];
  logic [DEPTH-1:0]              same_queue [DEPTH];
  logic [BANKS-1:0]              bank_wanted;
  logic [DEPTH-1:0]              eligible;
  logic [DEPTH-1:0]              preferred;
  logic [DEPTH-1:0]              choice;
  logic                          crowded;
  logic [DEPTH-1:0]              drain;
  logic [DEPTH-1:0]              ready;
  logic [DEPTH-1:0]              publish;
  logic [DEPTH-1:0]              fill;

  assign input_push = in_valid && in_ready;
  assign input_count_next = input_count + 2'(input_push) - 2'(input_pop);
  assign input_slot = input_count[1] || (input_count[0] && !input_pop);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      input_count <= '0;
      in_ready <= 1'b1;
    end else begin
      input_count <= input_count_next;
      in_ready <= input_count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (input_pop) begin
      input_qid[0] <= input_qid[1];
      input_data[0] <= input_data[1];
    end
    if (input_push) begin
      input_qid[input_slot] <= in_qid;
      input_data[input_slot] <= in_data;
    end
  end

  // classify the head beat
  assign head_valid = input_count != 2'd0;
  assign qid = input_qid[0];
  assign is_config = qid == CONFIG_QID;
  assign is_queue = qid < 5'(QUEUES);
  assign lookup_queue = qid;

  always_comb begin
    enabled = 1'b0;
    beat_zero = 1'b0;
    for (int q = 0; q < QUEUES; q++) begin
      if (qid == 5'(q)) begin
        enabled = queue_enable[q];
        beat_zero = tail_start[q];
      end
    end
  end

  assign to_config = !is_queue || !enabled;
  assign buffer_space = !(&entry_valid);

  assign accept_queue = head_valid && !to_config && !config_hold && buffer_space && (!beat_zero || frame_valid);
  assign accept_config = head_valid && to_config && !config_hold && config_ready;
  assign input_pop = accept_queue || accept_config;

  assign append_valid = accept_queue;
  assign append_new_segment = beat_zero;
  assign append_frame = beat_zero ? frame : tail_frame;
  assign frame_take = accept_queue && beat_zero;
  assign frame_take_segment = tail[POSITION_BITS-1:4];

  // configuration hand-off

  // a packet holds the next beat back one cycle, so that its register write lands first
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      config_valid <= 1'b0;
      config_hold <= 1'b0;
    end else begin
      config_valid <= accept_config;
      config_hold <= accept_config && is_config;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_config) begin
      config_kind <= is_config ? CONFIG_PACKET : (is_queue ? CONFIG_DISABLED : CONFIG_NO_QUEUE);
      config_qid <= qid;
      config_op <= input_data[0][3:0];
      config_tag <= input_data[0][15:8];
      config_address <= input_data[0][31:16];
      config_value <= input_data[0][103:64];
    end
  end

  // write buffer drain

  // The oldest entry not yet written whose bank egress leaves free is written, ahead of older beats of
  // its queue if need be, so that a cycle in which one bank is read is not lost. Ingress goes ahead of
  // refill and spill at the banks, but it takes a bank that a refill write or the spill read asks for
  // only when no other entry can be written and the buffer would otherwise fill, because refill beats
  // cannot be held in R for long. Banks are skewed by queue, so that queues streaming in step do not
  // meet on one bank.
  // The wants are taken a cycle late, since they come from deep logic in u_sched and u_spill_refill.
  // The page buffer's arbitration stays exact, so a stale want costs at most a choice.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n_sync) begin
        bank_wanted[b] <= 1'b0;
      end else begin
        bank_wanted[b] <= refill_request[b] || (spill_read && spill_bank == 2'(b));
      end
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      eligible[i] = entry_valid[i] && !entry_written[i] && !(egress_read && entry_bank[i] == egress_bank);
      preferred[i] = eligible[i] && !bank_wanted[entry_bank[i]];
    end
    crowded = $countones(entry_valid) >= DEPTH - 1;
    choice = (|preferred || !crowded) ? preferred : eligible;
    for (int i = 0; i < DEPTH; i++) begin
      logic older_choice;
      older_choice = 1'b0;
      for (int j = 0; j < DEPTH; j++) begin
        if (choice[j] && older[j][i]) begin
          older_choice = 1'b1;
        end
      end
      drain[i] = choice[i] && !older_choice;
    end
  end

  // publication

  // Entries stay in the buffer from their write until the published tail passes them. The tail moves by
  // at most one beat a cycle, on the oldest entry that is the oldest of its queue and written by the
  // next edge, so egress never reads a beat that is not yet in its bank.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic behind;
      behind = 1'b0;
      for (int j = 0; j < DEPTH; j++) begin
        if (entry_valid[j] && older[j][i] && same_queue[j][i]) begin
          behind = 1'b1;
        end
      end
      ready[i] = entry_valid[i] && !behind && (entry_written[i] || drain[i]);
    end
    for (int i = 0; i < DEPTH; i++) begin
      logic older_ready;
      older_ready = 1'b0;
      for (int j = 0; j < DEPTH; j++) begin
        if (ready[j] && older[j][i]) begin
          older_ready = 1'b1;
        end
      end
      publish[i] = ready[i] && !older_ready;
    end
  end

  // free entry for the new beat
  always_comb begin
    fill = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        fill = '0;
        fill[i] = accept_queue;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (!rst_n_sync) begin
        entry_valid[i] <= 1'b0;
        entry_written[i] <= 1'b0;
        older[i] <= '0;
        same_queue[i] <= '0;
      end else begin
        if (fill[i]) begin
          entry_valid[i] <= 1'b1;
          entry_written[i] <= 1'b0;
        end else begin
          if (publish[i]) begin
            entry_valid[i] <= 1'b0;
          end
          if (drain[i]) begin
            entry_written[i] <= 1'b1;
          end
        end
        for (int j = 0; j < DEPTH; j++) begin
          if (fill[j]) begin
            older[i][j] <= entry_valid[i] && !publish[i];
            same_queue[i][j] <= entry_queue[i] == qid;
          end
          if (fill[i]) begin
            older[i][j] <= 1'b0;
            same_queue[i][j] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (fill[i]) begin
        entry_queue[i] <= qid;
        entry_frame[i] <= append_frame;
        entry_beat[i] <= tail[3:0];
        entry_bank[i] <= tail[1:0] ^ qid[1:0] ^ qid[3:2] ^ {1'b0, qid[4]};
        entry_data[i] <= input_data[0];
      end
    end
  end

  always_comb begin
    write_valid = |drain;
    write_bank = '0;
    write_row = '0;
    write_data = '0;
    written_valid = |publish;
    written_queue = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (drain[i]) begin
        write_bank = entry_bank[i];
        write_row = {entry_frame[i], entry_beat[i][3:2]};
        write_data = entry_data[i];
      end
      if (publish[i]) begin
        written_queue = entry_queue[i];
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n_sync) $onehot0(drain));
  assert property (@(posedge clk) disable iff (!rst_n_sync) $onehot0(publish));
  assert property (@(posedge clk) disable iff (!rst_n_sync) input_count <= 2'd2);

endmodule
