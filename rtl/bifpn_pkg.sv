package bifpn_pkg;

  // Node indices
  localparam int unsigned NODE_P6_TD  = 0;
  localparam int unsigned NODE_P5_TD  = 1;
  localparam int unsigned NODE_P4_TD  = 2;
  localparam int unsigned NODE_P3_OUT = 3;
  localparam int unsigned NODE_P4_OUT = 4;
  localparam int unsigned NODE_P5_OUT = 5;
  localparam int unsigned NODE_P6_OUT = 6;
  localparam int unsigned NODE_P7_OUT = 7;
  localparam int unsigned NODE_COUNT  = 8;

  // fin_tuser node code of a stored P7_in row
  localparam int unsigned FIN_NODE_P7_IN = 7;

  // Sizes
  localparam int unsigned CHANNELS       = 64;
  localparam int unsigned GROUPS         = 8;
  localparam int unsigned SEGMENT_PIXELS = 16;
  localparam int unsigned PW_IN          = 16;
  localparam int unsigned PW_OUT         = 8;
  localparam int unsigned PSUM_BITS      = 24;
  localparam int unsigned WORD_BITS      = 64;

  // Level of each node (3 to 7), as log2 of the reduction from 512
  function automatic logic [2:0] node_level(input logic [2:0] node);
    case (node)
      3'd0: node_level = 3'd6;
      3'd1: node_level = 3'd5;
      3'd2: node_level = 3'd4;
      3'd3: node_level = 3'd3;
      3'd4: node_level = 3'd4;
      3'd5: node_level = 3'd5;
      3'd6: node_level = 3'd6;
      default: node_level = 3'd7;
    endcase
  endfunction

  // Width (and height) of a level in pixels
  function automatic logic [6:0] level_width(input logic [2:0] level);
    level_width = 7'd64 >> (level - 3'd3);
  endfunction

  // Row-job key offsets, in units of one P3 segment
  localparam int KEY_OFFSET [NODE_COUNT] = '{-65, -30, -11, 0, 12, 29, 70, 140};

endpackage
