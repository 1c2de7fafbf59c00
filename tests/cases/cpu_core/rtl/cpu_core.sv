// Test CPU block: the pipeline with its two caches on the core clock, which the clock
// mux takes from clk_core or clk_bus, the bus interface on clk_bus and the debug unit
// on clk_dbg. Requests and line data cross between core and bus through two
// asynchronous FIFOs, and debug requests cross by a four-phase handshake. Each domain
// takes its reset through a synchronizer on its own clock, and a reset handshake on each
// crossing takes the link down and clears both ends whenever either domain is reset.
module cpu_core #(
  parameter int XLEN       = 64,
  parameter int NREG       = 32,
  parameter int WAYS       = 2,
  parameter int SETS       = 64,
  parameter int LINE_WORDS = 4,
  parameter int MUL_STAGES = 3,
  parameter int REQUEST_FIFO_BITS = 2
) (
  input  logic              clk_core,
  input  logic              clk_bus,
  input  logic              clk_dbg,
  input  logic              clk_sel,
  input  logic              rst_core_n,
  input  logic              rst_bus_n,
  input  logic              rst_dbg_n,

  output logic              bus_req_valid,
  input  logic              bus_req_ready,
  output logic              bus_req_write,
  output logic [31:0]       bus_req_addr,
  output logic [XLEN-1:0]   bus_req_wdata,
  output logic [XLEN/8-1:0] bus_req_wstrb,
  input  logic              bus_rsp_valid,
  input  logic [XLEN-1:0]   bus_rsp_data,
  input  logic              bus_rsp_last,

  input  logic              dbg_req_valid,
  output logic              dbg_req_ready,
  input  logic [2:0]        dbg_req_op,
  input  logic [31:0]       dbg_req_addr,
  input  logic [XLEN-1:0]   dbg_req_wdata,
  output logic              dbg_rsp_valid,
  output logic [XLEN-1:0]   dbg_rsp_data,
  output logic              dbg_halted
);

  localparam int WAY_BITS     = (WAYS > 1) ? $clog2(WAYS) : 1;
  localparam int WORD_BITS    = (LINE_WORDS > 1) ? $clog2(LINE_WORDS) : 1;
  localparam int STRB         = XLEN / 8;
  localparam int REQUEST_BITS = 1 + 32 + XLEN + STRB;
  localparam int LINE_ADDR    = (LINE_WORDS > 1) ? $clog2(LINE_WORDS) : 1;

  //--------------------------------------------------------------------------
  // clocks and resets

  logic clk_cpu;
  logic core_rst_n;
  logic bus_rst_n;
  logic dbg_rst_n;
  logic bus_link_up;
  logic bus_link_clear_n;
  logic bus_side_up;
  logic bus_side_clear_n;
  logic dbg_link_up;
  logic dbg_link_clear_n;
  logic dbg_side_up;
  logic dbg_side_clear_n;

  clock_mux u_clock_mux (
    .clk_func (clk_core),
    .clk_bus  (clk_bus),
    .select   (clk_sel),
    .clk_out  (clk_cpu)
  );

  reset_sync u_core_reset (.clk(clk_cpu), .arst_n(rst_core_n), .rst_n(core_rst_n));
  reset_sync u_bus_reset  (.clk(clk_bus), .arst_n(rst_bus_n),  .rst_n(bus_rst_n));
  reset_sync u_dbg_reset  (.clk(clk_dbg), .arst_n(rst_dbg_n),  .rst_n(dbg_rst_n));

  link_reset u_bus_link (
    .main_clk     (clk_cpu),
    .main_rst_n   (core_rst_n),
    .main_up      (bus_link_up),
    .main_clear_n (bus_link_clear_n),
    .far_clk      (clk_bus),
    .far_rst_n    (bus_rst_n),
    .far_up       (bus_side_up),
    .far_clear_n  (bus_side_clear_n)
  );

  link_reset u_dbg_link (
    .main_clk     (clk_cpu),
    .main_rst_n   (core_rst_n),
    .main_up      (dbg_link_up),
    .main_clear_n (dbg_link_clear_n),
    .far_clk      (clk_dbg),
    .far_rst_n    (dbg_rst_n),
    .far_up       (dbg_side_up),
    .far_clear_n  (dbg_side_clear_n)
  );

  //--------------------------------------------------------------------------
  // pipeline and caches

  logic [31:0]          inst_read_addr;
  logic                 inst_read_done;
  logic [31:0]          inst_check_addr;
  logic                 inst_hit;
  logic [XLEN-1:0]      inst_word;
  logic                 inst_touch;
  logic                 inst_line_request;
  logic [31:0]          inst_line_addr;
  logic                 data_read;
  logic [31:0]          data_read_addr;
  logic                 data_read_done;
  logic [31:0]          data_check_addr;
  logic                 data_hit;
  logic [WAY_BITS-1:0]  data_hit_way;
  logic [XLEN-1:0]      data_word;
  logic                 data_touch;
  logic                 data_store;
  logic [WAY_BITS-1:0]  data_store_way;
  logic [XLEN-1:0]      data_store_word;
  logic                 data_line_request;
  logic [31:0]          data_line_addr;
  logic                 store_valid;
  logic                 store_ready;
  logic [31:0]          store_addr;
  logic [XLEN-1:0]      store_data;
  logic [STRB-1:0]      store_strb;
  logic                 inst_fill;
  logic                 data_fill;
  logic [31:0]          fill_addr;
  logic [WORD_BITS-1:0] fill_word;
  logic [XLEN-1:0]      fill_data;
  logic                 fill_last;
  logic                 halt, resume, step, execute, execute_done, halted;
  logic [2:0]           execute_op;
  logic [31:0]          execute_addr, pc;
  logic [XLEN-1:0]      execute_wdata, execute_data;

  cpu_pipeline #(
    .XLEN(XLEN), .NREG(NREG), .WAYS(WAYS), .LINE_WORDS(LINE_WORDS), .MUL_STAGES(MUL_STAGES)
  ) u_pipeline (
    .clk               (clk_cpu),
    .rst_n             (core_rst_n),
    .inst_read_addr    (inst_read_addr),
    .inst_read_done    (inst_read_done),
    .inst_check_addr   (inst_check_addr),
    .inst_hit          (inst_hit),
    .inst_word         (inst_word),
    .inst_touch        (inst_touch),
    .inst_line_request (inst_line_request),
    .inst_line_addr    (inst_line_addr),
    .inst_fill_done    (inst_fill && fill_last),
    .data_read         (data_read),
    .data_read_addr    (data_read_addr),
    .data_read_done    (data_read_done),
    .data_check_addr   (data_check_addr),
    .data_hit          (data_hit),
    .data_hit_way      (data_hit_way),
    .data_word         (data_word),
    .data_touch        (data_touch),
    .data_store        (data_store),
    .data_store_way    (data_store_way),
    .data_store_word   (data_store_word),
    .data_line_request (data_line_request),
    .data_line_addr    (data_line_addr),
    .data_fill_done    (data_fill && fill_last),
    .store_valid       (store_valid),
    .store_ready       (store_ready),
    .store_addr        (store_addr),
    .store_data        (store_data),
    .store_strb        (store_strb),
    .halt              (halt),
    .resume            (resume),
    .step              (step),
    .execute           (execute),
    .execute_op        (execute_op),
    .execute_addr      (execute_addr),
    .execute_wdata     (execute_wdata),
    .halted            (halted),
    .pc                (pc),
    .execute_done      (execute_done),
    .execute_data      (execute_data)
  );

  cache_array #(
    .XLEN(XLEN), .WAYS(WAYS), .SETS(SETS), .LINE_WORDS(LINE_WORDS)
  ) u_icache (
    .clk          (clk_cpu),
    .rst_n        (core_rst_n),
    .read_enable  (1'b1),
    .read_addr    (inst_read_addr),
    .read_done    (inst_read_done),
    .check_addr   (inst_check_addr),
    .hit          (inst_hit),
    .hit_way      (),
    .hit_data     (inst_word),
    .touch        (inst_touch),
    .store_enable (1'b0),
    .store_way    ('0),
    .store_addr   ('0),
    .store_data   ('0),
    .fill_enable  (inst_fill),
    .fill_addr    (fill_addr),
    .fill_word    (fill_word),
    .fill_data    (fill_data),
    .fill_last    (fill_last)
  );

  cache_array #(
    .XLEN(XLEN), .WAYS(WAYS), .SETS(SETS), .LINE_WORDS(LINE_WORDS)
  ) u_dcache (
    .clk          (clk_cpu),
    .rst_n        (core_rst_n),
    .read_enable  (data_read),
    .read_addr    (data_read_addr),
    .read_done    (data_read_done),
    .check_addr   (data_check_addr),
    .hit          (data_hit),
    .hit_way      (data_hit_way),
    .hit_data     (data_word),
    .touch        (data_touch),
    .store_enable (data_store),
    .store_way    (data_store_way),
    .store_addr   (data_check_addr),
    .store_data   (data_store_word),
    .fill_enable  (data_fill),
    .fill_addr    (fill_addr),
    .fill_word    (fill_word),
    .fill_data    (fill_data),
    .fill_last    (fill_last)
  );

  //--------------------------------------------------------------------------
  // request path to the bus

  logic                 request_valid;
  logic                 request_ready;
  logic                 request_write;
  logic [31:0]          request_addr;
  logic [XLEN-1:0]      request_wdata;
  logic [STRB-1:0]      request_wstrb;
  logic                 beat_valid;
  logic                 beat_ready;
  logic [XLEN-1:0]      beat_data;

  memory_port #(.XLEN(XLEN), .LINE_WORDS(LINE_WORDS)) u_memory_port (
    .clk               (clk_cpu),
    .rst_n             (core_rst_n),
    .link_up           (bus_link_up),
    .inst_line_request (inst_line_request),
    .inst_line_addr    (inst_line_addr),
    .data_line_request (data_line_request),
    .data_line_addr    (data_line_addr),
    .store_valid       (store_valid),
    .store_ready       (store_ready),
    .store_addr        (store_addr),
    .store_data        (store_data),
    .store_strb        (store_strb),
    .inst_fill         (inst_fill),
    .data_fill         (data_fill),
    .fill_addr         (fill_addr),
    .fill_word         (fill_word),
    .fill_data         (fill_data),
    .fill_last         (fill_last),
    .request_valid     (request_valid),
    .request_ready     (request_ready),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .request_wstrb     (request_wstrb),
    .beat_valid        (beat_valid),
    .beat_ready        (beat_ready),
    .beat_data         (beat_data)
  );

  logic                    bus_request_valid;
  logic                    bus_request_ready;
  logic [REQUEST_BITS-1:0] bus_request;
  logic                    bus_beat_valid;
  logic                    bus_beat_room;
  logic [XLEN-1:0]         bus_beat_data;

  async_fifo #(.WIDTH(REQUEST_BITS), .ADDR_BITS(REQUEST_FIFO_BITS)) u_request_fifo (
    .write_clk   (clk_cpu),
    .write_rst_n (bus_link_clear_n),
    .write_up    (bus_link_up),
    .write_valid (request_valid),
    .write_ready (request_ready),
    .write_data  ({request_write, request_addr, request_wdata, request_wstrb}),
    .write_empty (),
    .read_clk    (clk_bus),
    .read_rst_n  (bus_side_clear_n),
    .read_up     (bus_side_up),
    .read_valid  (bus_request_valid),
    .read_ready  (bus_request_ready),
    .read_data   (bus_request)
  );

  // Sized for one whole line, which is all the bus side lets be open.
  async_fifo #(.WIDTH(XLEN), .ADDR_BITS(LINE_ADDR)) u_response_fifo (
    .write_clk   (clk_bus),
    .write_rst_n (bus_side_clear_n),
    .write_up    (bus_side_up),
    .write_valid (bus_beat_valid),
    .write_ready (),
    .write_data  (bus_beat_data),
    .write_empty (bus_beat_room),
    .read_clk    (clk_cpu),
    .read_rst_n  (bus_link_clear_n),
    .read_up     (bus_link_up),
    .read_valid  (beat_valid),
    .read_ready  (beat_ready),
    .read_data   (beat_data)
  );

  bus_interface #(.XLEN(XLEN)) u_bus_interface (
    .clk           (clk_bus),
    .rst_n         (bus_rst_n),
    .link_rst_n    (bus_side_clear_n),
    .fifo_valid    (bus_request_valid),
    .fifo_ready    (bus_request_ready),
    .fifo_write    (bus_request[REQUEST_BITS-1]),
    .fifo_addr     (bus_request[XLEN+STRB +: 32]),
    .fifo_wdata    (bus_request[STRB +: XLEN]),
    .fifo_wstrb    (bus_request[STRB-1:0]),
    .beat_valid    (bus_beat_valid),
    .beat_room     (bus_beat_room),
    .beat_data     (bus_beat_data),
    .bus_req_valid (bus_req_valid),
    .bus_req_ready (bus_req_ready),
    .bus_req_write (bus_req_write),
    .bus_req_addr  (bus_req_addr),
    .bus_req_wdata (bus_req_wdata),
    .bus_req_wstrb (bus_req_wstrb),
    .bus_rsp_valid (bus_rsp_valid),
    .bus_rsp_data  (bus_rsp_data),
    .bus_rsp_last  (bus_rsp_last)
  );

  //--------------------------------------------------------------------------
  // debug

  logic            request;
  logic [2:0]      request_op;
  logic [31:0]     request_addr_dbg;
  logic [XLEN-1:0] request_wdata_dbg;
  logic            acknowledge;
  logic [XLEN-1:0] answer;

  debug_unit #(.XLEN(XLEN)) u_debug_unit (
    .clk           (clk_dbg),
    .rst_n         (dbg_rst_n),
    .link_up       (dbg_side_up),
    .link_rst_n    (dbg_side_clear_n),
    .dbg_req_valid (dbg_req_valid),
    .dbg_req_ready (dbg_req_ready),
    .dbg_req_op    (dbg_req_op),
    .dbg_req_addr  (dbg_req_addr),
    .dbg_req_wdata (dbg_req_wdata),
    .dbg_rsp_valid (dbg_rsp_valid),
    .dbg_rsp_data  (dbg_rsp_data),
    .request       (request),
    .request_op    (request_op),
    .request_addr  (request_addr_dbg),
    .request_wdata (request_wdata_dbg),
    .acknowledge   (acknowledge),
    .answer        (answer)
  );

  debug_target #(.XLEN(XLEN)) u_debug_target (
    .clk           (clk_cpu),
    .rst_n         (core_rst_n),
    .link_up       (dbg_link_up),
    .link_rst_n    (dbg_link_clear_n),
    .request       (request),
    .request_op    (request_op),
    .request_addr  (request_addr_dbg),
    .request_wdata (request_wdata_dbg),
    .acknowledge   (acknowledge),
    .answer        (answer),
    .halted        (halted),
    .pc            (pc),
    .halt          (halt),
    .resume        (resume),
    .step          (step),
    .execute       (execute),
    .execute_op    (execute_op),
    .execute_addr  (execute_addr),
    .execute_wdata (execute_wdata),
    .execute_done  (execute_done),
    .execute_data  (execute_data)
  );

  bit_sync u_halted_sync (
    .clk   (clk_dbg),
    .rst_n (dbg_rst_n),
    .d     (halted),
    .q     (dbg_halted)
  );

endmodule
