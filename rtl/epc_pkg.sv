package epc_pkg;

  localparam int LANES = 16;
  localparam int CONTEXTS = 32;
  localparam int POSITIONS = 8;

  // flits the slice input holds (input register and FIFO); the crossbar's credit count per slice
  localparam int SLICE_CREDITS = 6;

  typedef struct packed {
    logic [7:0]  table_id;
    logic [15:0] sample;
    logic [2:0]  position;
    logic        concat;
    logic [7:0]  expected;
    logic [3:0]  granules;
  } flit_meta_t;

  // egress tag fields
  typedef struct packed {
    logic [3:0]  reserved;
    logic        error;
    logic        last;
    logic [1:0]  index;
    logic [7:0]  table_id;
    logic [15:0] sample;
  } egress_tag_t;

endpackage
