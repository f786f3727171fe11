module sq_page_buffer
  import sq_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n_sync,

  // egress read, first on its bank
  input  logic                          egress_read,
  input  logic [1:0]                    egress_bank,
  input  logic [ROW_BITS-1:0]           egress_row,

  // ingress write, second
  input  logic                          ingress_write,
  input  logic [1:0]                    ingress_bank,
  input  logic [ROW_BITS-1:0]           ingress_row,
  input  logic [BEAT_WIDTH-1:0]         ingress_data,

  // refill writes, third, one register per bank
  input  logic [BANKS-1:0]              refill_request,
  input  logic [BANKS*ROW_BITS-1:0]     refill_row,
  input  logic [BANKS*BEAT_WIDTH-1:0]   refill_data,
  output logic [BANKS-1:0]              refill_grant,

  // spill read, last; granted unless another unit takes the bank
  input  logic                          spill_read,
  input  logic [1:0]                    spill_bank,
  input  logic [ROW_BITS-1:0]           spill_row,
  output logic                          spill_grant,

  // bank output registers
  output logic [BANKS*BEAT_WIDTH-1:0]   bank_rdata,

  // memory bist
  input  logic                          bist_en,
  input  logic                          bist_req,
  input  logic                          bist_we,
  input  logic [7:0]                    bist_addr,
  input  logic                          bist_data,
  input  logic                          bist_check,
  input  logic                          bist_clear,
  output logic [2*BANKS-1:0]            bist_fail
);

  logic [BANKS-1:0] spill_hits;

  assign spill_grant = |spill_hits;

  for (genvar b = 0; b < BANKS; b++) begin : u_bank
    logic                  egress_hit;
    logic                  ingress_hit;
    logic                  spill_hit;
    logic                  request;
    logic                  write;
    logic [ROW_BITS-1:0]   row;
    logic [BEAT_WIDTH-1:0] data;

    assign egress_hit = egress_read && egress_bank == 2'(b);
    assign ingress_hit = ingress_write && ingress_bank == 2'(b) && !egress_hit;
    assign refill_grant[b] = refill_request[b] && !egress_hit && !ingress_hit;
    assign spill_hit = spill_read && spill_bank == 2'(b) && !egress_hit && !ingress_hit && !refill_request[b];

    assign spill_hits[b] = spill_hit;
    assign request = egress_hit || ingress_hit || refill_grant[b] || spill_hit;
    assign write = ingress_hit || refill_grant[b];

    always_comb begin
      row = spill_row;
      data = refill_data[b*BEAT_WIDTH +: BEAT_WIDTH];
      if (egress_hit) begin
        row = egress_row;
      end else if (ingress_hit) begin
        row = ingress_row;
        data = ingress_data;
      end else if (refill_request[b]) begin
        row = refill_row[b*ROW_BITS +: ROW_BITS];
      end
    end

    sq_sram_256x128 #(
      .OUT_REG (1)
    ) u_low (
      .clk        (clk),
      .rst_n_sync (rst_n_sync),
      .req        (request),
      .we         (write),
      .addr       (row),
      .wdata      (data[127:0]),
      .rdata      (bank_rdata[b*BEAT_WIDTH +: 128]),
      .bist_en    (bist_en),
      .bist_req   (bist_req),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data),
      .bist_check (bist_check),
      .bist_clear (bist_clear),
      .bist_fail  (bist_fail[2*b])
    );

    sq_sram_256x128 #(
      .OUT_REG (1)
    ) u_high (
      .clk        (clk),
      .rst_n_sync (rst_n_sync),
      .req        (request),
      .we         (write),
      .addr       (row),
      .wdata      (data[255:128]),
      .rdata      (bank_rdata[b*BEAT_WIDTH + 128 +: 128]),
      .bist_en    (bist_en),
      .bist_req   (bist_req),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data),
      .bist_check (bist_check),
      .bist_clear (bist_clear),
      .bist_fail  (bist_fail[2*b+1])
    );

    assert property (@(posedge clk) disable iff (!rst_n_sync) !(ingress_write && ingress_bank == 2'(b) && egress_hit));
  end

endmodule
