package demod_pkg;

  // system time
  localparam int TIME_BITS = 20;
  localparam int TIME_MODULUS = 786432;
  localparam int SAMPLES_PER_CHIP = 8;
  localparam int SAMPLES_PER_SYMBOL = 512;
  localparam int SAMPLES_PER_PCG = 12288;
  localparam int SAMPLES_PER_FRAME = 196608;
  localparam int SAMPLES_PER_ROLL = 262144;

  // command headers
  localparam logic [2:0] CMD_SYNC = 3'b101;
  localparam logic [3:0] OP_REG_WRITE = 4'h1;
  localparam logic [3:0] OP_REG_READ = 4'h2;
  localparam logic [3:0] OP_DI_WRITE = 4'h3;
  localparam logic [3:0] OP_DI_READ = 4'h4;
  localparam logic [3:0] OP_SE_READ = 4'h5;

  // result headers
  localparam logic [3:0] RES_SYNC = 4'hA;
  localparam logic [3:0] TYPE_REG_REPLY = 4'h1;
  localparam logic [3:0] TYPE_DI_REPLY = 4'h2;
  localparam logic [3:0] TYPE_SE_REPLY = 4'h3;
  localparam logic [3:0] TYPE_FRAME = 4'h4;
  localparam logic [3:0] TYPE_SEARCH = 4'h5;
  localparam logic [3:0] TYPE_EVENT = 4'h6;

  // register windows
  localparam int REG_WINDOW = 128;
  localparam logic [7:0] REG_BASE_GLOBAL = 8'h00;
  localparam logic [7:0] REG_BASE_SEARCHER = 8'h10;
  localparam logic [7:0] REG_BASE_FINGER = 8'h20;
  localparam logic [7:0] REG_BASE_COMBINER = 8'h60;
  localparam logic [7:0] REG_BASE_DECODER = 8'h70;

  // memory windows
  localparam int DI_WORDS = 512;
  localparam int SE_WORDS = 512;

  // Odd parity: a header is valid when the XOR of all 32 bits is 1.
  function automatic logic header_parity(input logic [31:1] fields);
    return ~(^fields);
  endfunction

  function automatic logic [31:0] result_header(input logic [3:0] packet_type,
                                                input logic [9:0] length,
                                                input logic [12:0] tag);
    logic [31:1] fields;
    fields = {RES_SYNC, packet_type, length, tag};
    return {fields, header_parity(fields)};
  endfunction

endpackage
