// Configuration and status registers of the core (clk)
// The bridge hands over one operation at a time. Register reads and writes finish in the next cycle, a swath
// request waits until its working copy is free and then copies every staging register into it, and a
// coefficient entry is held toward the scorer until the scorer has written it. The model sets in use, their
// release level and the status levels toward hclk are kept here too.
module ddc_config
  import ddc_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // Bridge
  input  logic          op_valid,
  input  bridge_op_t    op_kind,
  input  logic [15:0]   op_addr,
  input  logic [63:0]   op_data,
  output logic          op_done,
  output logic [31:0]   op_rdata,
  output logic          op_error,

  // Sequencer and pipeline
  output model_params_t work_params0,
  output model_params_t work_params1,
  output logic          req_pending,
  output logic [2:0]    req_set,
  output logic          req_copy,
  output logic [15:0]   req_lines,
  input  logic          req_take,
  input  logic          active_valid,
  input  logic [2:0]    active_set,
  input  logic          swath_done,
  input  logic          swath_done_copy,
  input  logic          core_idle,
  input  logic          flushing,
  input  logic [15:0]   render_line,
  input  logic          drop_event,

  // Scorer coefficient port
  output logic          coef_wr_valid,
  output logic [7:0]    coef_wr_entry,
  output logic [63:0]   coef_wr_data,
  input  logic          coef_wr_done,

  // Status toward hclk
  output logic          release_level,
  output logic          overrun_level,
  output logic          core_idle_level
);

  localparam logic [7:0] WORD_SWATH_LINES   = 8'h40;
  localparam logic [7:0] WORD_SWATH_REQUEST = 8'h41;
  localparam logic [7:0] WORD_CORE_STATUS   = 8'h42;
  localparam logic [7:0] WORD_ERROR_STATUS  = 8'h43;
  localparam logic [7:0] WORD_SETS_IN_USE   = 8'h44;
  localparam logic [7:0] WORD_L1_WEIGHT     = 8'h80;
  localparam logic [7:0] WORD_L3_WEIGHT     = 8'ha0;
  localparam logic [7:0] WORD_L1_REQUANT    = 8'hc0;
  localparam logic [7:0] WORD_L2_REQUANT    = 8'hc8;
  localparam logic [7:0] WORD_L3_REQUANT    = 8'hd0;

  logic [7:0]    word;
  logic          register_op;
  logic          write_valid;
  logic          select_lines;
  logic          select_request;
  logic          select_core_status;
  logic          select_error_status;
  logic          select_sets;
  logic [17:0]   select_l1_weight;
  logic [3:0]    select_l3_weight;
  logic [7:0]    select_l1_requant;
  logic [7:0]    select_l2_requant;
  logic [1:0]    select_l3_requant;
  logic          register_hit;
  logic          lines_refused;
  logic          request_accept;
  logic          refused;
  logic [31:0]   read_weights;
  logic [31:0]   read_settings;
  logic [31:0]   read_weights_q;
  logic [31:0]   read_settings_q;
  logic [31:0]   read_value;
  logic [31:0]   write_word;
  logic [63:0]   coef_word;

  logic [15:0]        stage_lines;
  logic [17:0][31:0]  stage_l1_weight;
  logic [3:0][31:0]   stage_l3_weight;
  requant_t [7:0]     stage_l1_requant;
  requant_t [7:0]     stage_l2_requant;
  requant_t [1:0]     stage_l3_requant;
  model_params_t      staging;
  model_params_t [1:0] work_copy;
  logic               lines_clk;

  logic          request_waiting;
  logic          last_copy;
  logic          target_copy;
  logic [1:0]    copy_busy;
  logic          load;
  logic          taken_valid;
  logic [2:0]    taken_set;
  logic [7:0]    sets_next;
  logic [7:0]    sets_q;
  logic          sets_capture;
  logic          error_clear;
  logic [15:0]   drop_base;
  logic [15:0]   drop_count;
  logic          coef_load;
  logic          coef_clk;

  // Operation decode
  // op_kind, op_addr and op_data are held on hclk and are used only together with op_valid.
  assign word = op_addr[9:2];
  assign register_op = ~op_kind[1] & (op_addr[15:10] == 6'd0) & (op_addr[1:0] == 2'b00);
  assign write_valid = op_valid & (op_kind == OP_WRITE);

  assign select_lines = register_op & (word == WORD_SWATH_LINES);
  assign select_request = register_op & (word == WORD_SWATH_REQUEST);
  assign select_core_status = register_op & (word == WORD_CORE_STATUS);
  assign select_error_status = register_op & (word == WORD_ERROR_STATUS);
  assign select_sets = (register_op & (word == WORD_SETS_IN_USE)) | (op_kind == OP_SETS_READ);

  always_comb begin
    for (int n = 0; n < 18; n++) begin
      select_l1_weight[n] = register_op & (word == WORD_L1_WEIGHT + 8'(n));
    end
    for (int n = 0; n < 4; n++) begin
      select_l3_weight[n] = register_op & (word == WORD_L3_WEIGHT + 8'(n));
    end
    for (int n = 0; n < 8; n++) begin
      select_l1_requant[n] = register_op & (word == WORD_L1_REQUANT + 8'(n));
      select_l2_requant[n] = register_op & (word == WORD_L2_REQUANT + 8'(n));
    end
    for (int n = 0; n < 2; n++) begin
      select_l3_requant[n] = register_op & (word == WORD_L3_REQUANT + 8'(n));
    end
  end

  assign register_hit = select_lines | select_request | select_core_status | select_error_status | select_sets
                      | (|select_l1_weight) | (|select_l3_weight) | (|select_l1_requant) | (|select_l2_requant)
                      | (|select_l3_requant);

  // Refusals
  assign lines_refused = op_data[15:0] < 16'd3;
  assign request_accept = write_valid & select_request & ~req_pending;
  assign refused = register_op & (~register_hit
                                  | ((op_kind == OP_WRITE)
                                     & (select_core_status | select_sets | (select_lines & lines_refused)
                                        | (select_request & req_pending))));

  // Read mux
  // The staging words change only by an operation of their own, and the address is held from before
  // op_valid, so their share of the mux is registered every cycle and answers one cycle old.
  always_comb begin
    read_weights = 32'd0;
    for (int n = 0; n < 18; n++) begin
      read_weights |= {32{select_l1_weight[n]}} & stage_l1_weight[n];
    end
    for (int n = 0; n < 4; n++) begin
      read_weights |= {32{select_l3_weight[n]}} & stage_l3_weight[n];
    end
    read_settings = {32{select_lines}} & {16'd0, stage_lines};
    for (int n = 0; n < 8; n++) begin
      read_settings |= {32{select_l1_requant[n]}} & {11'd0, stage_l1_requant[n]};
      read_settings |= {32{select_l2_requant[n]}} & {11'd0, stage_l2_requant[n]};
    end
    for (int n = 0; n < 2; n++) begin
      read_settings |= {32{select_l3_requant[n]}} & {11'd0, stage_l3_requant[n]};
    end
  end

  always_ff @(posedge clk) begin
    read_weights_q <= read_weights;
    read_settings_q <= read_settings;
  end

  always_comb begin
    read_value = read_weights_q | read_settings_q;
    read_value |= {32{select_request}} & {23'd0, req_pending, 5'd0, req_set};
    read_value |= {32{select_core_status}} & {render_line, 6'd0, flushing, core_idle, req_pending, req_set,
                                              active_valid, active_set};
    read_value |= {32{select_error_status}} & {drop_count, 15'd0, overrun_level};
    read_value |= {32{select_sets}} & {24'd0, sets_q};
  end

  // Answer
  always_ff @(posedge clk) begin
    if (rst) begin
      op_done <= 1'b0;
      op_error <= 1'b0;
      op_rdata <= 32'd0;
    end else begin
      op_done <= (op_valid & (op_kind != OP_COEF) & ~request_accept) | load | (coef_wr_valid & coef_wr_done);
      op_error <= op_valid & refused;
      op_rdata <= op_valid ? read_value : 32'd0;
    end
  end

  // Staging registers
  // Each word has its own clock gate, opened by its write and by the reset. The write word is zero in reset,
  // so the staging words reset through their data input and need no reset multiplexer of their own.
  assign write_word = rst ? 32'd0 : op_data[31:0];

  ddc_clock_gate u_gate_lines (
    .clk         (clk),
    .enable      (rst | (write_valid & select_lines & ~lines_refused)),
    .test_enable (scan_en),
    .gated_clk   (lines_clk)
  );

  always_ff @(posedge lines_clk) begin
    stage_lines <= {write_word[15:2], write_word[1:0] | {2{rst}}};
  end

  for (genvar n = 0; n < 18; n++) begin : g_l1_weight
    logic        word_clk;
    logic [31:0] word_q;

    ddc_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | (write_valid & select_l1_weight[n])),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= write_word;
    end

    assign stage_l1_weight[n] = word_q;
  end

  for (genvar n = 0; n < 4; n++) begin : g_l3_weight
    logic        word_clk;
    logic [31:0] word_q;

    ddc_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | (write_valid & select_l3_weight[n])),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= write_word;
    end

    assign stage_l3_weight[n] = word_q;
  end

  for (genvar n = 0; n < 8; n++) begin : g_l1_requant
    logic     word_clk;
    requant_t word_q;

    ddc_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | (write_valid & select_l1_requant[n])),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= write_word[20:0];
    end

    assign stage_l1_requant[n] = word_q;
  end

  for (genvar n = 0; n < 8; n++) begin : g_l2_requant
    logic     word_clk;
    requant_t word_q;

    ddc_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | (write_valid & select_l2_requant[n])),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= write_word[20:0];
    end

    assign stage_l2_requant[n] = word_q;
  end

  for (genvar n = 0; n < 2; n++) begin : g_l3_requant
    logic     word_clk;
    requant_t word_q;

    ddc_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | (write_valid & select_l3_requant[n])),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= write_word[20:0];
    end

    assign stage_l3_requant[n] = word_q;
  end

  assign staging.swath_lines = stage_lines;
  assign staging.l1_weight = stage_l1_weight;
  assign staging.l3_weight = stage_l3_weight;
  assign staging.l1_requant = stage_l1_requant;
  assign staging.l2_requant = stage_l2_requant;
  assign staging.l3_requant = stage_l3_requant;

  // Swath request
  // Requests alternate between the two working copies. A copy is busy from the request that filled it
  // until the scorer reports the end of its swath, and a request for a busy copy waits.
  assign target_copy = ~last_copy;
  assign load = request_waiting & ~copy_busy[target_copy];

  always_ff @(posedge clk) begin
    if (rst) begin
      request_waiting <= 1'b0;
      req_pending <= 1'b0;
      req_set <= 3'd0;
      last_copy <= 1'b1;
      copy_busy <= 2'b00;
      taken_valid <= 1'b0;
      taken_set <= 3'd0;
    end else begin
      if (request_accept) begin
        request_waiting <= 1'b1;
        req_set <= op_data[2:0];
      end else if (load) begin
        request_waiting <= 1'b0;
      end
      if (load) begin
        req_pending <= 1'b1;
        last_copy <= target_copy;
      end else if (req_take) begin
        req_pending <= 1'b0;
      end
      if (req_take & req_pending) begin
        taken_valid <= 1'b1;
        taken_set <= req_set;
      end else if (active_valid & (active_set == taken_set)) begin
        taken_valid <= 1'b0;
      end
      for (int k = 0; k < 2; k++) begin
        if (load & (target_copy == 1'(k))) begin
          copy_busy[k] <= 1'b1;
        end else if (swath_done & (swath_done_copy == 1'(k))) begin
          copy_busy[k] <= 1'b0;
        end
      end
    end
  end

  assign req_copy = last_copy;
  assign req_lines = last_copy ? work_params1.swath_lines : work_params0.swath_lines;

  // Working copies
  // A copy takes the staging registers whole. In reset it takes them too, and because a reset lasts at least
  // two cycles the copies end up at the staging reset values. The copies are kept inverted because the kit's
  // flip-flops have only an inverted output: the staging output then drives them, and they drive the
  // datapath, with no inverter in between.
  for (genvar k = 0; k < 2; k++) begin : g_work
    logic          copy_clk;
    model_params_t copy_n;

    ddc_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | (load & (target_copy == 1'(k)))),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      copy_n <= ~staging;
    end

    assign work_copy[k] = ~copy_n;
  end

  assign work_params0 = work_copy[0];
  assign work_params1 = work_copy[1];

  // Model sets in use
  // A taken request keeps its set in use until the sequencer shows it in active_set, so the sequencer may
  // keep active_set on the previous swath until that swath's last bank read. Whenever a set leaves, the
  // release level rises, and the SETS_IN_USE read of the bridge clears it in the cycle that it takes the value.
  always_comb begin
    sets_next = 8'd0;
    if (active_valid) begin
      sets_next[active_set] = 1'b1;
    end
    if (req_pending) begin
      sets_next[req_set] = 1'b1;
    end
    if (taken_valid) begin
      sets_next[taken_set] = 1'b1;
    end
  end

  assign sets_capture = op_valid & (op_kind == OP_SETS_READ);

  always_ff @(posedge clk) begin
    if (rst) begin
      sets_q <= 8'd0;
      release_level <= 1'b1;
    end else begin
      sets_q <= sets_next;
      release_level <= (release_level & ~sets_capture) | (|(sets_q & ~sets_next));
    end
  end

  // Error status
  // A drop in the cycle of a clear is counted after the clear.
  assign error_clear = write_valid & select_error_status & op_data[0];
  assign drop_base = error_clear ? 16'd0 : drop_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      overrun_level <= 1'b0;
      drop_count <= 16'd0;
    end else begin
      overrun_level <= (overrun_level & ~error_clear) | drop_event;
      if (drop_event & (drop_base != 16'hffff)) begin
        drop_count <= drop_base + 16'd1;
      end else begin
        drop_count <= drop_base;
      end
    end
  end

  // Idle level
  always_ff @(posedge clk) begin
    if (rst) begin
      core_idle_level <= 1'b0;
    end else begin
      core_idle_level <= core_idle;
    end
  end

  // Coefficient entry
  assign coef_load = op_valid & (op_kind == OP_COEF);
  assign coef_word = rst ? 64'd0 : op_data;

  ddc_clock_gate u_gate_coef (
    .clk         (clk),
    .enable      (rst | coef_load),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    coef_wr_entry <= rst ? 8'd0 : op_addr[10:3];
    coef_wr_data <= coef_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_wr_valid <= 1'b0;
    end else begin
      coef_wr_valid <= coef_load | (coef_wr_valid & ~coef_wr_done);
    end
  end

endmodule
