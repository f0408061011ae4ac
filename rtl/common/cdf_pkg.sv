// Shared codes, field positions and size table of the compression and deduplication front end.
package cdf_pkg;

  // HOST OPCODES
  localparam logic [2:0] OP_WRITE     = 3'd0;
  localparam logic [2:0] OP_READ      = 3'd1;
  localparam logic [2:0] OP_CFG_WRITE = 3'd2;
  localparam logic [2:0] OP_CFG_READ  = 3'd3;
  localparam logic [2:0] OP_FLUSH     = 3'd4;
  localparam logic [2:0] OP_DROP      = 3'd5;   // slice broadcast only

  // RESPONSE STATUS
  localparam logic [1:0] ST_OK      = 2'd0;
  localparam logic [1:0] ST_ERROR   = 2'd1;
  localparam logic [1:0] ST_NOSPACE = 2'd2;

  // MESSAGE CLASSES
  localparam logic [1:0] MSG_UPD = 2'd0;
  localparam logic [1:0] MSG_REL = 2'd1;
  localparam logic [1:0] MSG_FWD = 2'd2;

  localparam int MSG_W = 112;

  // MAPPING STATES
  localparam logic [1:0] MAP_UNWRITTEN = 2'd0;
  localparam logic [1:0] MAP_ZERO      = 2'd1;
  localparam logic [1:0] MAP_STORED    = 2'd2;

  // FIELD WIDTHS
  localparam int LA_W     = 40;
  localparam int MB_W     = 35;
  localparam int MEDIA_W  = 40;
  localparam int BLOCK_W  = 25;
  localparam int PTR_W    = 36;
  localparam int PFP_W    = 19;
  localparam int RID_W    = 5;

  // Media pointer {block_index, offset, class}
  function automatic logic [PTR_W-1:0] make_ptr(logic [BLOCK_W-1:0] block, logic [7:0] offset, logic [2:0] size_class);
    return {block, offset, size_class};
  endfunction

  function automatic logic [BLOCK_W-1:0] ptr_block(logic [PTR_W-1:0] ptr);
    return ptr[35:11];
  endfunction

  function automatic logic [7:0] ptr_offset(logic [PTR_W-1:0] ptr);
    return ptr[10:3];
  endfunction

  function automatic logic [2:0] ptr_class(logic [PTR_W-1:0] ptr);
    return ptr[2:0];
  endfunction

  // Fingerprint entry: [63] valid, [62:44] pfp, [43:36] count, [35:0] ptr
  function automatic logic [63:0] make_fp_entry(logic valid, logic [PFP_W-1:0] pfp, logic [7:0] count, logic [PTR_W-1:0] ptr);
    return {valid, pfp, count, ptr};
  endfunction

  // Mapping entry: [63:62] state, [61:59] owner, [58:23] ptr, [22:15] set, [14:13] way
  function automatic logic [63:0] make_map_entry(logic [1:0] state, logic [2:0] owner, logic [PTR_W-1:0] ptr,
                                                 logic [7:0] set, logic [1:0] way);
    return {state, owner, ptr, set, way, 13'd0};
  endfunction

  function automatic logic [1:0] map_state(logic [63:0] entry);
    return entry[63:62];
  endfunction

  function automatic logic [2:0] map_owner(logic [63:0] entry);
    return entry[61:59];
  endfunction

  function automatic logic [PTR_W-1:0] map_ptr(logic [63:0] entry);
    return entry[58:23];
  endfunction

  function automatic logic [7:0] map_set(logic [63:0] entry);
    return entry[22:15];
  endfunction

  function automatic logic [1:0] map_way(logic [63:0] entry);
    return entry[14:13];
  endfunction

  // SIZE CLASSES
  // 0 repeated, 1 base8 delta1, 2 base4 delta1, 3 base8 delta2, 4 base2 delta1, 5 base4 delta2, 6 base8 delta4, 7 raw
  function automatic logic [6:0] class_size(logic [2:0] size_class);
    case (size_class)
      3'd0: return 7'd8;
      3'd1: return 7'd16;
      3'd2: return 7'd20;
      3'd3: return 7'd24;
      3'd4: return 7'd34;
      3'd5: return 7'd36;
      3'd6: return 7'd40;
      default: return 7'd64;
    endcase
  endfunction

  // Fingerprint fields of the CRC
  function automatic logic [4:0] crc_map_index(logic [31:0] crc);
    return crc[4:0];
  endfunction

  function automatic logic [7:0] crc_set(logic [31:0] crc);
    return crc[12:5];
  endfunction

  function automatic logic [PFP_W-1:0] crc_pfp(logic [31:0] crc);
    return crc[31:13];
  endfunction

  // Home map index of a line address
  function automatic logic [4:0] home_index(logic [LA_W-1:0] line_addr);
    logic [MB_W-1:0] block;
    block = line_addr[LA_W-1:5];
    return block[4:0] ^ block[9:5] ^ block[14:10] ^ block[19:15];
  endfunction

endpackage
