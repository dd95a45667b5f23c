// Reset synchronizer

module mtf_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_n,
  output logic reset,
  output logic reset_early
);

  logic reset_n_early;
  logic reset_n_synced;

  // leave the reset through three stages
  mtf_sync #(.STAGES(2)) u_sync (
    .clk      (clk),
    .clear    (1'b0),
    .data_in  (reset_n),
    .data_out (reset_n_early)
  );

  always_ff @(posedge clk) begin
    reset_n_synced <= reset_n_early;
  end

  // Take the pin straight in test mode, so that the tester controls the reset
  assign reset = test_mode ? ~reset_n : ~reset_n_synced;

  // The early reset leads the reset by one cycle. Registered ready outputs use it, so that no
  // port accepts a beat in the first cycle of the reset.
  assign reset_early = test_mode ? ~reset_n : ~reset_n_early;

endmodule
