// Types shared by the pipe's stages
package ibc_pipe_pkg;

  // One gather item from the pair walk: a pair, or one unit of a pair split between PBs
  typedef struct packed {
    logic [1:0]  pic;
    logic [6:0]  ctu_x;
    logic [6:0]  ctu_y;
    logic        chroma_420;
    logic        intra;
    logic        bypass;
    logic        marked;
    logic        takes_pf;
    logic [15:0] mv_x;
    logic [15:0] mv_y;
    logic [3:0]  unit_x;
    logic [3:0]  unit_y;
    logic        two;
    logic        pair_half;
    logic        pair_last;
    logic [17:0] ref_x;
    logic [17:0] ref_y;
    logic [7:0]  first_z;
    logic [1:0]  passes;
    logic [2:0]  luma_en;
    logic [2:0]  chroma_en;
    logic [7:0]  crow_en;
    logic [2:0]  off;
    logic [3:0]  word_x;
    logic [5:0]  row_y;
    logic [1:0]  coff;
    logic [3:0]  cword_x;
    logic        chroma_slot;
    logic [4:0]  crow_y;
    logic        fx;
    logic        fy;
    logic [7:0]  lcol_in;
    logic [3:0]  lrow_in;
    logic [6:0]  ccol_in;
    logic [4:0]  crow_in;
    logic [3:0]  foot_y;
    logic        foot_y_span;
    logic [3:0]  foot_x;
    logic        foot_x_span;
    logic [3:0]  cfoot_y;
    logic [1:0]  cfoot_y_span;
    logic [3:0]  cfoot_x;
    logic [1:0]  cfoot_x_span;
  } item_t;

  // Item waiting for the lanes, from the gather plan to the rotators
  typedef struct packed {
    logic [1:0]  pic;
    logic [6:0]  ctu_x;
    logic [6:0]  ctu_y;
    logic        chroma_420;
    logic        intra;
    logic        bypass;
    logic [15:0] mv_x;
    logic [15:0] mv_y;
    logic [3:0]  unit_x;
    logic [3:0]  unit_y;
    logic        two;
    logic        pair_half;
    logic [1:0]  illegal;
    logic [2:0]  off;
    logic [1:0]  row_base;
    logic [1:0]  coff;
    logic [2:0]  crow_base;
    logic        fx;
    logic        fy;
    logic [7:0]  lcol_in;
    logic [3:0]  lrow_in;
    logic [6:0]  ccol_in;
    logic [4:0]  crow_in;
  } lane_item_t;

  // One lane beat in the rotator schedule
  typedef struct packed {
    logic valid;
    logic unit;
    logic beat;
    logic last;
    logic takes_pf;
    logic direct;
  } lane_slot_t;

  // Per-beat information carried from P5 to P8
  typedef struct packed {
    logic [1:0]  pic;
    logic [6:0]  ctu_x;
    logic [6:0]  ctu_y;
    logic        chroma_420;
    logic        intra;
    logic        bypass;
    logic [15:0] mv_x;
    logic [15:0] mv_y;
    logic [3:0]  unit_x;
    logic [3:0]  unit_y;
    logic        illegal;
    logic        fx;
    logic        fy;
    logic        pair_unit;
    logic        beat;
    logic        last_beat;
  } beat_t;

endpackage
