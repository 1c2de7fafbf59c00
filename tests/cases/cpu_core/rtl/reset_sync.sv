// Reset synchronizer: the reset input passes two flops, so the domain enters and leaves reset on its own clock
module reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic stage_n;

  always_ff @(posedge clk) begin
    stage_n <= arst_n;
    rst_n   <= stage_n;
  end

endmodule
