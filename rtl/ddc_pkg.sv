// Shared types and sizes of the slice
package ddc_pkg;

  localparam int COLUMNS = 8;
  localparam int PIXEL_CYCLES = 8;
  localparam int LINE_PIXELS = 512;
  localparam int MODEL_SETS = 8;
  localparam int BANKS = 9;

  // Requantizer setting of one channel
  typedef struct packed {
    logic [4:0]  shift;
    logic [15:0] scale;
  } requant_t;

  // One working copy of the model parameters, taken at a swath request
  typedef struct packed {
    logic [15:0]           swath_lines;
    logic [71:0][7:0]      l1_weight;    // weight 9k + t: tap t of channel k
    logic [15:0][7:0]      l3_weight;    // weight 8o + c
    requant_t [7:0]        l1_requant;
    requant_t [7:0]        l2_requant;
    requant_t [1:0]        l3_requant;
  } model_params_t;

  // Kinds of bridge operation
  typedef enum logic [1:0] {
    OP_WRITE      = 2'd0,
    OP_READ       = 2'd1,
    OP_COEF       = 2'd2,
    OP_SETS_READ  = 2'd3
  } bridge_op_t;

  // Taps of a 3x3 window outside the swath, which read zero
  typedef struct packed {
    logic top;
    logic bottom;
    logic left;
    logic right;
  } edge_t;

  // Work of one slot, carried beside each of its channels down the pipeline
  typedef struct packed {
    logic       copy;             // working copy of the swath
    logic [2:0] set;              // model set of the swath
    logic       feature;          // layer 1 computes feature (fx, fy)
    logic [8:0] feature_x;        // fx
    logic       feature_row_odd;  // fy is odd
    logic       score;            // layer 2 computes score (sx, sy)
    edge_t      score_edge;
    logic       score_last;       // the last score of the swath
  } job_t;

endpackage
