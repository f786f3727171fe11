module sq_mbist (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        run_async,
  output logic        bist_en,
  output logic        bist_req,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_check,
  output logic        bist_clear,
  input  logic [12:0] bist_fail,
  input  logic        region_powered,
  input  logic        power_settled,
  output logic [15:0] status,
  output logic        map_clear_start
);

  // march c- elements: w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       run;
  logic       run_seen;
  logic       start_waiting;
  logic       start;
  logic       stop;
  logic       running;
  logic       done;
  logic       draining;
  logic [1:0] drain_count;
  logic [2:0] element;
  logic       second;
  logic [7:0] address;
  logic       descending;
  logic       two_ops;
  logic       element_end;
  logic       op_write;
  logic       op_value;

  sq_sync #(
    .WIDTH (1)
  ) u_run_sync (
    .clk      (clk),
    .rst_n    (rst_n_sync),
    .async_in (run_async),
    .sync_out (run)
  );

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      run_seen <= 1'b0;
    end else begin
      run_seen <= run;
    end
  end

  // A rise of the run bit starts the march only once the region is powered, or held off by the request.
  // While it powers up, its macro wrappers are still in reset and would lose the first writes and the clear.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      start_waiting <= 1'b0;
    end else begin
      start_waiting <= run & ~start & (start_waiting | ~run_seen);
    end
  end

  assign start = run & (~run_seen | start_waiting) & power_settled;
  assign stop = ~run & run_seen;

  // current operation
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign two_ops = (element != 3'd0) & (element != LAST_ELEMENT);
  assign element_end = descending ? (address == 8'd0) : (address == 8'd255);
  assign op_write = (element == 3'd0) | second;
  assign op_value = (element == 3'd0 || element == LAST_ELEMENT) ? 1'b0 : ~(element[0] ^ second);

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      running <= 1'b0;
      done <= 1'b0;
      element <= '0;
      second <= 1'b0;
      address <= '0;
    end else if (start) begin
      running <= 1'b1;
      done <= 1'b0;
      element <= '0;
      second <= 1'b0;
      address <= '0;
    end else if (stop) begin
      running <= 1'b0;
    end else if (running) begin
      if (two_ops && !second) begin
        second <= 1'b1;
      end else if (!element_end) begin
        second <= 1'b0;
        address <= descending ? address - 8'd1 : address + 8'd1;
      end else if (element != LAST_ELEMENT) begin
        second <= 1'b0;
        element <= element + 3'd1;
        address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
      end else begin
        running <= 1'b0;
      end
    end else if (draining && drain_count == 2'd3) begin
      done <= 1'b1;
    end
  end

  // done waits for the wrappers' compare of the last read
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      draining <= 1'b0;
      drain_count <= '0;
    end else if (start || stop) begin
      draining <= 1'b0;
      drain_count <= '0;
    end else if (running && element == LAST_ELEMENT && element_end) begin
      draining <= 1'b1;
      drain_count <= '0;
    end else if (draining && drain_count != 2'd3) begin
      drain_count <= drain_count + 2'd1;
    end else begin
      draining <= 1'b0;
    end
  end

  // broadcast registers
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      bist_en <= 1'b0;
      bist_req <= 1'b0;
      bist_we <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
      bist_check <= 1'b0;
      bist_clear <= 1'b0;
      map_clear_start <= 1'b0;
    end else begin
      bist_en <= run;
      bist_req <= running & ~stop & ~start;
      bist_we <= op_write;
      bist_addr <= address;
      bist_data <= op_value;
      bist_check <= running & ~op_write;
      bist_clear <= start;
      map_clear_start <= stop;
    end
  end

  // status toward the tap comes from registers only, and the region's macros count as failing while it is off
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      status <= '0;
    end else begin
      status <= {bist_fail[12:11] | {2{~region_powered}}, bist_fail[10:0], region_powered, running, done};
    end
  end

endmodule
