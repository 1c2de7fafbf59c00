// Asynchronous FIFO with Gray-coded pointers and two-flop pointer synchronizers.
// The entries are flops in the write domain, and the read side reads them through a
// mux selected by its own pointer, so a word crosses only after its pointer has been
// synchronized. Each side has a clear and an up input from the crossing's reset
// handshake, which stops a side's transfers before its clear and clears the far end
// first, so that neither side ever sees a half-cleared pointer.
module async_fifo #(
  parameter int WIDTH     = 8,
  parameter int ADDR_BITS = 2
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_up,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_empty,

  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_up,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 1 << ADDR_BITS;
  localparam logic [ADDR_BITS:0] FULL_COUNT = (ADDR_BITS+1)'(DEPTH);

  function automatic logic [ADDR_BITS:0] to_gray(input logic [ADDR_BITS:0] value);
    to_gray = value ^ (value >> 1);
  endfunction

  function automatic logic [ADDR_BITS:0] from_gray(input logic [ADDR_BITS:0] value);
    for (int bit_index = 0; bit_index <= ADDR_BITS; bit_index++)
      from_gray[bit_index] = ^(value >> bit_index);
  endfunction

  logic [ADDR_BITS:0]   read_count;
  logic [ADDR_BITS:0]   read_gray;
  logic [ADDR_BITS:0]   write_gray_rsync;
  logic                 pop;

  // write side
  logic [ADDR_BITS:0]   write_count;
  logic [ADDR_BITS:0]   write_gray;
  logic [ADDR_BITS:0]   read_gray_wsync;
  logic [ADDR_BITS:0]   read_count_w;
  logic [ADDR_BITS:0]   write_used;
  logic [WIDTH-1:0]     entry [DEPTH];
  logic                 push;

  bit_sync #(.WIDTH(ADDR_BITS + 1)) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_wsync)
  );

  assign read_count_w = from_gray(read_gray_wsync);
  assign write_used   = write_count - read_count_w;
  assign write_ready  = write_up && (write_used != FULL_COUNT);
  assign write_empty  = write_up && (write_used == '0);
  assign push         = write_valid && write_ready;

  always_ff @(posedge write_clk or negedge write_rst_n)
    if (!write_rst_n) begin
      write_count <= '0;
      write_gray  <= '0;
    end else if (push) begin
      write_count <= write_count + 1'b1;
      write_gray  <= to_gray(write_count + 1'b1);
    end

  always_ff @(posedge write_clk)
    if (push)
      entry[write_count[ADDR_BITS-1:0]] <= write_data;

  // read side

  bit_sync #(.WIDTH(ADDR_BITS + 1)) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_rsync)
  );

  assign read_valid = read_up && (read_gray != write_gray_rsync);
  assign read_data  = entry[read_count[ADDR_BITS-1:0]];
  assign pop        = read_valid && read_ready;

  always_ff @(posedge read_clk or negedge read_rst_n)
    if (!read_rst_n) begin
      read_count <= '0;
      read_gray  <= '0;
    end else if (pop) begin
      read_count <= read_count + 1'b1;
      read_gray  <= to_gray(read_count + 1'b1);
    end

  // Published entries hold still until the write side has seen them released. The
  // crossing constraints drop hold checks on the read mux and bound its delay on the
  // strength of this.
  logic [DEPTH-1:0] published;

  always_comb
    for (int index = 0; index < DEPTH; index++)
      published[index] = {1'b0, ADDR_BITS'(index) - read_count_w[ADDR_BITS-1:0]} < write_used;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry_check
    always_ff @(posedge write_clk)
      if (write_up && $past(write_up) && $past(published[index]))
        assert (entry[index] == $past(entry[index]));
  end

endmodule
