// Slice partition
// A slice takes whole messages at 16 bytes a cycle, stages their payload,
// extracts and converts LANES fields a cycle, packs them into half-lines and
// combines those into host lines. The seven macros sit behind their wrappers
// here, where the BIST controller can reach all of them.
module scatter_slice
  import scatter_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Ingress chunks
  input  logic                     in_valid,
  output logic                     in_ready,
  input  logic [SLICE_IN_W-1:0]    in_data,
  input  logic                     in_last,
  input  logic [SLICE_EMPTY_W-1:0] in_empty,

  // Requests to the top
  output logic                     req_valid,
  output logic                     req_merge,
  output logic                     req_read,
  output logic                     req_high,
  output logic [LINE_ADDR_W-1:0]   req_addr,
  output logic [BUF_W-1:0]         req_tag,
  output logic [HALF_W-1:0]        req_data,
  input  logic [1:0]               req_credit,
  output logic                     req_flush_done,

  // Read responses
  input  logic                     rsp_valid,
  input  logic [BUF_W-1:0]         rsp_tag,
  input  logic                     rsp_high,
  input  logic [HALF_W-1:0]        rsp_data,

  // Memory BIST
  input  logic                     bist_start,
  output logic                     bist_done,
  output logic [SLICE_MACROS-1:0]  bist_fail,

  // Scan
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out,
  input  logic                     scan_en,
  input  logic                     test_mode
);

  logic rst;
  logic port_hold;
  logic ingress_ready;
  logic request_valid;
  logic request_flush_done;

  // Chains are stitched after placement
  assign scan_out = '0;

  reset_sync u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst),
    .rst_early (),
    .port_hold (port_hold)
  );

  // Port handshakes closed around reset
  assign in_ready = ingress_ready & ~port_hold;
  assign req_valid = request_valid & ~port_hold;
  assign req_flush_done = request_flush_done & ~port_hold;

  // Front end nets
  // Struct addresses travel as a group base and an offset a lane. An offset
  // holds up to LANES strides and a destination offset, each under 64 KB.
  localparam int DEST_OFFSET_W = $clog2((LANES + 1) * 65536);

  logic                          stage_write;
  logic [SLICE_IN_W-1:0]         stage_wdata;
  logic [7:0]                    stage_written;
  logic                          stage_room;
  logic [7:0]                    stage_tail;
  logic                          mq_valid;
  logic                          mq_pop;
  logic [1:0]                    mq_kind;
  logic [2:0]                    mq_slot;
  logic [7:0]                    mq_index;
  logic [7:0]                    mq_start;
  logic [15:0]                   mq_count;
  logic [ADDR_W-1:0]             mq_base;
  logic                          header_push;
  logic [1:0]                    header_kind;
  logic [7:0]                    header_index;
  logic [7:0]                    msg_complete;
  logic [8*25-1:0]               msg_length;
  logic [8*8-1:0]                msg_end;
  logic                          msg_retire;
  logic                          fetch_valid;
  logic                          fetch_grant;
  logic [STAGE_ADDR_W-1:0]       fetch_entry;
  logic                          word_read;
  logic                          word_valid;
  logic [STAGE_ADDR_W-1:0]       word_entry;
  logic                          load_desc;
  logic [7:0]                    load_entry;
  logic [SLICE_IN_W-1:0]         read_data;
  logic                          window_load;
  logic [1:0]                    window_slot;
  logic                          job_valid;
  logic                          job_ready;
  logic                          job_file;
  logic                          file_release;
  logic                          release_file;
  logic [1:0]                    job_kind;
  logic [2:0]                    job_slot;
  logic [15:0]                   job_count;
  logic [ADDR_W-1:0]             job_base;
  logic [7:0]                    job_start;
  logic                          head_file;
  logic [5:0]                    head_fields;
  logic [2:0]                    head_lane_mod;
  logic [2:0]                    head_lane_div;
  logic [7:0]                    job_limit;
  logic [LANES*5-1:0]            job_init_field;
  logic [LANES*3-1:0]            job_init_step;
  logic [LANES-1:0]              job_init_carry;
  logic [(LANES+1)*12-1:0]       head_size_mult;
  logic [(LANES+1)*19-1:0]       head_stride_mult;
  logic                          lane_file;
  logic [LANES*5-1:0]            lane_index;
  logic [5:0]                    lane_loaded;
  logic [LANES*32-1:0]           lane_entry;
  logic                          advance;
  logic [LANES-1:0]              issue_valid;
  logic [LANES-1:0]              issue_swap;
  logic [LANES-1:0]              issue_sign;
  logic [LANES*6-1:0]            issue_offset;
  logic [LANES*3-1:0]            issue_size;
  logic [LANES*2-1:0]            issue_dst;
  logic [ADDR_W-1:0]             issue_dest_base;
  logic [LANES*DEST_OFFSET_W-1:0] issue_dest_offset;
  logic                          issue_end;
  logic                          pack_idle;
  logic [LANES-1:0]              field_valid;
  logic [LANES-1:0]              field_fill;
  logic [LANES*64-1:0]           field_bytes;
  logic [ADDR_W-1:0]             field_dest_base;
  logic [LANES*DEST_OFFSET_W-1:0] field_dest_offset;
  logic [LANES*64-1:0]           lane_value;
  logic [LANES*3-1:0]            field_size;
  logic [LANES*2-1:0]            field_dst;
  logic                          field_end;

  // Half-lines and flush
  logic                          hl_valid;
  logic                          hl_ready;
  logic [HALF_ADDR_W-1:0]        hl_addr;
  logic [HALF_W-1:0]             hl_data;
  logic [HALF_BYTES-1:0]         hl_mask;
  logic                          wc_flush;
  logic                          wc_flush_done;

  // Back end nets
  logic                          ord_valid;
  logic                          ord_ready;
  logic                          ord_read;
  logic [LINE_ADDR_W-1:0]        ord_addr;
  logic [BUF_W-1:0]              ord_tag;
  logic [LINE_W-1:0]             ord_data;
  logic                          mrg_valid;
  logic                          mrg_ready;
  logic                          mrg_high;
  logic [LINE_ADDR_W-1:0]        mrg_addr;
  logic [BUF_W-1:0]              mrg_tag;
  logic [HALF_W-1:0]             mrg_data;
  logic                          resp_valid;
  logic [BUF_W-1:0]              resp_tag;
  logic                          resp_high;
  logic [HALF_W-1:0]             resp_data;
  logic                          request_idle;

  // Memory ports
  logic                          stg_we;
  logic                          stg_re;
  logic [STAGE_ADDR_W-1:0]       stg_waddr;
  logic [STAGE_ADDR_W-1:0]       stg_raddr;
  logic [SLICE_IN_W-1:0]         stg_wdata;
  logic [SLICE_IN_W-1:0]         stg_rdata;
  logic                          tbl_ce;
  logic                          tbl_we;
  logic [TABLE_ADDR_W-1:0]       tbl_addr;
  logic [31:0]                   tbl_wdata;
  logic [31:0]                   tbl_rdata;
  logic                          wcd_ce;
  logic                          wcd_we;
  logic [SLOT_W-1:0]             wcd_addr;
  logic [LINE_W-1:0]             wcd_wdata;
  logic [LINE_W-1:0]             wcd_rdata;
  logic                          tag_we;
  logic                          tag_re;
  logic [SLOT_W-1:0]             tag_waddr;
  logic [SLOT_W-1:0]             tag_raddr;
  logic [63:0]                   tag_wdata;
  logic [63:0]                   tag_rdata;
  logic                          msk_we;
  logic                          msk_re;
  logic [SLOT_W-1:0]             msk_waddr;
  logic [SLOT_W-1:0]             msk_raddr;
  logic [63:0]                   msk_wdata;
  logic [63:0]                   msk_rdata;

  // BIST nets
  logic                          bist_active;
  logic [SLICE_MACROS-1:0]       bist_we;
  logic [SLICE_MACROS-1:0]       bist_re;
  logic [7:0]                    bist_addr;
  logic                          bist_value;
  logic [SLICE_MACROS-1:0]       bist_mismatch;

  // Front end: port, staging, table, sequencer
  slice_ingress u_ingress (
    .in_ready (ingress_ready),
    .*
  );

  staging_buffer u_staging (.*);

  descriptor_table u_table_control (.*);

  field_sequencer u_sequencer (.*);

  // Extraction and conversion
  field_extractor u_extractor (
    .window_data (read_data),
    .*
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    convert_lane u_convert (
      .source (field_bytes[64*lane +: 64]),
      .size   (field_size[3*lane +: 3]),
      .dst    (field_dst[2*lane +: 2]),
      .fill   (field_fill[lane]),
      .value  (lane_value[64*lane +: 64])
    );
  end

  pack_shifter u_pack (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .in_ready         (advance),
    .lane_valid       (field_valid),
    .lane_value       (lane_value),
    .lane_dest_base   (field_dest_base),
    .lane_dest_offset (field_dest_offset),
    .lane_dst         (field_dst),
    .lane_end         (field_end),
    .hl_valid         (hl_valid),
    .hl_ready         (hl_ready),
    .hl_addr          (hl_addr),
    .hl_data          (hl_data),
    .hl_mask          (hl_mask),
    .pack_idle        (pack_idle)
  );

  // Write combining and host requests
  write_combine u_combine (.*);

  host_request u_request (
    .req_valid      (request_valid),
    .req_flush_done (request_flush_done),
    .*
  );

  // Staging ring, low and high 8 bytes
  sram_rf_128x64 u_stage_lo (
    .clk           (clk),
    .scan_en       (scan_en),
    .we            (stg_we),
    .waddr         (stg_waddr),
    .wdata         (stg_wdata[63:0]),
    .re            (stg_re),
    .raddr         (stg_raddr),
    .rdata         (stg_rdata[63:0]),
    .bist_active   (bist_active),
    .bist_we       (bist_we[0]),
    .bist_re       (bist_re[0]),
    .bist_addr     (bist_addr),
    .bist_value    (bist_value),
    .bist_mismatch (bist_mismatch[0])
  );

  sram_rf_128x64 u_stage_hi (
    .clk           (clk),
    .scan_en       (scan_en),
    .we            (stg_we),
    .waddr         (stg_waddr),
    .wdata         (stg_wdata[127:64]),
    .re            (stg_re),
    .raddr         (stg_raddr),
    .rdata         (stg_rdata[127:64]),
    .bist_active   (bist_active),
    .bist_we       (bist_we[1]),
    .bist_re       (bist_re[1]),
    .bist_addr     (bist_addr),
    .bist_value    (bist_value),
    .bist_mismatch (bist_mismatch[1])
  );

  // Descriptor table
  sram_sp_256x32 u_table (
    .clk           (clk),
    .scan_en       (scan_en),
    .ce            (tbl_ce),
    .we            (tbl_we),
    .addr          (tbl_addr),
    .wdata         (tbl_wdata),
    .rdata         (tbl_rdata),
    .bist_active   (bist_active),
    .bist_we       (bist_we[2]),
    .bist_re       (bist_re[2]),
    .bist_addr     (bist_addr),
    .bist_value    (bist_value),
    .bist_mismatch (bist_mismatch[2])
  );

  // Slot data, low and high half-lines
  sram_sp_64x256 u_data_lo (
    .clk           (clk),
    .scan_en       (scan_en),
    .ce            (wcd_ce),
    .we            (wcd_we),
    .addr          (wcd_addr),
    .wdata         (wcd_wdata[255:0]),
    .rdata         (wcd_rdata[255:0]),
    .bist_active   (bist_active),
    .bist_we       (bist_we[3]),
    .bist_re       (bist_re[3]),
    .bist_addr     (bist_addr),
    .bist_value    (bist_value),
    .bist_mismatch (bist_mismatch[3])
  );

  sram_sp_64x256 u_data_hi (
    .clk           (clk),
    .scan_en       (scan_en),
    .ce            (wcd_ce),
    .we            (wcd_we),
    .addr          (wcd_addr),
    .wdata         (wcd_wdata[511:256]),
    .rdata         (wcd_rdata[511:256]),
    .bist_active   (bist_active),
    .bist_we       (bist_we[4]),
    .bist_re       (bist_re[4]),
    .bist_addr     (bist_addr),
    .bist_value    (bist_value),
    .bist_mismatch (bist_mismatch[4])
  );

  // Slot tags and byte masks
  sram_rf_64x64 u_tags (
    .clk           (clk),
    .scan_en       (scan_en),
    .we            (tag_we),
    .waddr         (tag_waddr),
    .wdata         (tag_wdata),
    .re            (tag_re),
    .raddr         (tag_raddr),
    .rdata         (tag_rdata),
    .bist_active   (bist_active),
    .bist_we       (bist_we[5]),
    .bist_re       (bist_re[5]),
    .bist_addr     (bist_addr),
    .bist_value    (bist_value),
    .bist_mismatch (bist_mismatch[5])
  );

  sram_rf_64x64 u_masks (
    .clk           (clk),
    .scan_en       (scan_en),
    .we            (msk_we),
    .waddr         (msk_waddr),
    .wdata         (msk_wdata),
    .re            (msk_re),
    .raddr         (msk_raddr),
    .rdata         (msk_rdata),
    .bist_active   (bist_active),
    .bist_we       (bist_we[6]),
    .bist_re       (bist_re[6]),
    .bist_addr     (bist_addr),
    .bist_value    (bist_value),
    .bist_mismatch (bist_mismatch[6])
  );

  // March C- over all seven macros
  mbist_controller u_mbist (
    .clk           (clk),
    .rst           (rst),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .bist_active   (bist_active),
    .bist_we       (bist_we),
    .bist_re       (bist_re),
    .bist_addr     (bist_addr),
    .bist_value    (bist_value),
    .bist_mismatch (bist_mismatch)
  );

endmodule
