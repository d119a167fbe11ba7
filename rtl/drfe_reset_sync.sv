// Reset synchronizer, asserted at once and released on the second clock edge.
module drfe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic meta;
  logic released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      released <= 1'b0;
    end else begin
      meta <= 1'b1;
      released <= meta;
    end
  end

  // The tester drives every reset of the domain from the port in test mode.
  assign rst_n_sync = test_mode ? rst_n : released;

endmodule
