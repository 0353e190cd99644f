// Field positions, classes and register spaces shared by every unit of the agent.
package agent_pkg;

  // TRAFFIC CLASSES
  localparam logic [1:0] CLASS_REQ = 2'd0;
  localparam logic [1:0] CLASS_RWD = 2'd1;
  localparam logic [1:0] CLASS_P   = 2'd2;
  localparam logic [1:0] CLASS_NP  = 2'd3;

  // HEADER FIELDS (160 bits)
  localparam int HDR_W         = 160;
  localparam int HDR_CLASS_LO  = 0;    // [1:0] traffic class
  localparam int HDR_IDROUTE   = 2;    // CXL.io routed by ID (bus number)
  localparam int HDR_SHARED    = 3;    // sender spent a shared credit
  localparam int HDR_OPCODE_LO = 4;    // [7:4]
  localparam int HDR_ADDR_LO   = 8;    // [59:8] 52-bit HPA, bus number at [23:16] when ID-routed
  localparam int HDR_SRC_LO    = 60;   // [71:60] source PBR ID
  localparam int HDR_REQID_LO  = 72;   // [87:72] requester ID
  localparam int HDR_TAG_LO    = 88;   // [103:88] tag
  localparam int HDR_LEN_LO    = 104;  // [113:104] length in DW
  localparam int HDR_BE_LO     = 114;  // [121:114] last and first byte enables
  localparam int HDR_HANDLE_LO = 122;  // [137:122] payload handle
  localparam int HDR_ATTR_LO   = 138;  // [159:138] attributes, passed through

  localparam int ADDR_W  = 52;
  localparam int PBR_W   = 12;
  localparam int TAG_W   = 16;
  localparam int REQID_W = 16;

  // EAST HEADER FLAGS
  localparam int FLAG_REDIRECTED = 0;
  localparam int FLAG_TRANSLATED = 1;
  localparam int FLAG_MISS       = 2;
  localparam int FLAG_IDROUTED   = 3;

  // COMPLETION FIELDS (128 bits)
  localparam int CPL_W          = 128;
  localparam int CPL_DEST_LO    = 0;    // [11:0] destination PBR ID
  localparam int CPL_REQID_LO   = 12;   // [27:12] requester ID
  localparam int CPL_TAG_LO     = 28;   // [43:28] tag
  localparam int CPL_IO         = 44;   // CXL.io completion, else CXL.mem response
  localparam int CPL_STATUS_LO  = 45;   // [47:45] CXL.io status, 0 is successful
  localparam int CPL_BCOUNT_LO  = 48;   // [59:48] CXL.io byte count
  localparam int CPL_LEN_LO     = 60;   // [69:60] CXL.io length in DW, 0 without data
  localparam int CPL_LADDR_LO   = 70;   // [76:70] CXL.io lower address
  localparam int CPL_HANDLE_LO  = 77;   // [92:77] payload handle
  localparam int CPL_ATTR_LO    = 93;   // [127:93] attributes, passed through

  // CXL.MEM OPCODES THAT EXPECT TWO RESPONSES
  localparam logic [3:0] MEM_OPCODE_TWO_RESPONSES = 4'd1;

  // REDIRECTED TAG
  localparam int TRACKER_ENTRIES = 64;
  localparam int TRACKER_INDEX_W = 6;

  // TARGET TABLE ENTRY (64 bits)
  localparam int TARGET_PBR_LO    = 0;   // [11:0]
  localparam int TARGET_OFFSET_LO = 12;  // [35:12] DPA offset in 256 MB units
  localparam int TARGET_VALID     = 36;

  // BUS TABLE ENTRY (32 bits)
  localparam int BUS_PBR_LO = 0;   // [11:0]
  localparam int BUS_VALID  = 12;

  // TRACKER ENTRY (64 bits)
  localparam int TRACK_SRC_LO   = 0;   // [11:0] original source PBR ID
  localparam int TRACK_REQID_LO = 12;  // [27:12] original requester ID
  localparam int TRACK_TAG_LO   = 28;  // [43:28] original tag
  localparam int TRACK_IO       = 44;
  localparam int TRACK_TWO      = 45;  // CXL.mem request expecting two responses

  // REGISTER ADDRESS: {port[1:0], space[2:0], index[10:0]}
  localparam logic [2:0] SPACE_PORT    = 3'd0;
  localparam logic [2:0] SPACE_DECODER = 3'd1;
  localparam logic [2:0] SPACE_TARGET  = 3'd2;
  localparam logic [2:0] SPACE_BUS     = 3'd3;
  localparam logic [2:0] SPACE_RIGHTS  = 3'd4;

  // PORT REGISTERS (index in SPACE_PORT)
  localparam logic [10:0] REG_AGENT_ID   = 11'd0;
  localparam logic [10:0] REG_HOST_ID    = 11'd1;
  localparam logic [10:0] REG_CONTROL    = 11'd2;  // [0] tracker enable, [1] commit (write only)
  localparam logic [10:0] REG_DROPPED    = 11'd3;  // dropped completions, read only
  localparam logic [10:0] REG_GENERATION = 11'd4;  // [0] tracker generation, read only

  // DECODER FIELDS (index = {decoder[3:0], field[2:0]})
  localparam logic [2:0] DEC_BASE    = 3'd0;  // [23:0] base in 256 MB units
  localparam logic [2:0] DEC_SIZE    = 3'd1;  // [23:0] size in 256 MB units
  localparam logic [2:0] DEC_CONTROL = 3'd2;  // [0] enable, [4:1] ways code, [7:5] granularity

  // INTERLEAVE WAYS CODE
  localparam logic [3:0] WAYS_1  = 4'd0;
  localparam logic [3:0] WAYS_2  = 4'd1;
  localparam logic [3:0] WAYS_4  = 4'd2;
  localparam logic [3:0] WAYS_8  = 4'd3;
  localparam logic [3:0] WAYS_16 = 4'd4;
  localparam logic [3:0] WAYS_3  = 4'd8;
  localparam logic [3:0] WAYS_6  = 4'd9;
  localparam logic [3:0] WAYS_12 = 4'd10;

  // TIMING
  localparam int CREDIT_WAIT_CYCLES = 8;  // first credit pulse after a reset release
  localparam int WEST_CREDITS       = 16;
  localparam int SHARED_CREDITS     = 12;

endpackage
