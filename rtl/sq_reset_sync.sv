module sq_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync,
  output logic ingress_rst_n,
  output logic egress_rst_n,
  output logic axi_rst_n
);

  logic first_stage;
  logic second_stage;
  logic test_mode_n;
  logic bypass_term;
  logic sync_term;

  // one two-stage chain: the first stage feeds only the second
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Scan and bist drive the reset straight from the port. The select is built of kit cells, so
  // that synthesis keeps rst_n behind an AND gate that test_mode low closes; a merged mux with a
  // consensus term would leave rst_n a path to the registers with test_mode held low.
  assign test_mode_n = ~test_mode;

  AND2x2_ASAP7_75t_R u_bypass_and (
    .A (test_mode),
    .B (rst_n),
    .Y (bypass_term)
  );

  AND2x2_ASAP7_75t_R u_sync_and (
    .A (test_mode_n),
    .B (second_stage),
    .Y (sync_term)
  );

  OR2x2_ASAP7_75t_R u_select_or (
    .A (bypass_term),
    .B (sync_term),
    .Y (rst_n_sync)
  );

  // The port groups gate their valid and ready outputs with the second stage itself, which is not
  // bypassed in test mode, so rst_n reaches no output but through its asynchronous clear, and each
  // port opens in the same cycle as the logic behind it leaves reset.
  assign ingress_rst_n = second_stage;
  assign egress_rst_n = second_stage;
  assign axi_rst_n = second_stage;

endmodule
