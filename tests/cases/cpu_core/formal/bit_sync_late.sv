// bit_sync whose first flops may capture a changing input late
module bit_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] captured;

  late_sample #(.WIDTH(WIDTH)) u_sample (.clk(clk), .d(d), .q(captured));

  bit_sync_rtl #(.WIDTH(WIDTH)) u_sync (.clk(clk), .rst_n(rst_n), .d(captured), .q(q));

endmodule
