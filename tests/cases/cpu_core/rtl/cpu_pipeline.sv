// In-order RISC-V integer pipeline with fetch, decode, execute stages X1 to Xn (n is
// the multiplier depth, at least two) and writeback, so every instruction retires in
// order through one register file port. X1 runs the ALU, resolves branches and reads
// the data cache, X2 checks it, and only X2 ever stalls the stages behind it. Decode
// takes each operand from the youngest stage whose result is final, or waits for it.
module cpu_pipeline #(
  parameter int XLEN       = 64,
  parameter int NREG       = 32,
  parameter int WAYS       = 2,
  parameter int LINE_WORDS = 4,
  parameter int MUL_STAGES = 3,
  localparam int WAY_BITS  = (WAYS > 1) ? $clog2(WAYS) : 1
) (
  input  logic                clk,
  input  logic                rst_n,

  // instruction cache
  output logic [31:0]         inst_read_addr,
  input  logic                inst_read_done,
  output logic [31:0]         inst_check_addr,
  input  logic                inst_hit,
  input  logic [XLEN-1:0]     inst_word,
  output logic                inst_touch,
  output logic                inst_line_request,
  output logic [31:0]         inst_line_addr,
  input  logic                inst_fill_done,

  // data cache
  output logic                data_read,
  output logic [31:0]         data_read_addr,
  input  logic                data_read_done,
  output logic [31:0]         data_check_addr,
  input  logic                data_hit,
  input  logic [WAY_BITS-1:0] data_hit_way,
  input  logic [XLEN-1:0]     data_word,
  output logic                data_touch,
  output logic                data_store,
  output logic [WAY_BITS-1:0] data_store_way,
  output logic [XLEN-1:0]     data_store_word,
  output logic                data_line_request,
  output logic [31:0]         data_line_addr,
  input  logic                data_fill_done,

  // store path
  output logic                store_valid,
  input  logic                store_ready,
  output logic [31:0]         store_addr,
  output logic [XLEN-1:0]     store_data,
  output logic [XLEN/8-1:0]   store_strb,

  // run control
  input  logic                halt,
  input  logic                resume,
  input  logic                step,
  input  logic                execute,
  input  logic [2:0]          execute_op,
  input  logic [31:0]         execute_addr,
  input  logic [XLEN-1:0]     execute_wdata,
  output logic                halted,
  output logic [31:0]         pc,
  output logic                execute_done,
  output logic [XLEN-1:0]     execute_data
);

  localparam int STAGES     = (MUL_STAGES > 2) ? MUL_STAGES : 2;
  localparam int LAST       = STAGES + 1;
  localparam int RBITS      = $clog2(NREG);
  localparam int BYTE_BITS  = $clog2(XLEN / 8);
  localparam int LINE_BITS  = BYTE_BITS + ((LINE_WORDS > 1) ? $clog2(LINE_WORDS) : 0);
  localparam logic [2:0] WIDE_SIZE = (XLEN == 64) ? 3'b011 : 3'b010;
  localparam logic [6:0] FUNCT7_MUL = (MUL_STAGES > 0) ? 7'b0000001 : 7'b0000000;  // 0: a multiply is illegal
  localparam logic [6:0] OPC_LOAD = 7'b0000011, OPC_MISC = 7'b0001111, OPC_IMM = 7'b0010011,
                         OPC_AUIPC = 7'b0010111, OPC_IMM32 = 7'b0011011, OPC_STORE = 7'b0100011,
                         OPC_OP = 7'b0110011, OPC_LUI = 7'b0110111, OPC_OP32 = 7'b0111011,
                         OPC_BRANCH = 7'b1100011, OPC_JALR = 7'b1100111, OPC_JAL = 7'b1101111,
                         OPC_SYSTEM = 7'b1110011;

  // run control state
  logic        running;
  logic        stepping;
  logic        stop_request;
  logic        stop;
  logic        halt_now;
  logic [31:0] resume_pc;
  logic        pipe_empty;

  // fetch
  logic [31:0] fetch_pc;
  logic        fetch_ok;
  logic        fetch_deliver;
  logic [31:0] fetch_next;
  logic        fetch_miss;
  logic [31:0] fetch_instruction;

  // decode register
  logic        d_valid;
  logic [31:0] d_pc;
  logic [31:0] d_instruction;
  logic        d_debug;
  logic        d_use_addr;
  logic        d_use_wdata;

  // X1 register
  logic            e_valid;
  logic [31:0]     e_pc;
  logic [XLEN-1:0] e_a;
  logic [XLEN-1:0] e_b;
  logic [XLEN-1:0] e_store_value;
  logic [31:0]     e_offset;
  logic [2:0]      e_operation;
  logic            e_alternate;
  logic            e_word;
  logic            e_branch;
  logic [2:0]      e_condition;
  logic            e_jump;
  logic            e_jump_register;
  logic            e_load;
  logic            e_store;
  logic [1:0]      e_size;
  logic            e_unsigned;
  logic            e_mul;
  logic            e_we;
  logic [RBITS-1:0] e_rd;
  logic            e_debug;

  // X2 register, memory fields
  logic [31:0]     m_addr;
  logic [XLEN-1:0] m_store_value;
  logic            m_store;
  logic [1:0]      m_size;
  logic            m_unsigned;
  logic            m_ok;

  // X2 to writeback: stage k holds what X1 to X(k-1) produced
  logic [LAST:2]   s_valid;
  logic [LAST:2]   s_we;
  logic [LAST:2]   s_load;
  logic [LAST:2]   s_mul;
  logic [LAST:2]   s_debug;
  logic [LAST:2]   s_ready;
  logic [RBITS-1:0] s_rd [2:LAST];
  logic [XLEN-1:0] s_result [2:LAST];

  logic x2_stall;
  logic advance;
  logic redirect;
  logic [31:0] redirect_target;
  logic issue;

  assign advance = !x2_stall;

  //--------------------------------------------------------------------------
  // fetch

  assign inst_check_addr   = fetch_pc;
  assign fetch_instruction = (XLEN == 64 && fetch_pc[2]) ? inst_word[XLEN-1 -: 32] : inst_word[31:0];
  assign fetch_deliver     = running && fetch_ok && inst_hit && (!d_valid || issue);
  assign fetch_miss        = running && fetch_ok && !inst_hit && !inst_line_request && !redirect;
  assign inst_touch        = fetch_deliver;

  always_comb begin
    if (halt_now)
      fetch_next = resume_pc;
    else if (redirect)
      fetch_next = redirect_target;
    else if (fetch_deliver)
      fetch_next = fetch_pc + 32'd4;
    else
      fetch_next = fetch_pc;
  end

  assign inst_read_addr = fetch_next;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fetch_pc          <= '0;
      fetch_ok          <= 1'b0;
      inst_line_request <= 1'b0;
    end else begin
      fetch_pc <= fetch_next;
      fetch_ok <= inst_read_done;
      if (fetch_miss)
        inst_line_request <= 1'b1;
      else if (inst_fill_done)
        inst_line_request <= 1'b0;
    end

  always_ff @(posedge clk)
    if (fetch_miss)
      inst_line_addr <= {fetch_pc[31:LINE_BITS], LINE_BITS'(0)};

  //--------------------------------------------------------------------------
  // decode register

  logic [31:0] debug_instruction;

  always_comb
    case (execute_op)
      3'd2:    debug_instruction = {12'd0, execute_addr[4:0], 3'b000, 5'd0, OPC_OP};
      3'd3:    debug_instruction = {12'd0, 5'd0, 3'b000, execute_addr[4:0], OPC_OP};
      3'd4:    debug_instruction = {12'd0, 5'd0, WIDE_SIZE, 5'd0, OPC_LOAD};
      default: debug_instruction = {12'd0, 5'd0, WIDE_SIZE, 5'd0, OPC_STORE};
    endcase

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      d_valid <= 1'b0;
    else if (halt_now || redirect)
      d_valid <= 1'b0;
    else if (execute && !running)
      d_valid <= 1'b1;
    else if (!d_valid || issue)
      d_valid <= fetch_deliver;

  always_ff @(posedge clk)
    if (execute && !running) begin
      d_instruction <= debug_instruction;
      d_pc          <= fetch_pc;
      d_debug       <= 1'b1;
      d_use_addr    <= execute_op == 3'd4 || execute_op == 3'd5;
      d_use_wdata   <= execute_op == 3'd3 || execute_op == 3'd5;
    end else if (!d_valid || issue) begin
      d_instruction <= fetch_instruction;
      d_pc          <= fetch_pc;
      d_debug       <= 1'b0;
      d_use_addr    <= 1'b0;
      d_use_wdata   <= 1'b0;
    end

  //--------------------------------------------------------------------------
  // decode

  logic [6:0]  opcode;
  logic [2:0]  funct3;
  logic [6:0]  funct7;
  logic [4:0]  rd_field;
  logic [4:0]  rs1_field;
  logic [4:0]  rs2_field;
  logic [XLEN-1:0] imm_i, imm_s, imm_b, imm_u, imm_j;

  assign opcode    = d_instruction[6:0];
  assign rd_field  = d_instruction[11:7];
  assign funct3    = d_instruction[14:12];
  assign rs1_field = d_instruction[19:15];
  assign rs2_field = d_instruction[24:20];
  assign funct7    = d_instruction[31:25];

  assign imm_i = XLEN'($signed(d_instruction[31:20]));
  assign imm_s = XLEN'($signed({d_instruction[31:25], d_instruction[11:7]}));
  assign imm_b = XLEN'($signed({d_instruction[31], d_instruction[7], d_instruction[30:25], d_instruction[11:8], 1'b0}));
  assign imm_u = XLEN'($signed({d_instruction[31:12], 12'd0}));
  assign imm_j = XLEN'($signed({d_instruction[31], d_instruction[19:12], d_instruction[20], d_instruction[30:21], 1'b0}));

  logic            dec_legal;
  logic            dec_system;
  logic            dec_uses_rs1;
  logic            dec_uses_rs2;
  logic            dec_writes;
  logic [XLEN-1:0] dec_imm;
  logic            dec_use_imm;
  logic            dec_a_pc;
  logic            dec_a_zero;
  logic [2:0]      dec_operation;
  logic            dec_alternate;
  logic            dec_word;
  logic            dec_branch;
  logic            dec_jump;
  logic            dec_jump_register;
  logic            dec_load;
  logic            dec_store;
  logic            dec_mul;
  logic            wide;
  logic            shift_ok;

  assign wide     = XLEN == 64;
  assign shift_ok = wide ? (funct7[6:1] == 6'd0 || funct7[6:1] == 6'b010000 && funct3 == 3'b101)
                         : (funct7 == 7'd0 || funct7 == 7'b0100000 && funct3 == 3'b101);

  always_comb begin
    dec_legal         = 1'b0;
    dec_system        = 1'b0;
    dec_uses_rs1      = 1'b0;
    dec_uses_rs2      = 1'b0;
    dec_writes        = 1'b0;
    dec_imm           = imm_i;
    dec_use_imm       = 1'b1;
    dec_a_pc          = 1'b0;
    dec_a_zero        = 1'b0;
    dec_operation     = 3'b000;
    dec_alternate     = 1'b0;
    dec_word          = 1'b0;
    dec_branch        = 1'b0;
    dec_jump          = 1'b0;
    dec_jump_register = 1'b0;
    dec_load          = 1'b0;
    dec_store         = 1'b0;
    dec_mul           = 1'b0;
    case (opcode)
      OPC_LUI: begin
        dec_legal  = 1'b1;
        dec_writes = 1'b1;
        dec_imm    = imm_u;
        dec_a_zero = 1'b1;
      end
      OPC_AUIPC: begin
        dec_legal  = 1'b1;
        dec_writes = 1'b1;
        dec_imm    = imm_u;
        dec_a_pc   = 1'b1;
      end
      OPC_JAL: begin
        dec_legal  = 1'b1;
        dec_writes = 1'b1;
        dec_imm    = imm_j;
        dec_jump   = 1'b1;
      end
      OPC_JALR: begin
        dec_legal         = funct3 == 3'b000;
        dec_writes        = 1'b1;
        dec_uses_rs1      = 1'b1;
        dec_jump          = 1'b1;
        dec_jump_register = 1'b1;
      end
      OPC_BRANCH: begin
        dec_legal    = funct3 != 3'b010 && funct3 != 3'b011;
        dec_uses_rs1 = 1'b1;
        dec_uses_rs2 = 1'b1;
        dec_use_imm  = 1'b0;
        dec_imm      = imm_b;
        dec_branch   = 1'b1;
      end
      OPC_LOAD: begin
        dec_legal    = wide ? funct3 != 3'b111 : (funct3 != 3'b011 && funct3 != 3'b110 && funct3 != 3'b111);
        dec_writes   = 1'b1;
        dec_uses_rs1 = 1'b1;
        dec_load     = 1'b1;
      end
      OPC_STORE: begin
        dec_legal    = wide ? funct3[2] == 1'b0 : (funct3 == 3'b000 || funct3 == 3'b001 || funct3 == 3'b010);
        dec_uses_rs1 = 1'b1;
        dec_uses_rs2 = 1'b1;
        dec_imm      = imm_s;
        dec_store    = 1'b1;
      end
      OPC_IMM: begin
        dec_legal     = (funct3 == 3'b001 || funct3 == 3'b101) ? shift_ok : 1'b1;
        dec_writes    = 1'b1;
        dec_uses_rs1  = 1'b1;
        dec_operation = funct3;
        dec_alternate = funct3 == 3'b101 && d_instruction[30];
      end
      OPC_IMM32: begin
        dec_legal     = wide && (funct3 == 3'b000 || (funct3 == 3'b001 || funct3 == 3'b101)
                                 && (funct7 == 7'd0 || funct7 == 7'b0100000 && funct3 == 3'b101));
        dec_writes    = 1'b1;
        dec_uses_rs1  = 1'b1;
        dec_operation = funct3;
        dec_alternate = funct3 == 3'b101 && d_instruction[30];
        dec_word      = 1'b1;
      end
      OPC_OP, OPC_OP32: begin
        dec_writes    = 1'b1;
        dec_uses_rs1  = 1'b1;
        dec_uses_rs2  = 1'b1;
        dec_use_imm   = 1'b0;
        dec_operation = funct3;
        dec_alternate = funct7[5];
        dec_word      = opcode == OPC_OP32;
        dec_mul       = funct7 == 7'b0000001;
        if (opcode == OPC_OP)
          dec_legal = funct7 == 7'd0 || funct7 == 7'b0100000 && (funct3 == 3'b000 || funct3 == 3'b101)
                      || funct7 == FUNCT7_MUL && funct3 == 3'b000;
        else
          dec_legal = wide && (funct7 == 7'd0 && (funct3 == 3'b000 || funct3 == 3'b001 || funct3 == 3'b101)
                               || funct7 == 7'b0100000 && (funct3 == 3'b000 || funct3 == 3'b101)
                               || funct7 == FUNCT7_MUL && funct3 == 3'b000);
      end
      OPC_MISC: dec_legal = funct3 == 3'b000;
      OPC_SYSTEM: begin
        dec_legal  = d_instruction[31:21] == 11'd0 && d_instruction[19:7] == 13'd0;
        dec_system = 1'b1;
      end
      default: dec_legal = 1'b0;
    endcase
  end

  //--------------------------------------------------------------------------
  // operands and hazards

  logic [RBITS-1:0] rs1, rs2, rd;
  logic [XLEN-1:0]  file_a, file_b;
  logic [XLEN-1:0]  value_a, value_b;
  logic             wait_a, wait_b;
  logic [XLEN-1:0]  x1_result;
  logic             hazard;
  logic             trap;

  assign rs1 = rs1_field[RBITS-1:0];
  assign rs2 = rs2_field[RBITS-1:0];
  assign rd  = rd_field[RBITS-1:0];

  regfile #(.XLEN(XLEN), .NREG(NREG)) u_regfile (
    .clk          (clk),
    .read_index_a (rs1),
    .read_data_a  (file_a),
    .read_index_b (rs2),
    .read_data_b  (file_b),
    .write_enable (s_valid[LAST] && s_we[LAST]),
    .write_index  (s_rd[LAST]),
    .write_data   (s_result[LAST])
  );

  // The oldest stage is looked at first so that the youngest match wins.
  always_comb begin
    value_a = file_a;
    value_b = file_b;
    wait_a  = 1'b0;
    wait_b  = 1'b0;
    for (int stage = LAST; stage >= 2; stage--) begin
      if (s_valid[stage] && s_we[stage] && s_rd[stage] == rs1) begin
        value_a = s_result[stage];
        wait_a  = !s_ready[stage];
      end
      if (s_valid[stage] && s_we[stage] && s_rd[stage] == rs2) begin
        value_b = s_result[stage];
        wait_b  = !s_ready[stage];
      end
    end
    if (e_valid && e_we && e_rd == rs1) begin
      value_a = x1_result;
      wait_a  = e_load || e_mul;
    end
    if (e_valid && e_we && e_rd == rs2) begin
      value_b = x1_result;
      wait_b  = e_load || e_mul;
    end
    if (rs1 == '0) begin
      value_a = '0;
      wait_a  = 1'b0;
    end
    if (rs2 == '0) begin
      value_b = '0;
      wait_b  = 1'b0;
    end
  end

  assign hazard = dec_uses_rs1 && wait_a || dec_uses_rs2 && wait_b;
  assign trap   = d_valid && !d_debug && (!dec_legal || dec_system);
  assign issue  = d_valid && advance && !redirect && !hazard && (d_debug || running && !stop && !trap);

  //--------------------------------------------------------------------------
  // run control

  assign stop       = halt || stop_request;
  assign pipe_empty = !e_valid && !(|s_valid);
  assign halt_now   = running && pipe_empty && (trap || stop && !issue);
  assign halted     = !running;
  assign pc         = fetch_pc;

  // A trap that waits in decode while a stop is pending never issued, so the core halts on it.
  always_comb begin
    if (trap && !stop)
      resume_pc = dec_legal ? d_pc + 32'd4 : d_pc;
    else if (d_valid)
      resume_pc = d_pc;
    else
      resume_pc = fetch_pc;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      running      <= 1'b1;
      stepping     <= 1'b0;
      stop_request <= 1'b0;
    end else if (halt_now) begin
      running      <= 1'b0;
      stepping     <= 1'b0;
      stop_request <= 1'b0;
    end else if (!running && (resume || step)) begin
      running  <= 1'b1;
      stepping <= step;
    end else if (stepping && issue) begin
      stepping     <= 1'b0;
      stop_request <= 1'b1;
    end

  //--------------------------------------------------------------------------
  // decode to X1

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      e_valid <= 1'b0;
    else if (advance)
      e_valid <= issue;

  always_ff @(posedge clk)
    if (advance) begin
      e_pc            <= d_pc;
      e_a             <= dec_a_zero ? '0 : dec_a_pc ? XLEN'(d_pc) : value_a;
      e_b             <= d_use_addr ? XLEN'({execute_addr[31:BYTE_BITS], BYTE_BITS'(0)})
                         : d_use_wdata ? execute_wdata
                         : dec_use_imm ? dec_imm : value_b;
      e_store_value   <= d_use_wdata ? execute_wdata : value_b;
      e_offset        <= dec_imm[31:0];
      e_operation     <= dec_operation;
      e_alternate     <= dec_alternate;
      e_word          <= dec_word;
      e_branch        <= dec_branch;
      e_condition     <= funct3;
      e_jump          <= dec_jump;
      e_jump_register <= dec_jump_register;
      e_load          <= dec_load;
      e_store         <= dec_store;
      e_size          <= funct3[1:0];
      e_unsigned      <= funct3[2];
      e_mul           <= dec_mul;
      e_we            <= dec_writes && rd != '0;
      e_rd            <= rd;
      e_debug         <= d_debug;
    end

  //--------------------------------------------------------------------------
  // X1: ALU, branches, address

  logic [XLEN-1:0] alu_result;
  logic            equal, less, less_unsigned, taken;

  alu #(.XLEN(XLEN)) u_alu (
    .operand_a (e_a),
    .operand_b (e_b),
    .operation (e_operation),
    .alternate (e_alternate),
    .word      (e_word),
    .result    (alu_result)
  );

  assign equal         = e_a == e_b;
  assign less          = $signed(e_a) < $signed(e_b);
  assign less_unsigned = e_a < e_b;

  always_comb
    case (e_condition)
      3'b000:  taken = equal;
      3'b001:  taken = !equal;
      3'b100:  taken = less;
      3'b101:  taken = !less;
      3'b110:  taken = less_unsigned;
      default: taken = !less_unsigned;
    endcase

  assign x1_result       = e_jump ? XLEN'(e_pc + 32'd4) : alu_result;
  assign redirect        = advance && e_valid && (e_jump || e_branch && taken);
  assign redirect_target = e_jump_register ? {alu_result[31:1], 1'b0} : e_pc + e_offset;

  //--------------------------------------------------------------------------
  // multiplier, removed by synthesis when MUL_STAGES is 0
  localparam int MUL_BUILT = (MUL_STAGES > 0) ? MUL_STAGES : 1;
  logic [XLEN-1:0]      product;
  logic [MUL_BUILT-1:0] mul_advance;

  always_comb
    for (int stage = 0; stage < MUL_BUILT; stage++)
      mul_advance[stage] = (stage < 2) ? advance : 1'b1;

  multiplier #(.XLEN(XLEN), .STAGES(MUL_BUILT)) u_multiplier (
    .clk       (clk),
    .advance   (mul_advance),
    .operand_a (e_a),
    .operand_b (e_b),
    .word      (e_word),
    .product   (product)
  );

  //--------------------------------------------------------------------------
  // X2: data cache

  logic            mem_op;
  logic            load_done;
  logic            store_done;
  logic [XLEN-1:0] load_value;
  logic [XLEN-1:0] shifted;
  logic [XLEN/8-1:0] byte_mask;
  logic [XLEN-1:0] lane_data;
  logic [BYTE_BITS-1:0] byte_offset;

  assign mem_op      = s_valid[2] && (s_load[2] || m_store);
  assign byte_offset = m_addr[BYTE_BITS-1:0];
  assign load_done   = m_ok && data_hit;
  assign store_done  = m_ok && store_ready;
  assign x2_stall    = s_valid[2] && (s_load[2] && !load_done || m_store && !store_done);

  // Read for the instruction that will sit in X2 next cycle.
  assign data_read       = x2_stall ? mem_op : (e_valid && (e_load || e_store));
  assign data_read_addr  = x2_stall ? m_addr : alu_result[31:0];
  assign data_check_addr = m_addr;
  assign data_touch      = s_valid[2] && (s_load[2] && load_done || m_store && store_done && data_hit);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      m_ok              <= 1'b0;
      data_line_request <= 1'b0;
    end else begin
      m_ok <= data_read_done;
      if (s_valid[2] && s_load[2] && m_ok && !data_hit && !data_line_request)
        data_line_request <= 1'b1;
      else if (data_fill_done)
        data_line_request <= 1'b0;
    end

  always_ff @(posedge clk)
    if (s_valid[2] && s_load[2] && m_ok && !data_hit && !data_line_request)
      data_line_addr <= {m_addr[31:LINE_BITS], LINE_BITS'(0)};

  // load alignment
  assign shifted = data_word >> {byte_offset, 3'b000};

  always_comb
    case (m_size)
      2'd0:    load_value = m_unsigned ? XLEN'(shifted[7:0])  : XLEN'($signed(shifted[7:0]));
      2'd1:    load_value = m_unsigned ? XLEN'(shifted[15:0]) : XLEN'($signed(shifted[15:0]));
      2'd2:    load_value = m_unsigned ? XLEN'(shifted[31:0]) : XLEN'($signed(shifted[31:0]));
      default: load_value = shifted;
    endcase

  // store lanes
  always_comb begin
    case (m_size)
      2'd0:    byte_mask = (XLEN/8)'(8'h01);
      2'd1:    byte_mask = (XLEN/8)'(8'h03);
      2'd2:    byte_mask = (XLEN/8)'(8'h0f);
      default: byte_mask = (XLEN/8)'(8'hff);
    endcase
    byte_mask = byte_mask << byte_offset;
    lane_data = m_store_value << {byte_offset, 3'b000};
    for (int lane = 0; lane < XLEN/8; lane++)
      data_store_word[8*lane +: 8] = byte_mask[lane] ? lane_data[8*lane +: 8] : data_word[8*lane +: 8];
  end

  assign store_valid    = s_valid[2] && m_store && m_ok;
  assign store_addr     = m_addr;
  assign store_data     = lane_data;
  assign store_strb     = byte_mask;
  assign data_store     = s_valid[2] && m_store && store_done && data_hit;
  assign data_store_way = data_hit_way;

  //--------------------------------------------------------------------------
  // stage registers X2 to writeback

  always_comb
    for (int stage = 2; stage <= LAST; stage++)
      s_ready[stage] = !(s_load[stage] && stage < 3) && !(s_mul[stage] && stage <= MUL_STAGES);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      s_valid <= '0;
    else begin
      if (advance)
        s_valid[2] <= e_valid;
      s_valid[3] <= s_valid[2] && advance;
      for (int stage = 4; stage <= LAST; stage++)
        s_valid[stage] <= s_valid[stage-1];
    end

  always_ff @(posedge clk) begin
    if (advance) begin
      s_we[2]       <= e_we;
      s_load[2]     <= e_load;
      s_mul[2]      <= e_mul;
      s_debug[2]    <= e_debug;
      s_rd[2]       <= e_rd;
      s_result[2]   <= (MUL_STAGES == 1 && e_mul) ? product : x1_result;
      m_addr        <= alu_result[31:0];
      m_store_value <= e_store_value;
      m_store       <= e_store;
      m_size        <= e_size;
      m_unsigned    <= e_unsigned;
    end
    s_we[3]     <= s_we[2];
    s_load[3]   <= s_load[2];
    s_mul[3]    <= s_mul[2];
    s_debug[3]  <= s_debug[2];
    s_rd[3]     <= s_rd[2];
    s_result[3] <= s_load[2] ? load_value : (MUL_STAGES == 2 && s_mul[2]) ? product : s_result[2];
    for (int stage = 4; stage <= LAST; stage++) begin
      s_we[stage]     <= s_we[stage-1];
      s_load[stage]   <= s_load[stage-1];
      s_mul[stage]    <= s_mul[stage-1];
      s_debug[stage]  <= s_debug[stage-1];
      s_rd[stage]     <= s_rd[stage-1];
      s_result[stage] <= (MUL_STAGES == stage - 1 && s_mul[stage-1]) ? product : s_result[stage-1];
    end
  end

  assign execute_done = s_valid[LAST] && s_debug[LAST];
  assign execute_data = s_result[LAST];

endmodule
