// The first error of AXI_ERRORS[63:32] in the signals of the base layout that it joins. Register
// outputs come in as their QN nets, since the scan flops have no Q.
module sq_eco_first_error (
  input  logic         clk,
  input  logic         rst_n_sync,

  input  logic         completion_valid_n,
  input  logic         completion_error_n,
  input  logic [1:0]   completion_op_n,
  input  logic [3:0]   completion_tag_n,
  input  logic [15:0]  entry_ring_n,
  input  logic [367:0] entry_page_n,

  input  logic [1:0]   config_kind_n,
  input  logic [3:0]   config_op_n,
  input  logic [15:0]  config_address_n,
  input  logic [31:0]  reply_high,
  output logic [31:0]  reply_high_new
);

  logic         completion_valid;
  logic         completion_error;
  logic [1:0]   completion_op;
  logic [3:0]   completion_tag;
  logic [15:0]  entry_ring;
  logic [22:0]  entry_page [16];
  logic         axi_error_pulse;
  logic         completion_ring;
  logic [22:0]  completion_page;
  logic [2:0]   completion_kind;
  logic [31:0]  first_error;
  logic         read_axi_errors;

  assign completion_valid = ~completion_valid_n;
  assign completion_error = ~completion_error_n;
  assign completion_op = ~completion_op_n;
  assign completion_tag = ~completion_tag_n;
  assign entry_ring = ~entry_ring_n;

  // entry_page_n holds address bits [33:11] of tag t at [23t+22:23t]
  always_comb begin
    for (int t = 0; t < 16; t++) begin
      entry_page[t] = ~entry_page_n[23*t +: 23];
    end
  end

  // u_order: the first completion with an error since reset
  assign axi_error_pulse = completion_valid & completion_error;
  assign completion_ring = entry_ring[completion_tag];
  assign completion_page = entry_page[completion_tag];
  assign completion_kind = {completion_op[1] & completion_ring, completion_op[1] & ~completion_ring, completion_op[0]};

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      first_error <= '0;
    end else if (axi_error_pulse && !first_error[31]) begin
      first_error <= {1'b1, ^completion_op, completion_kind, completion_tag, completion_page};
    end
  end

  // u_config: a read of AXI_ERRORS (0x0017) replies with the field in [63:32], where the base
  // reply holds 0
  assign read_axi_errors = config_kind_n == 2'b11 && config_op_n == 4'b1101 && config_address_n == 16'hffe8;
  assign reply_high_new = reply_high | (read_axi_errors ? first_error : 32'd0);

endmodule
