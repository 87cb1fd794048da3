// Shared parameters, field formats and bus types of the Porgy block.
package porgy_pkg;

  // SIZING
  localparam int STATS_CYCLES = 3;            // cycles per stats sample pair (2, 3 or 4)

  // STATS FRAME GEOMETRY
  localparam int CELLS_X = 12;
  localparam int CELLS_Y = 8;
  localparam int CELLS = CELLS_X * CELLS_Y;
  localparam int BINS = 4;
  localparam int TILE_W = 16;                 // samples
  localparam int TILE_H = 15;                 // samples
  localparam int MESH_X = 17;                 // nodes
  localparam int MESH_Y = 11;                 // nodes
  localparam int MESH_NODES = MESH_X * MESH_Y;
  localparam int SLOTS = 16;                  // moment cell slots
  localparam int WINDOW_BEATS = 8;            // reference window, beats a row
  localparam int WINDOW_ROWS = 32;            // reference window, rows

  // COEFFICIENTS
  localparam int COEFFS = 12;                 // m00 m01 m02 m10 m11 m12 m20 m21 m22 o0 o1 o2
  localparam int COEFF_W = 16;
  localparam int MATRIX_ONE = 4096;           // Q3.12
  localparam int RAMP_ONE = 256;              // Q0.8
  localparam int GRID_WORDS = CELLS * 2;      // two bins a word

  // PACKET TYPES (tuser[2:1])
  localparam logic [1:0] PKT_PIXEL = 2'd0;
  localparam logic [1:0] PKT_CONFIG = 2'd1;
  localparam logic [1:0] PKT_STATUS = 2'd2;
  localparam logic [1:0] PKT_RESERVED = 2'd3;

  // REGISTER ADDRESSES
  localparam logic [15:0] REG_LIVE_SIZE = 16'h0100;
  localparam logic [15:0] REG_STATS_TILES = 16'h0101;
  localparam logic [15:0] REG_SRC_BASE_LO = 16'h0102;
  localparam logic [15:0] REG_SRC_BASE_HI = 16'h0103;
  localparam logic [15:0] REG_REF_BASE_LO = 16'h0104;
  localparam logic [15:0] REG_REF_BASE_HI = 16'h0105;
  localparam logic [15:0] REG_STRIDE = 16'h0106;
  localparam logic [15:0] REG_FIT = 16'h0107;
  localparam logic [15:0] REG_FILTER = 16'h0108;
  localparam logic [15:0] REG_RAMP = 16'h0109;
  localparam logic [15:0] REG_CONTROL = 16'h010A;
  localparam logic [15:0] REG_COMMAND = 16'h010B;

  // CONFIGURATION FIELDS
  typedef struct packed {
    logic [12:0] live_width;                  // pixels, 48 to 4096
    logic [11:0] live_height;                 // lines, 8 to 4095
    logic [3:0] tiles_x;                      // tiles a cell across, 1 to 10
    logic [3:0] tiles_y;                      // tiles a cell down, 1 to 9
    logic [39:5] src_base;                    // source half-resolution frame, 32-byte aligned
    logic [39:5] ref_base;                    // reference half-resolution frame
    logic [15:5] src_stride;                  // bytes a row
    logic [15:5] ref_stride;
    logic [15:0] lambda;                      // regularization, Q12.4 in squared pixel codes
    logic [15:0] min_count;                   // fewest samples a bin needs for a fit
    logic [8:0] filter_weight;                // Q0.8, 256 takes the new fit whole
    logic [8:0] ramp;                         // Q0.8, 256 applies the grid whole
    logic stats_enable;
    logic apply_enable;
  } cfg_t;

  // Written as a concatenation in field order, since Icarus reads no assignment pattern here.
  localparam cfg_t CFG_RESET = {
    13'd3840,                                 // live_width
    12'd2160,                                 // live_height
    4'd10,                                    // tiles_x
    4'd9,                                     // tiles_y
    35'd0,                                    // src_base
    35'd0,                                    // ref_base
    11'd240,                                  // src_stride, 7680 bytes
    11'd240,                                  // ref_stride
    16'd256,                                  // lambda, 16.0
    16'd16,                                   // min_count
    9'd64,                                    // filter_weight, 0.25
    9'd256,                                   // ramp, 1.0
    1'b1,                                     // stats_enable
    1'b1                                      // apply_enable
  };

  // TILE DESCRIPTOR FROM FETCH TO SAMPLER
  typedef struct packed {
    logic [6:0] cell_index;                   // raster order, 0 to 95
    logic first_of_cell;
    logic last_of_cell;
    logic [10:0] sx;                          // first sample of the tile in the stats frame
    logic [10:0] sy;
    logic window;                             // a reference window was fetched
    logic [10:0] xbase;                       // window in reference pixels, xbase a multiple of 8
    logic [10:0] xlast;
    logic [10:0] ybase;                       // even
    logic [10:0] ylast;
    logic [4:0] ref_slot;                     // ring slot of the window's first row pair
    logic [4:0] src_slot;                     // ring slot of the tile's first source row
  } tile_t;

  // MOMENT SUMS OF ONE CELL AND BIN
  typedef struct packed {
    logic [14:0] count;
    logic [5:0][24:0] sum;                    // R G B of source, then R G B of reference
    logic [14:0][34:0] product;               // RR RG RB GG GB BB, then source i times reference j (i major)
  } moment_t;

  // MEMORY BIST REQUEST TO ONE WRAPPER
  typedef struct packed {
    logic enable;                             // loads the wrapper's select register
    logic ce;
    logic we;
    logic [7:0] addr;
    logic data;                               // background bit
    logic checkerboard;                       // invert the background on odd address xor odd bit
    logic check;                              // compare this read's data in the next cycle
  } bist_req_t;

  // STATUS GATHERED FOR THE STATUS PACKET
  typedef struct packed {
    logic [15:0] grid_count;                  // grids applied since the last restart
    logic [15:0] outside_samples;             // saturating, stats frames since the last status packet
    logic [7:0] kept_bins;                    // saturating, bins that kept their coefficients
    logic fabric_error;                       // sticky until the status packet
    logic stats_abandoned;                    // sticky until the status packet
    logic stats_running;
    logic mesh_valid;
    logic [7:0] dropped_packets;              // saturating
    logic frame_restart;                      // sticky: early first word or discarded words
    logic mbist_done;                         // sticky until the status packet
    logic mbist_pass;
    logic [3:0] mbist_fail_group;
  } status_t;

endpackage
