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

  // Radix-4 Booth digit: -2, -1, 0, +1 or +2
  // A negative digit stands for the complement of its row, and the row's missing +1 is added apart.
  typedef struct packed {
    logic negative;
    logic one;
    logic two;
  } booth_t;

  // Digit from multiplier bits {2i+1, 2i, 2i-1}
  function automatic booth_t booth_digit(logic [2:0] bits);
    booth_t digit;
    digit.negative = bits[2];
    digit.one = bits[1] ^ bits[0];
    digit.two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    return digit;
  endfunction

  // Digits of an unsigned 16-bit requantizer scale; the top digit is 0 or +1
  typedef booth_t [8:0] scale_digits_t;

  function automatic scale_digits_t recode_scale(logic [15:0] scale);
    logic [18:0]   bits;
    scale_digits_t digits;
    bits = {2'b00, scale, 1'b0};
    for (int digit = 0; digit < 9; digit++) begin
      digits[digit] = booth_digit(bits[2 * digit +: 3]);
    end
    return digits;
  endfunction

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
