// Value that a synchronizer's first flop captures, with metastability
module late_sample #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // A bit that has changed since the clock last toggled, so within half a cycle before the rising
  // edge, may be captured at either value. It then reaches the flop a cycle late, on time, or as a
  // caught glitch. An older change has settled by the edge. Before the first toggle every bit
  // counts as changed, since its history is unknown.
  (* anyseq *) logic [WIDTH-1:0] pick;
  logic             clk_before = 1'b0;
  logic [WIDTH-1:0] d_before;
  logic [WIDTH-1:0] moved_before = '1;

  wire [WIDTH-1:0] moved = (clk != clk_before ? '0 : moved_before) | (d ^ d_before);

  assign q = (moved & pick) | (~moved & d);

  always @($global_clock) begin
    clk_before   <= clk;
    d_before     <= d;
    moved_before <= moved;
  end

endmodule
