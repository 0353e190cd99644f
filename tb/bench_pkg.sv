package bench_pkg;

  import agent_pkg::*;

  localparam int PORTS       = 4;
  localparam int SLOTS       = 1024;
  localparam int MAX_VECTORS = 4096;
  localparam int MAX_WRITES  = 1024;
  localparam int CPL_BUFFER  = 32;    // completion buffer of the port controller
  localparam int XBAR_PLENTY = 24;    // crossbar credits kept outstanding per class

  // CASE RECORD FIELDS
  localparam int REC_W         = 520;
  localparam int REC_DATA_A    = 160;
  localparam int REC_DEST_A    = 320;
  localparam int REC_FLAGS_A   = 332;
  localparam int REC_DATA_B    = 336;
  localparam int REC_DEST_B    = 496;
  localparam int REC_FLAGS_B   = 508;
  localparam int REC_PORT      = 512;
  localparam int REC_ALT       = 514;
  localparam int REC_PRESENT   = 515;
  localparam int REC_KIND      = 516;

  localparam int KIND_COLLIDE_FORWARDED  = 1;
  localparam int KIND_COLLIDE_REDIRECTED = 2;

  typedef logic [REC_W-1:0] record_t;

  typedef struct packed {
    logic [CPL_W-1:0] data;
    longint           not_before;
    int               release_rule;  // -1 from the fields, else the case file's verdict
  } cpl_job_t;

  typedef struct packed {
    logic [CPL_W-1:0] data;
    longint           sent;
  } cpl_expect_t;

  // HEADER FIELDS
  function automatic logic [1:0] hdr_class(logic [HDR_W-1:0] header);
    return header[HDR_CLASS_LO +: 2];
  endfunction

  function automatic logic [HDR_W-1:0] hdr_with_handle(logic [HDR_W-1:0] header, logic [15:0] handle,
                                                       logic shared);
    logic [HDR_W-1:0] result;
    result = header;
    result[HDR_HANDLE_LO +: 16] = handle;
    result[HDR_SHARED] = shared;
    return result;
  endfunction

  function automatic logic [HDR_W-1:0] hdr_with_tag(logic [HDR_W-1:0] header, logic [15:0] tag);
    logic [HDR_W-1:0] result;
    result = header;
    result[HDR_TAG_LO +: TAG_W] = tag;
    return result;
  endfunction

  // COMPLETION FIELDS
  function automatic logic [CPL_W-1:0] cpl_make(logic [11:0] dest, logic [15:0] requester, logic [15:0] tag,
                                                logic io, logic [2:0] status, logic [11:0] bcount,
                                                logic [9:0] length, logic [6:0] laddr);
    logic [CPL_W-1:0] result;
    result = {$urandom, $urandom, $urandom, $urandom};
    result[CPL_DEST_LO +: 12]   = dest;
    result[CPL_REQID_LO +: 16]  = requester;
    result[CPL_TAG_LO +: 16]    = tag;
    result[CPL_IO]              = io;
    result[CPL_STATUS_LO +: 3]  = status;
    result[CPL_BCOUNT_LO +: 12] = bcount;
    result[CPL_LEN_LO +: 10]    = length;
    result[CPL_LADDR_LO +: 7]   = laddr;
    return result;
  endfunction

  function automatic logic [CPL_W-1:0] cpl_with_lookup(logic [CPL_W-1:0] data, logic [11:0] dest,
                                                       logic generation, logic [5:0] entry);
    logic [CPL_W-1:0] result;
    result = data;
    result[CPL_DEST_LO +: 12] = dest;
    result[CPL_TAG_LO +: 16]  = {9'b0, generation, entry};
    return result;
  endfunction

  function automatic bit io_release(logic [CPL_W-1:0] data);
    int length;
    int status;
    int bcount;
    int laddr;
    length = int'(data[CPL_LEN_LO +: 10]);
    status = int'(data[CPL_STATUS_LO +: 3]);
    bcount = int'(data[CPL_BCOUNT_LO +: 12]);
    laddr  = int'(data[CPL_LADDR_LO +: 2]);
    return length == 0 || status != 0 || (bcount != 0 && bcount <= 4 * length - laddr);
  endfunction

  // REGISTER ADDRESSES
  function automatic logic [15:0] reg_address(int port, logic [2:0] space, logic [10:0] index);
    return {2'(port), space, index};
  endfunction

endpackage
