// CAIMAN-DDC comparator slice
module caiman_ddc
  import ddc_pkg::*;
(
  input  logic         clk,
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         hresetn,

  // Render input
  input  logic         render_valid,
  output logic         render_ready,
  input  logic [7:0]   render_coverage,
  input  logic [7:0]   render_class,

  // Measured input
  input  logic         meas_valid,
  input  logic [9:0]   meas_trans,
  input  logic [9:0]   meas_refl,

  // Score output
  output logic         score_valid,
  output logic [15:0]  score_value,
  output logic         score_flag,

  // Through bus
  input  logic         bus_in_valid,
  input  logic [255:0] bus_in_data,
  output logic         bus_out_valid,
  output logic [255:0] bus_out_data,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic          rst;
  logic          hrst;

  // AHB side and bridge
  logic [8:0]    bank_wen;
  logic [5:0]    bank_waddr;
  logic [63:0]   bank_wdata;
  logic [63:0]   bank_wmask;
  logic          fabric_op_start;
  bridge_op_t    fabric_op_kind;
  logic [15:2]   fabric_op_addr;
  logic [63:0]   fabric_op_data;
  logic          fabric_op_ready;
  logic          fabric_op_done;
  logic          fabric_op_error;
  logic [31:0]   fabric_op_rdata;
  logic          core_reset_sync;
  logic          release_sync;
  logic          overrun_sync;
  logic          core_idle_sync;
  logic          op_valid;
  bridge_op_t    op_kind;
  logic [15:0]   op_addr;
  logic [63:0]   op_data;
  logic          op_done;
  logic [31:0]   op_rdata;
  logic          op_error;
  logic          release_level;
  logic          overrun_level;
  logic          core_idle_level;

  // Configuration
  model_params_t work_params0;
  model_params_t work_params1;
  logic          req_pending;
  logic [2:0]    req_set;
  logic          req_copy;
  logic [15:0]   req_lines;
  logic          req_take;
  logic          active_valid;
  logic [2:0]    active_set;
  logic          swath_done;
  logic          swath_done_copy;
  logic          core_idle;
  logic          flushing;
  logic [15:0]   render_line;
  logic          drop_event;
  logic          coef_wr_valid;
  logic [7:0]    coef_wr_entry;
  logic [63:0]   coef_wr_data;
  logic          coef_wr_done;

  // Sequencer
  logic          ready;
  logic          slot_start;
  logic          slot_shift;
  logic          slot_pixel;
  logic          slot_render;
  logic          slot_odd;
  logic [1:0]    slot_upper_rows;
  logic [7:0]    slot_coverage;
  logic          push_drop;
  logic [7:0]    push_class;
  logic [9:0]    push_trans;
  logic [9:0]    push_refl;
  logic          pixel_valid;
  logic          pixel_render;
  logic [8:0]    pixel_x;
  logic          pixel_row_odd;
  logic          pixel_read;
  logic          beat_valid;
  logic [2:0]    beat_channel;
  job_t          beat_job;
  logic [8:0]    beat_taps;
  logic [8:0]    next_taps;
  logic [2:0]    next_channel;
  logic          next_copy;

  // Layer 1
  logic [8:0][7:0] cov_window;
  logic          l1_valid;
  logic [2:0]    l1_channel;
  job_t          l1_job;
  logic [19:0]   l1_acc;
  scale_digits_t l1_scale;
  logic [4:0]    l1_shift;
  logic          f1_valid;
  logic [2:0]    f1_channel;
  job_t          f1_job;
  logic [7:0]    f1_value;

  // Layer 2
  logic          win_valid;
  logic          win_first;
  logic          win_last;
  job_t          win_job;
  logic [8:0][7:0] feat_window;
  logic [575:0]  bank_rdata;
  logic          l2_valid;
  logic [2:0]    l2_channel;
  logic          l2_first;
  logic          l2_last;
  job_t          l2_job;
  logic [22:0]   l2_acc;
  scale_digits_t l2_scale;
  logic [4:0]    l2_shift;
  logic          f2_valid;
  logic [2:0]    f2_channel;
  logic          f2_first;
  logic          f2_last;
  job_t          f2_job;
  logic [7:0]    f2_value;
  logic [2:0]    f2_next_channel;
  logic          f2_next_first;
  logic          f2_next_last;
  job_t          f2_next_job;

  // Layer 3 and scorer
  logic          l3_valid;
  logic          l3_output;
  job_t          l3_job;
  logic [19:0]   l3_acc;
  scale_digits_t l3_scale;
  logic [4:0]    l3_shift;
  logic          pred_valid;
  logic          pred_output;
  job_t          pred_job;
  logic [9:0]    pred_value;
  logic [9:0]    head_trans;
  logic [9:0]    head_refl;
  logic [7:0]    head_class;
  logic          head_drop;
  logic          meas_pop;

  // Resets
  ddc_reset_sync u_rst_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  ddc_reset_sync u_rst_fabric (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst       (hrst)
  );

  // AHB slave, bridge and configuration
  ddc_ahb_slave u_ahb (
    .hclk            (hclk),
    .hrst            (hrst),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .bank_wen        (bank_wen),
    .bank_waddr      (bank_waddr),
    .bank_wdata      (bank_wdata),
    .bank_wmask      (bank_wmask),
    .fabric_op_start (fabric_op_start),
    .fabric_op_kind  (fabric_op_kind),
    .fabric_op_addr  (fabric_op_addr),
    .fabric_op_data  (fabric_op_data),
    .fabric_op_ready (fabric_op_ready),
    .fabric_op_done  (fabric_op_done),
    .fabric_op_error (fabric_op_error),
    .fabric_op_rdata (fabric_op_rdata),
    .core_reset_sync (core_reset_sync),
    .release_sync    (release_sync),
    .overrun_sync    (overrun_sync),
    .core_idle_sync  (core_idle_sync)
  );

  ddc_cfg_bridge u_bridge (
    .hclk            (hclk),
    .hrst            (hrst),
    .fabric_op_start (fabric_op_start),
    .fabric_op_kind  (fabric_op_kind),
    .fabric_op_addr  (fabric_op_addr),
    .fabric_op_data  (fabric_op_data),
    .fabric_op_ready (fabric_op_ready),
    .fabric_op_done  (fabric_op_done),
    .fabric_op_error (fabric_op_error),
    .fabric_op_rdata (fabric_op_rdata),
    .core_reset_sync (core_reset_sync),
    .release_sync    (release_sync),
    .overrun_sync    (overrun_sync),
    .core_idle_sync  (core_idle_sync),
    .clk             (clk),
    .rst             (rst),
    .op_valid        (op_valid),
    .op_kind         (op_kind),
    .op_addr         (op_addr),
    .op_data         (op_data),
    .op_done         (op_done),
    .op_rdata        (op_rdata),
    .op_error        (op_error),
    .release_level   (release_level),
    .overrun_level   (overrun_level),
    .core_idle_level (core_idle_level)
  );

  ddc_config u_config (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .op_valid        (op_valid),
    .op_kind         (op_kind),
    .op_addr         (op_addr),
    .op_data         (op_data),
    .op_done         (op_done),
    .op_rdata        (op_rdata),
    .op_error        (op_error),
    .work_params0    (work_params0),
    .work_params1    (work_params1),
    .req_pending     (req_pending),
    .req_set         (req_set),
    .req_copy        (req_copy),
    .req_lines       (req_lines),
    .req_take        (req_take),
    .active_valid    (active_valid),
    .active_set      (active_set),
    .swath_done      (swath_done),
    .swath_done_copy (swath_done_copy),
    .core_idle       (core_idle),
    .flushing        (flushing),
    .render_line     (render_line),
    .drop_event      (drop_event),
    .coef_wr_valid   (coef_wr_valid),
    .coef_wr_entry   (coef_wr_entry),
    .coef_wr_data    (coef_wr_data),
    .coef_wr_done    (coef_wr_done),
    .release_level   (release_level),
    .overrun_level   (overrun_level),
    .core_idle_level (core_idle_level)
  );

  ddc_thru_bus u_thru_bus (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .bus_in_valid  (bus_in_valid),
    .bus_in_data   (bus_in_data),
    .bus_out_valid (bus_out_valid),
    .bus_out_data  (bus_out_data)
  );

  // Sequencer
  ddc_sequencer u_seq (
    .clk             (clk),
    .rst             (rst),
    .render_valid    (render_valid),
    .ready           (ready),
    .render_coverage (render_coverage),
    .render_class    (render_class),
    .meas_valid      (meas_valid),
    .meas_trans      (meas_trans),
    .meas_refl       (meas_refl),
    .req_pending     (req_pending),
    .req_set         (req_set),
    .req_copy        (req_copy),
    .req_lines       (req_lines),
    .req_take        (req_take),
    .active_valid    (active_valid),
    .active_set      (active_set),
    .core_idle       (core_idle),
    .flushing        (flushing),
    .render_line     (render_line),
    .drop_event      (drop_event),
    .slot_start      (slot_start),
    .slot_shift      (slot_shift),
    .slot_pixel      (slot_pixel),
    .slot_render     (slot_render),
    .slot_odd        (slot_odd),
    .slot_upper_rows (slot_upper_rows),
    .slot_coverage   (slot_coverage),
    .push_drop       (push_drop),
    .push_class      (push_class),
    .push_trans      (push_trans),
    .push_refl       (push_refl),
    .pixel_valid     (pixel_valid),
    .pixel_render    (pixel_render),
    .pixel_x         (pixel_x),
    .pixel_row_odd   (pixel_row_odd),
    .pixel_read      (pixel_read),
    .beat_valid      (beat_valid),
    .beat_channel    (beat_channel),
    .beat_job        (beat_job),
    .beat_taps       (beat_taps),
    .next_taps       (next_taps),
    .next_channel    (next_channel),
    .next_copy       (next_copy)
  );

  // The core reset port closes the render port at once, before the synchronized reset arrives
  assign render_ready = ready & rst_n;

  // Layer 1
  ddc_cov_buffer u_cov_buf (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .slot_start      (slot_start),
    .slot_shift      (slot_shift),
    .slot_pixel      (slot_pixel),
    .slot_render     (slot_render),
    .slot_odd        (slot_odd),
    .slot_upper_rows (slot_upper_rows),
    .slot_coverage   (slot_coverage),
    .pixel_valid     (pixel_valid),
    .pixel_x         (pixel_x),
    .window          (cov_window)
  );

  ddc_layer1 u_layer1 (
    .clk          (clk),
    .rst          (rst),
    .window       (cov_window),
    .beat_valid   (beat_valid),
    .beat_channel (beat_channel),
    .beat_job     (beat_job),
    .beat_taps    (beat_taps),
    .next_taps    (next_taps),
    .next_channel (next_channel),
    .next_copy    (next_copy),
    .work_params0 (work_params0),
    .work_params1 (work_params1),
    .out_valid    (l1_valid),
    .out_channel  (l1_channel),
    .out_job      (l1_job),
    .out_acc      (l1_acc),
    .out_scale    (l1_scale),
    .out_shift    (l1_shift)
  );

  ddc_requant #(
    .ACC_WIDTH (20),
    .OUT_WIDTH (8),
    .TAG_WIDTH (3 + $bits(job_t))
  ) u_rq1 (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (l1_valid),
    .in_tag    ({l1_channel, l1_job}),
    .acc       (l1_acc),
    .scale     (l1_scale),
    .shift     (l1_shift),
    .out_valid (f1_valid),
    .out_tag   ({f1_channel, f1_job}),
    .value     (f1_value),
    .next_tag  ()
  );

  // Layer 2
  ddc_feat_buffer u_feat_buf (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .in_valid   (f1_valid),
    .in_channel (f1_channel),
    .in_job     (f1_job),
    .feature    (f1_value),
    .out_valid  (win_valid),
    .out_first  (win_first),
    .out_last   (win_last),
    .out_job    (win_job),
    .window     (feat_window)
  );

  ddc_weight_banks u_weights (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_set     (beat_job.set),
    .beat_channel (beat_channel),
    .rdata        (bank_rdata),
    .hclk         (hclk),
    .bank_wen     (bank_wen),
    .bank_waddr   (bank_waddr),
    .bank_wdata   (bank_wdata),
    .bank_wmask   (bank_wmask)
  );

  ddc_mac_array #(
    .ACC_WIDTH (23)
  ) u_mac (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .in_valid     (win_valid),
    .in_first     (win_first),
    .in_last      (win_last),
    .in_job       (win_job),
    .window       (feat_window),
    .weight       (bank_rdata),
    .work_params0 (work_params0),
    .work_params1 (work_params1),
    .out_valid    (l2_valid),
    .out_channel  (l2_channel),
    .out_first    (l2_first),
    .out_last     (l2_last),
    .out_job      (l2_job),
    .out_acc      (l2_acc),
    .out_scale    (l2_scale),
    .out_shift    (l2_shift)
  );

  ddc_requant #(
    .ACC_WIDTH (23),
    .OUT_WIDTH (8),
    .TAG_WIDTH (5 + $bits(job_t))
  ) u_rq2 (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (l2_valid),
    .in_tag    ({l2_channel, l2_first, l2_last, l2_job}),
    .acc       (l2_acc),
    .scale     (l2_scale),
    .shift     (l2_shift),
    .out_valid (f2_valid),
    .out_tag   ({f2_channel, f2_first, f2_last, f2_job}),
    .value     (f2_value),
    .next_tag  ({f2_next_channel, f2_next_first, f2_next_last, f2_next_job})
  );

  // Layer 3
  ddc_layer3 u_layer3 (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (f2_valid),
    .in_first     (f2_first),
    .in_last      (f2_last),
    .in_job       (f2_job),
    .feature      (f2_value),
    .next_channel (f2_next_channel),
    .next_copy    (f2_next_job.copy),
    .work_params0 (work_params0),
    .work_params1 (work_params1),
    .out_valid    (l3_valid),
    .out_output   (l3_output),
    .out_job      (l3_job),
    .out_acc      (l3_acc),
    .out_scale    (l3_scale),
    .out_shift    (l3_shift)
  );

  ddc_requant #(
    .ACC_WIDTH (20),
    .OUT_WIDTH (10),
    .TAG_WIDTH (1 + $bits(job_t))
  ) u_rq3 (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (l3_valid),
    .in_tag    ({l3_output, l3_job}),
    .acc       (l3_acc),
    .scale     (l3_scale),
    .shift     (l3_shift),
    .out_valid (pred_valid),
    .out_tag   ({pred_output, pred_job}),
    .value     (pred_value),
    .next_tag  ()
  );

  // Measured delay and scorer
  ddc_meas_delay u_meas_delay (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .push          (slot_render),
    .push_drop     (push_drop),
    .push_trans    (push_trans),
    .push_refl     (push_refl),
    .push_class    (push_class),
    .slot_start    (slot_start),
    .pixel_valid   (pixel_valid),
    .pixel_render  (pixel_render),
    .pixel_x       (pixel_x),
    .pixel_row_odd (pixel_row_odd),
    .pixel_read    (pixel_read),
    .head_trans    (head_trans),
    .head_refl     (head_refl),
    .head_class    (head_class),
    .head_drop     (head_drop),
    .pop           (meas_pop)
  );

  ddc_scorer u_scorer (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .in_valid        (pred_valid),
    .in_output       (pred_output),
    .in_job          (pred_job),
    .prediction      (pred_value),
    .meas_trans      (head_trans),
    .meas_refl       (head_refl),
    .meas_class      (head_class),
    .meas_drop       (head_drop),
    .meas_pop        (meas_pop),
    .coef_wr_valid   (coef_wr_valid),
    .coef_wr_entry   (coef_wr_entry),
    .coef_wr_data    (coef_wr_data),
    .coef_wr_done    (coef_wr_done),
    .score_valid     (score_valid),
    .score_value     (score_value),
    .score_flag      (score_flag),
    .swath_done      (swath_done),
    .swath_done_copy (swath_done_copy)
  );

  // Scan chains are stitched in the layout
  assign scan_out = 16'd0;

endmodule
