// Shared types and constants of the requantizer.
package helvetios_rq_pkg;

  // PICTURE TYPES AND STRUCTURES
  localparam logic [1:0] PICTURE_I = 2'd1;
  localparam logic [1:0] PICTURE_P = 2'd2;
  localparam logic [1:0] PICTURE_B = 2'd3;

  localparam logic [1:0] STRUCTURE_TOP = 2'd1;
  localparam logic [1:0] STRUCTURE_BOTTOM = 2'd2;
  localparam logic [1:0] STRUCTURE_FRAME = 2'd3;

  // INPUT WORD KINDS
  localparam logic [2:0] KIND_LEVEL = 3'b000;
  localparam logic [2:0] KIND_MACROBLOCK = 3'b001;
  localparam logic [2:0] KIND_VECTOR = 3'b010;
  localparam logic [2:0] KIND_MATRIX = 3'b011;
  localparam logic [2:0] KIND_PICTURE = 3'b100;
  localparam logic [2:0] KIND_ADDRESS = 3'b101;

  // SIZES
  localparam int LEVEL_WORDS = 192;
  localparam int MACROBLOCK_WORDS = 197;
  localparam int WINDOW_SLOTS = 10;

  typedef struct packed {
    logic [1:0] picture_type;
    logic [1:0] structure;
    logic alternate_scan;
    logic [1:0] dc_precision;
    logic [6:0] width;
    logic [6:0] height;
    logic [23:0] error_base;
    logic [23:0] forward_base;
    logic [23:0] backward_base;
    logic matrix_set;
  } picture_t;

  typedef struct packed {
    logic field_select;
    logic [12:0] horizontal;
    logic [12:0] vertical;
  } vector_t;

  typedef struct packed {
    logic [6:0] mb_x;
    logic [6:0] mb_y;
    logic intra;
    logic forward;
    logic backward;
    logic field_motion;
    logic field_dct;
    logic [6:0] old_scale;
    logic [6:0] new_scale;
    vector_t forward_first;
    vector_t forward_second;
    vector_t backward_first;
    vector_t backward_second;
  } macroblock_t;

endpackage
