// Shared sizes, encodings and bucket hashes of the flow table.
package hte_pkg;

  // SIZES
  localparam int KEY_W      = 104;
  localparam int ACTION_W   = 23;
  localparam int ENTRY_W    = 128;
  localparam int TAG_W      = 8;
  localparam int BUCKET_W   = 9;
  localparam int ROW_W      = 8;
  localparam int NUM_SUB    = 4;
  localparam int NUM_SLOT   = 2;
  localparam int COUNT_ADDR_W = 6;
  localparam int COUNT_DATA_W = 64;
  localparam int NUM_ENTRY_RAM = 16;
  localparam int NUM_COUNT_RAM = 4;
  localparam int NUM_RAM    = NUM_ENTRY_RAM + NUM_COUNT_RAM;

  // ENTRY LAYOUT
  typedef struct packed {
    logic                valid;
    logic [ACTION_W-1:0] action;
    logic [KEY_W-1:0]    key;
  } entry_t;

  // LEARNING OPERATIONS
  localparam logic [1:0] OP_INSERT = 2'd0;
  localparam logic [1:0] OP_DELETE = 2'd1;

  // RESPONSE STATUS
  localparam logic [2:0] ST_INSERTED     = 3'd0;
  localparam logic [2:0] ST_INSERTED_CAM = 3'd1;
  localparam logic [2:0] ST_FULL         = 3'd2;
  localparam logic [2:0] ST_DELETED      = 3'd3;
  localparam logic [2:0] ST_NOT_FOUND    = 3'd4;
  localparam logic [2:0] ST_BAD_OP       = 3'd5;

  // BUCKET HASHES
  // CRC-16 of the key, most significant key bit first, initial value zero, no reflection
  // and no final XOR. The low nine bits of the remainder are the bucket index.
  localparam logic [15:0] HASH_POLY [NUM_SUB] = '{16'h1021, 16'h8005, 16'h3D65, 16'h8BB7};

  function automatic logic [BUCKET_W-1:0] bucket_hash(input int sub, input logic [KEY_W-1:0] key);
    logic [15:0] crc;
    logic        feedback;
    crc = 16'h0000;
    for (int i = KEY_W - 1; i >= 0; i--) begin
      feedback = crc[15] ^ key[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) begin
        crc = crc ^ HASH_POLY[sub];
      end
    end
    return crc[BUCKET_W-1:0];
  endfunction

endpackage
