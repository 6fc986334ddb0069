// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_out
);

  logic stage_first;
  logic stage_second;

  // Assert and release on clock edges
  always_ff @(posedge clk) begin
    stage_first <= ~reset_n_in;
    stage_second <= stage_first;
  end

  assign reset_out = stage_second;

endmodule
