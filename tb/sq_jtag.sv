module sq_jtag (
  output logic tck,
  output logic tms,
  output logic tdi,
  output logic trst_n,
  input  logic tdo
);

  realtime half_period = 20.0;
  realtime capture_time;
  bit in_reset_state = 1;

  initial begin
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b1;
  end

  // one TCK cycle: TMS and TDI change while TCK is low, TDO is sampled at the rising edge
  task automatic cycle(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(half_period);
    tdo_value = tdo;
    tck = 1'b1;
    #(half_period);
    tck = 1'b0;
  endtask

  task automatic step(input logic tms_value);
    logic unused;
    cycle(tms_value, 1'b0, unused);
  endtask

  // after a TAP reset the first TCK cycle leaves Test-Logic-Reset
  task automatic leave_reset();
    if (in_reset_state)
      step(1'b0);
    in_reset_state = 0;
  endtask

  task automatic reset_by_tms();
    repeat (5) step(1'b1);
    step(1'b0);
  endtask

  task automatic assert_trst(input realtime hold);
    trst_n = 1'b0;
    in_reset_state = 1;
    #(hold);
  endtask

  task automatic release_trst();
    trst_n = 1'b1;
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic ir_scan(input logic [3:0] instruction, output logic [3:0] captured);
    logic bit_out;
    leave_reset();
    step(1'b1);
    step(1'b1);
    step(1'b0);
    step(1'b0);
    for (int i = 0; i < 4; i++) begin
      cycle(i == 3, instruction[i], bit_out);
      captured[i] = bit_out;
    end
    step(1'b1);
    step(1'b0);
  endtask

  task automatic dr_scan(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic bit_out;
    data_out = '0;
    leave_reset();
    step(1'b1);
    step(1'b0);
    capture_time = $realtime + half_period;
    step(1'b0);
    for (int i = 0; i < length; i++) begin
      cycle(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    step(1'b1);
    step(1'b0);
  endtask

  // the same scans, passing through the pause state after pause_at bits
  task automatic dr_scan_paused(input int length, input logic [63:0] data_in, input int pause_at,
                                output logic [63:0] data_out);
    logic bit_out;
    data_out = '0;
    leave_reset();
    step(1'b1);
    step(1'b0);
    step(1'b0);
    for (int i = 0; i < length; i++) begin
      cycle(i == pause_at - 1 || i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
      if (i == pause_at - 1) begin
        step(1'b0);
        step(1'b0);
        step(1'b1);
        step(1'b0);
      end
    end
    step(1'b1);
    step(1'b0);
  endtask

  task automatic ir_scan_paused(input logic [3:0] instruction, output logic [3:0] captured);
    logic bit_out;
    leave_reset();
    step(1'b1);
    step(1'b1);
    step(1'b0);
    step(1'b0);
    for (int i = 0; i < 4; i++) begin
      cycle(i == 1 || i == 3, instruction[i], bit_out);
      captured[i] = bit_out;
      if (i == 1) begin
        step(1'b0);
        step(1'b1);
        step(1'b0);
      end
    end
    step(1'b1);
    step(1'b0);
  endtask

endmodule
