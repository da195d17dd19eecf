// Shared sizes and codes of the scatter engine
package scatter_pkg;

  // Field lanes a slice; the specification allows 2 to 5
  localparam int LANES = 4;

  // Slices and their split of the ingress
  localparam int SLICES = 6;
  localparam int SLICE_BITS = 3;

  // Addresses
  localparam int ADDR_W = 64;
  localparam int LINE_ADDR_W = 58;
  localparam int HALF_ADDR_W = 59;

  // Ingress stream
  localparam int IN_W = 512;
  localparam int IN_EMPTY_W = 6;
  localparam int SLICE_IN_W = 128;
  localparam int SLICE_EMPTY_W = 4;

  // Host port
  localparam int LINE_W = 512;
  localparam int HALF_W = 256;
  localparam int LINE_BYTES = 64;
  localparam int HALF_BYTES = 32;
  localparam int TAG_W = 5;
  localparam int MERGE_BUFFERS = 4;
  localparam int BUF_W = 2;

  // Slice request credits, each stream, in beats
  localparam int REQ_CREDITS = 4;

  // Message opcodes (header byte 0)
  localparam logic [7:0] OP_DATA = 8'h01;
  localparam logic [7:0] OP_DESC = 8'h02;
  localparam logic [7:0] OP_FLUSH = 8'h03;

  // Descriptor table
  localparam int TABLE_DEPTH = 256;
  localparam int TABLE_ADDR_W = 8;
  localparam int MAX_FIELDS = 32;

  // Staging ring of 16-byte entries
  localparam int STAGE_DEPTH = 128;
  localparam int STAGE_ADDR_W = 7;

  // Write-combining slots
  localparam int SLOTS = 64;
  localparam int SLOT_W = 6;

  // Scan chains
  localparam int SLICE_SCAN_CHAINS = 12;
  localparam int TOP_SCAN_CHAINS = 36;
  localparam int ENGINE_SCAN_CHAINS = SLICES * SLICE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Macros a slice and BIST
  localparam int SLICE_MACROS = 7;

  // JTAG
  localparam int IR_W = 4;
  localparam logic [IR_W-1:0] IR_IDCODE = 4'b0001;
  localparam logic [IR_W-1:0] IR_MBIST_RUN = 4'b1000;
  localparam logic [IR_W-1:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [IR_W-1:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h1000_5001;

endpackage
