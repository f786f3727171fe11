module sq_config
  import sq_pkg::*;
#(
  parameter int QUEUES = 16
) (
  input  logic                        clk,
  input  logic                        rst_n_sync,

  // configuration beats and drops from ingress
  input  logic                        config_valid,
  input  logic [1:0]                  config_kind,
  input  logic [4:0]                  config_qid,
  input  logic [3:0]                  config_op,
  input  logic [7:0]                  config_tag,
  input  logic [15:0]                 config_address,
  input  logic [39:0]                 config_value,
  output logic                        config_ready,

  // replies to egress
  output logic                        reply_valid,
  output logic [127:0]                reply_data,
  input  logic                        reply_pop,

  // global registers
  output logic                        dram_enable,
  output logic [39:5]                 pt_base,
  output logic [39:5]                 ring_base,
  output logic [19:0]                 ring_size,
  output logic                        ring_head_write,
  output logic                        ring_tail_write,
  output logic [31:0]                 ring_wdata,
  input  logic [31:0]                 ring_head,
  input  logic [31:0]                 ring_tail,

  // status
  input  logic                        map_cleared,
  input  logic                        region_powered,
  input  logic                        pwr_ack,
  input  logic [6:0]                  free_count,

  // queue descriptors
  output logic                        qconfig_write,
  output logic [4:0]                  qconfig_queue,
  output logic                        qconfig_enable,
  output logic [3:0]                  qconfig_lookahead,
  input  logic [QUEUES-1:0]           queue_enable,
  input  logic [4*QUEUES-1:0]         queue_lookahead,
  output logic                        queue_read,
  output logic [4:0]                  queue_read_queue,
  input  logic [POSITION_BITS-1:0]    read_head,
  input  logic [POSITION_BITS-1:0]    read_written_tail,
  input  logic [SEGMENT_BITS-1:0]     read_spill_lo,
  input  logic [SEGMENT_BITS-1:0]     read_spill_hi,
  input  logic [31:0]                 read_count_in,
  input  logic [31:0]                 read_count_out,

  // counter events
  input  logic                        append_pulse,
  input  logic                        dequeue_pulse,
  input  logic                        spill_pulse,
  input  logic                        refill_pulse,
  input  logic                        miss_pulse,
  input  logic                        writeback_pulse,
  input  logic                        axi_error_pulse,
  input  logic [31:0]                 first_error
);

  localparam int REPLY_DEPTH = 4;
  localparam int REPLY_BITS = 4 + 8 + 3 + 5 + 64;

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_DROPPED = 4'd15;

  localparam logic [2:0] STATUS_DONE = 3'd0;
  localparam logic [2:0] STATUS_BAD_OP = 3'd1;
  localparam logic [2:0] STATUS_BAD_ADDRESS = 3'd2;
  localparam logic [2:0] STATUS_READ_ONLY = 3'd3;
  localparam logic [2:0] STATUS_NO_QUEUE = 3'd4;
  localparam logic [2:0] STATUS_DISABLED = 3'd5;

  logic [3:0]   op;
  logic [7:0]   tag;
  logic [15:0]  address;
  logic [39:0]  value;
  logic         is_packet;
  logic         is_write;
  logic         is_read;
  logic         global_space;
  logic         counter_space;
  logic         queue_space;
  logic [4:0]   queue;
  logic         known;
  logic         writable;
  logic         do_write;
  logic [2:0]   status;
  logic [63:0]  read_value;
  logic         queue_field_enable;
  logic [3:0]   queue_field_lookahead;

  logic [31:0]  beats_in;
  logic [31:0]  beats_out;
  logic [31:0]  spills;
  logic [31:0]  refills;
  logic [31:0]  map_misses;
  logic [31:0]  writebacks;
  logic [31:0]  dropped;
  logic [31:0]  axi_errors;

  logic [REPLY_BITS-1:0] reply_fifo [REPLY_DEPTH];
  logic [1:0]   reply_read;
  logic [1:0]   reply_write;
  logic [2:0]   reply_count;
  logic [REPLY_BITS-1:0] reply_entry;
  logic [REPLY_BITS-1:0] reply_head;

  // packet fields
  assign op = config_op;
  assign tag = config_tag;
  assign address = config_address;
  assign value = config_value;
  assign is_packet = config_kind == CONFIG_PACKET;
  assign is_write = op == OP_WRITE;
  assign is_read = op == OP_READ;

  // address decode
  assign global_space = address[15:3] == 13'h0000;
  assign counter_space = address[15:3] == 13'h0002;
  assign queue = 5'(address[7:2]);
  assign queue_space = address[15:8] == 8'h01 && address[7:2] < 6'(QUEUES);
  assign known = global_space || counter_space || queue_space;

  always_comb begin
    writable = 1'b0;
    if (global_space) begin
      writable = address[2:0] != 3'd0 && address[2:0] != 3'd2;
    end else if (queue_space) begin
      writable = address[1:0] == 2'd0;
    end
  end

  always_comb begin
    if (!is_packet) begin
      status = config_kind == CONFIG_NO_QUEUE ? STATUS_NO_QUEUE : STATUS_DISABLED;
    end else if (!is_write && !is_read) begin
      status = STATUS_BAD_OP;
    end else if (!known) begin
      status = STATUS_BAD_ADDRESS;
    end else if (is_write && !writable) begin
      status = STATUS_READ_ONLY;
    end else begin
      status = STATUS_DONE;
    end
  end

  assign do_write = config_valid && is_packet && is_write && known && writable;

  // queue fields come through the queue table's read port
  assign queue_read = config_valid && is_packet && queue_space;
  assign queue_read_queue = queue;

  // queue fields held here, selected only among the queues that exist
  always_comb begin
    queue_field_enable = 1'b0;
    queue_field_lookahead = '0;
    for (int q = 0; q < QUEUES; q++) begin
      if (queue == 5'(q)) begin
        queue_field_enable = queue_enable[q];
        queue_field_lookahead = queue_lookahead[q*4 +: 4];
      end
    end
  end

  always_comb begin
    read_value = '0;
    if (global_space) begin
      case (address[2:0])
        3'd0: read_value = {32'd0, 8'd1, 8'(QUEUES), 16'h5351};
        3'd1: read_value = {63'd0, dram_enable};
        3'd2: read_value = {48'd0, 1'b0, free_count, 5'd0, pwr_ack, region_powered, map_cleared};
        3'd3: read_value = {24'd0, pt_base, 5'd0};
        3'd4: read_value = {24'd0, ring_base, 5'd0};
        3'd5: read_value = {44'd0, ring_size};
        3'd6: read_value = {32'd0, ring_head};
        default: read_value = {32'd0, ring_tail};
      endcase
    end else if (counter_space) begin
      case (address[2:0])
        3'd0: read_value = {32'd0, beats_in};
        3'd1: read_value = {32'd0, beats_out};
        3'd2: read_value = {32'd0, spills};
        3'd3: read_value = {32'd0, refills};
        3'd4: read_value = {32'd0, map_misses};
        3'd5: read_value = {32'd0, writebacks};
        3'd6: read_value = {32'd0, dropped};
        default: read_value = {first_error, axi_errors};
      endcase
    end else begin
      case (address[1:0])
        2'd0: read_value = {52'd0, queue_field_lookahead, 7'd0, queue_field_enable};
        2'd1: read_value = {10'd0, read_written_tail, 10'd0, read_head};
        2'd2: read_value = {14'd0, read_spill_hi, 14'd0, read_spill_lo};
        default: read_value = {read_count_out, read_count_in};
      endcase
    end
  end

  // register writes
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      dram_enable <= 1'b0;
      pt_base <= '0;
      ring_base <= '0;
      ring_size <= '0;
    end else if (do_write && global_space) begin
      case (address[2:0])
        3'd1: dram_enable <= value[0];
        3'd3: pt_base <= value[39:5];
        3'd4: ring_base <= value[39:5];
        3'd5: ring_size <= value[19:0];
        default: ;
      endcase
    end
  end

  assign ring_head_write = do_write && global_space && address[2:0] == 3'd6;
  assign ring_tail_write = do_write && global_space && address[2:0] == 3'd7;
  assign ring_wdata = value[31:0];

  assign qconfig_write = do_write && queue_space;
  assign qconfig_queue = queue;
  assign qconfig_enable = value[0];
  assign qconfig_lookahead = value[11:8];

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      beats_in <= '0;
      beats_out <= '0;
      spills <= '0;
      refills <= '0;
      map_misses <= '0;
      writebacks <= '0;
      dropped <= '0;
      axi_errors <= '0;
    end else begin
      beats_in <= beats_in + 32'(append_pulse);
      beats_out <= beats_out + 32'(dequeue_pulse);
      spills <= spills + 32'(spill_pulse);
      refills <= refills + 32'(refill_pulse);
      map_misses <= map_misses + 32'(miss_pulse);
      writebacks <= writebacks + 32'(writeback_pulse);
      dropped <= dropped + 32'(config_valid && !is_packet);
      axi_errors <= axi_errors + 32'(axi_error_pulse);
    end
  end

  // reply fifo
  always_comb begin
    logic [63:0] reply_value;
    reply_value = (is_packet && is_read && status == STATUS_DONE) ? read_value : 64'd0;
    reply_entry = {is_packet ? op : OP_DROPPED, is_packet ? tag : 8'd0, status, is_packet ? 5'd0 : config_qid, reply_value};
  end

  always_ff @(posedge clk) begin
    if (config_valid) begin
      reply_fifo[reply_write] <= reply_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      reply_read <= '0;
      reply_write <= '0;
      reply_count <= '0;
    end else begin
      if (config_valid) begin
        reply_write <= reply_write + 1'b1;
      end
      if (reply_pop) begin
        reply_read <= reply_read + 1'b1;
      end
      reply_count <= reply_count + 3'(config_valid) - 3'(reply_pop);
    end
  end

  // room for the beat in flight and one more
  assign config_ready = reply_count + 3'(config_valid) < 3'(REPLY_DEPTH);

  assign reply_valid = reply_count != 3'd0;
  assign reply_head = reply_fifo[reply_read];
  assign reply_data = {reply_head[63:0], 35'd0, reply_head[64 +: 5], 5'd0, reply_head[69 +: 3], reply_head[72 +: 8], 4'd0, reply_head[80 +: 4]};

  assert property (@(posedge clk) disable iff (!rst_n_sync) config_valid |-> reply_count < 3'(REPLY_DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n_sync) reply_pop |-> reply_valid);

endmodule
