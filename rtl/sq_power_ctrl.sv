module sq_power_ctrl (
  input  logic clk,
  input  logic rst_n_sync,
  input  logic test_mode,
  input  logic pwr_req_in,
  output logic pwr_ack,
  output logic drain,
  input  logic engine_idle,
  input  logic region_busy_clamped,
  output logic iso_en,
  output logic iso_state,
  output logic region_clk_en,
  output logic region_rst_n,
  output logic region_powered,
  output logic power_settled
);

  typedef enum logic [2:0] {
    OFF,
    WAKE,
    RELEASE,
    ON,
    DRAIN,
    STOP
  } state_t;

  state_t     state;
  state_t     state_next;
  logic       request;
  logic [3:0] wake_count;
  logic [1:0] quiet_count;
  logic       quiet;
  logic       region_busy_seen;

  // the region's busy flag comes through its clamp from the far side of the region, so it is registered
  // here first
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      region_busy_seen <= 1'b0;
    end else begin
      region_busy_seen <= region_busy_clamped;
    end
  end

  assign quiet = engine_idle & ~region_busy_seen;

  // the request is sampled even in reset, so that the acknowledge can follow it there
  always_ff @(posedge clk) begin
    request <= pwr_req_in;
  end

  always_comb begin
    state_next = state;
    case (state)
      OFF: begin
        if (!request) begin
          state_next = WAKE;
        end
      end
      WAKE: begin
        if (wake_count == 4'd15) begin
          state_next = RELEASE;
        end
      end
      RELEASE: begin
        state_next = ON;
      end
      ON: begin
        if (request) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (!request) begin
          state_next = ON;
        end else if (quiet && quiet_count == 2'd3) begin
          state_next = STOP;
        end
      end
      STOP: begin
        state_next = OFF;
      end
      default: begin
        state_next = OFF;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      state <= OFF;
    end else begin
      state <= state_next;
    end
  end

  // region clocked 16 cycles in reset
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      wake_count <= '0;
    end else if (state == WAKE) begin
      wake_count <= wake_count + 4'd1;
    end else begin
      wake_count <= '0;
    end
  end

  // the drained block must stay idle for four cycles, to cover the two-cycle lag of the busy flag
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      quiet_count <= '0;
    end else if (state == DRAIN && quiet && quiet_count != 2'd3) begin
      quiet_count <= quiet_count + 2'd1;
    end else if (!quiet || state != DRAIN) begin
      quiet_count <= '0;
    end
  end

  // isolation first, then clock and reset
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      iso_state <= 1'b1;
      region_clk_en <= 1'b0;
      region_rst_n <= 1'b0;
      region_powered <= 1'b0;
      drain <= 1'b1;
    end else begin
      if (state == DRAIN && state_next == STOP) begin
        iso_state <= 1'b1;
        region_powered <= 1'b0;
      end else if (state == RELEASE) begin
        iso_state <= 1'b0;
        region_powered <= 1'b1;
      end
      if (state == STOP) begin
        region_clk_en <= 1'b0;
        region_rst_n <= 1'b0;
      end else if (state == OFF && state_next == WAKE) begin
        region_clk_en <= 1'b1;
      end else if (state == WAKE && state_next == RELEASE) begin
        region_rst_n <= 1'b1;
      end
      drain <= state_next != ON;
    end
  end

  // acknowledge, which follows the request in reset and rises with it while the region is off
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      pwr_ack <= request;
    end else if (state == STOP || (state == OFF && request)) begin
      pwr_ack <= 1'b1;
    end else if (state == RELEASE) begin
      pwr_ack <= 1'b0;
    end
  end

  assign iso_en = iso_state & ~test_mode;

  // powered and running, or held off by the request
  assign power_settled = state == ON || (state == OFF && request);

  a_reset_with_clock: assert property (@(posedge clk) disable iff (!rst_n_sync) region_rst_n |-> region_clk_en);
  a_ack_when_isolated: assert property (@(posedge clk) disable iff (!rst_n_sync) pwr_ack |-> iso_state);
  a_open_when_running: assert property (@(posedge clk) disable iff (!rst_n_sync) !iso_state |-> region_rst_n && region_clk_en);

endmodule
