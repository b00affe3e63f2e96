// Time-slice link multiplexer: four lanes in, two framed links out.
module lmux #(
  parameter int CHANNELS = 12,
  parameter int SCAN_CHAINS = 23
) (
  // CORE CLOCK AND RESET
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   slice_marker,

  // APB
  input  logic                   apb_clk,
  input  logic                   apb_rst_n,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_rst_done,

  // SCAN
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // LANES
  input  logic                   lane0_clk,
  input  logic [15:0]            lane0_data,
  input  logic                   lane0_frame,
  input  logic                   lane1_clk,
  input  logic [15:0]            lane1_data,
  input  logic                   lane1_frame,
  input  logic                   lane2_clk,
  input  logic [15:0]            lane2_data,
  input  logic                   lane2_frame,
  input  logic                   lane3_clk,
  input  logic [15:0]            lane3_data,
  input  logic                   lane3_frame,

  // LINKS
  output logic [31:0]            link0_data,
  output logic                   link0_valid,
  output logic                   link0_start,
  output logic [31:0]            link1_data,
  output logic                   link1_valid,
  output logic                   link1_start
);

  localparam int NCH = 4 * CHANNELS;

  // RESETS
  logic core_rst_sync_n;
  logic apb_rst_sync_n;

  reset_sync u_core_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (core_rst_sync_n)
  );

  reset_sync u_apb_reset (
    .clk         (apb_clk),
    .async_rst_n (apb_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (apb_rst_sync_n)
  );

  // Chains are stitched by the flow after placement
  assign scan_out = '0;

  // LANE RECEIVERS
  logic [3:0]       lane_clk;
  logic [3:0][15:0] lane_data;
  logic [3:0]       lane_frame;
  logic [3:0]       word_valid;
  logic [3:0][15:0] word_data;
  logic [3:0]       word_frame;
  logic [3:0]       lane_overflow;

  assign lane_clk = {lane3_clk, lane2_clk, lane1_clk, lane0_clk};
  assign lane_data = {lane3_data, lane2_data, lane1_data, lane0_data};
  assign lane_frame = {lane3_frame, lane2_frame, lane1_frame, lane0_frame};

  lane_rx #(.CHANNELS(CHANNELS)) u_lane_rx0 (
    .lane_clk   (lane_clk[0]),
    .lane_data  (lane_data[0]),
    .lane_frame (lane_frame[0]),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .scan_mode  (scan_mode),
    .word_valid (word_valid[0]),
    .word_data  (word_data[0]),
    .word_frame (word_frame[0]),
    .overflow   (lane_overflow[0])
  );

  lane_rx #(.CHANNELS(CHANNELS)) u_lane_rx1 (
    .lane_clk   (lane_clk[1]),
    .lane_data  (lane_data[1]),
    .lane_frame (lane_frame[1]),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .scan_mode  (scan_mode),
    .word_valid (word_valid[1]),
    .word_data  (word_data[1]),
    .word_frame (word_frame[1]),
    .overflow   (lane_overflow[1])
  );

  lane_rx #(.CHANNELS(CHANNELS)) u_lane_rx2 (
    .lane_clk   (lane_clk[2]),
    .lane_data  (lane_data[2]),
    .lane_frame (lane_frame[2]),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .scan_mode  (scan_mode),
    .word_valid (word_valid[2]),
    .word_data  (word_data[2]),
    .word_frame (word_frame[2]),
    .overflow   (lane_overflow[2])
  );

  lane_rx #(.CHANNELS(CHANNELS)) u_lane_rx3 (
    .lane_clk   (lane_clk[3]),
    .lane_data  (lane_data[3]),
    .lane_frame (lane_frame[3]),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .scan_mode  (scan_mode),
    .word_valid (word_valid[3]),
    .word_data  (word_data[3]),
    .word_frame (word_frame[3]),
    .overflow   (lane_overflow[3])
  );

  // CLOSE AND CONFIGURATION
  logic                   close_accept;
  logic                   close_stage;
  logic [15:0]            close_stage_slice;
  logic [2:0]             close_stage_slot;
  logic [NCH-1:0]         cfg_map;
  logic [4*NCH-1:0]       cfg_quota;
  logic [8:0]             cfg_watermark;
  logic [15:0]            cfg_slice_length;
  logic                   writer_idle;
  logic [1:0]             slice_sent;
  logic [15:0]            markers_ignored;

  slice_timer #(.CHANNELS(CHANNELS)) u_slice_timer (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .slice_marker      (slice_marker),
    .cfg_slice_length  (cfg_slice_length),
    .writer_idle       (writer_idle),
    .slice_sent        (slice_sent),
    .close_accept      (close_accept),
    .close_stage       (close_stage),
    .close_stage_slice (close_stage_slice),
    .close_stage_slot  (close_stage_slot),
    .markers_ignored   (markers_ignored)
  );

  // SEGMENTERS
  logic [3:0]       alloc_req;
  logic [3:0]       alloc_grant;
  logic [3:0][8:0]  alloc_block;
  logic [9:0]       total_occupancy;
  logic [9:0]       occupancy_peak;
  logic [1:0]       occ_dec_valid;
  logic [1:0][6:0]  occ_dec_channel;
  logic [3:0]       link_wr_valid;
  logic [3:0][8:0]  link_wr_block;
  logic [3:0][8:0]  link_wr_next;
  logic [3:0]       link_mark;
  logic [3:0]       link_mark_done;
  logic [3:0]       wq_push;
  logic [3:0]       wq_token;
  logic [3:0][1:0]  wq_bank;
  logic [3:0][8:0]  wq_row;
  logic [3:0][31:0] wq_data;
  logic [3:0]       wq_refused;
  logic [3:0][3:0]  wq_room;
  logic [3:0][3:0]  wq_spare;
  logic [3:0][6:0]  shadow_index;
  logic [3:0][24:0] shadow_data;
  logic [3:0]       shadow_busy;
  logic [6:0]       cnt_index;
  logic [3:0][9:0]  lane_cnt_occ;
  logic [3:0][15:0] lane_cnt_loss;

  segmenter #(.CHANNELS(CHANNELS), .LANE(0)) u_segmenter0 (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .word_valid      (word_valid[0]),
    .word_data       (word_data[0]),
    .word_frame      (word_frame[0]),
    .close_stage     (close_stage),
    .cfg_quota       (cfg_quota),
    .cfg_watermark   (cfg_watermark),
    .alloc_req       (alloc_req[0]),
    .alloc_grant     (alloc_grant[0]),
    .alloc_block     (alloc_block[0]),
    .total_occupancy (total_occupancy),
    .occ_dec_valid   (occ_dec_valid),
    .occ_dec_channel (occ_dec_channel),
    .link_wr_valid   (link_wr_valid[0]),
    .link_wr_block   (link_wr_block[0]),
    .link_wr_next    (link_wr_next[0]),
    .link_mark       (link_mark[0]),
    .link_mark_done  (link_mark_done[0]),
    .wq_push         (wq_push[0]),
    .wq_token        (wq_token[0]),
    .wq_bank         (wq_bank[0]),
    .wq_row          (wq_row[0]),
    .wq_data         (wq_data[0]),
    .wq_refused      (wq_refused[0]),
    .wq_room         (wq_room[0]),
    .wq_spare        (wq_spare[0]),
    .shadow_index    (shadow_index[0]),
    .shadow_data     (shadow_data[0]),
    .shadow_busy     (shadow_busy[0]),
    .cnt_index       (cnt_index),
    .cnt_occ         (lane_cnt_occ[0]),
    .cnt_loss        (lane_cnt_loss[0])
  );

  segmenter #(.CHANNELS(CHANNELS), .LANE(1)) u_segmenter1 (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .word_valid      (word_valid[1]),
    .word_data       (word_data[1]),
    .word_frame      (word_frame[1]),
    .close_stage     (close_stage),
    .cfg_quota       (cfg_quota),
    .cfg_watermark   (cfg_watermark),
    .alloc_req       (alloc_req[1]),
    .alloc_grant     (alloc_grant[1]),
    .alloc_block     (alloc_block[1]),
    .total_occupancy (total_occupancy),
    .occ_dec_valid   (occ_dec_valid),
    .occ_dec_channel (occ_dec_channel),
    .link_wr_valid   (link_wr_valid[1]),
    .link_wr_block   (link_wr_block[1]),
    .link_wr_next    (link_wr_next[1]),
    .link_mark       (link_mark[1]),
    .link_mark_done  (link_mark_done[1]),
    .wq_push         (wq_push[1]),
    .wq_token        (wq_token[1]),
    .wq_bank         (wq_bank[1]),
    .wq_row          (wq_row[1]),
    .wq_data         (wq_data[1]),
    .wq_refused      (wq_refused[1]),
    .wq_room         (wq_room[1]),
    .wq_spare        (wq_spare[1]),
    .shadow_index    (shadow_index[1]),
    .shadow_data     (shadow_data[1]),
    .shadow_busy     (shadow_busy[1]),
    .cnt_index       (cnt_index),
    .cnt_occ         (lane_cnt_occ[1]),
    .cnt_loss        (lane_cnt_loss[1])
  );

  segmenter #(.CHANNELS(CHANNELS), .LANE(2)) u_segmenter2 (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .word_valid      (word_valid[2]),
    .word_data       (word_data[2]),
    .word_frame      (word_frame[2]),
    .close_stage     (close_stage),
    .cfg_quota       (cfg_quota),
    .cfg_watermark   (cfg_watermark),
    .alloc_req       (alloc_req[2]),
    .alloc_grant     (alloc_grant[2]),
    .alloc_block     (alloc_block[2]),
    .total_occupancy (total_occupancy),
    .occ_dec_valid   (occ_dec_valid),
    .occ_dec_channel (occ_dec_channel),
    .link_wr_valid   (link_wr_valid[2]),
    .link_wr_block   (link_wr_block[2]),
    .link_wr_next    (link_wr_next[2]),
    .link_mark       (link_mark[2]),
    .link_mark_done  (link_mark_done[2]),
    .wq_push         (wq_push[2]),
    .wq_token        (wq_token[2]),
    .wq_bank         (wq_bank[2]),
    .wq_row          (wq_row[2]),
    .wq_data         (wq_data[2]),
    .wq_refused      (wq_refused[2]),
    .wq_room         (wq_room[2]),
    .wq_spare        (wq_spare[2]),
    .shadow_index    (shadow_index[2]),
    .shadow_data     (shadow_data[2]),
    .shadow_busy     (shadow_busy[2]),
    .cnt_index       (cnt_index),
    .cnt_occ         (lane_cnt_occ[2]),
    .cnt_loss        (lane_cnt_loss[2])
  );

  segmenter #(.CHANNELS(CHANNELS), .LANE(3)) u_segmenter3 (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .word_valid      (word_valid[3]),
    .word_data       (word_data[3]),
    .word_frame      (word_frame[3]),
    .close_stage     (close_stage),
    .cfg_quota       (cfg_quota),
    .cfg_watermark   (cfg_watermark),
    .alloc_req       (alloc_req[3]),
    .alloc_grant     (alloc_grant[3]),
    .alloc_block     (alloc_block[3]),
    .total_occupancy (total_occupancy),
    .occ_dec_valid   (occ_dec_valid),
    .occ_dec_channel (occ_dec_channel),
    .link_wr_valid   (link_wr_valid[3]),
    .link_wr_block   (link_wr_block[3]),
    .link_wr_next    (link_wr_next[3]),
    .link_mark       (link_mark[3]),
    .link_mark_done  (link_mark_done[3]),
    .wq_push         (wq_push[3]),
    .wq_token        (wq_token[3]),
    .wq_bank         (wq_bank[3]),
    .wq_row          (wq_row[3]),
    .wq_data         (wq_data[3]),
    .wq_refused      (wq_refused[3]),
    .wq_room         (wq_room[3]),
    .wq_spare        (wq_spare[3]),
    .shadow_index    (shadow_index[3]),
    .shadow_data     (shadow_data[3]),
    .shadow_busy     (shadow_busy[3]),
    .cnt_index       (cnt_index),
    .cnt_occ         (lane_cnt_occ[3]),
    .cnt_loss        (lane_cnt_loss[3])
  );

  // BUFFER MANAGER
  logic [1:0]      free_valid;
  logic [1:0][8:0] free_block;
  logic [1:0][6:0] free_channel;
  logic            link_phase;
  logic [1:0]      link_rd_en;
  logic [1:0][8:0] link_rd_block;
  logic [1:0][8:0] link_rd_next;

  buffer_manager u_buffer_manager (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .alloc_req       (alloc_req),
    .alloc_grant     (alloc_grant),
    .alloc_block     (alloc_block),
    .total_occupancy (total_occupancy),
    .occupancy_peak  (occupancy_peak),
    .free_valid      (free_valid),
    .free_block      (free_block),
    .free_channel    (free_channel),
    .occ_dec_valid   (occ_dec_valid),
    .occ_dec_channel (occ_dec_channel),
    .link_wr_valid   (link_wr_valid),
    .link_wr_block   (link_wr_block),
    .link_wr_next    (link_wr_next),
    .link_mark       (link_mark),
    .link_mark_done  (link_mark_done),
    .link_phase      (link_phase),
    .link_rd_en      (link_rd_en),
    .link_rd_block   (link_rd_block),
    .link_rd_next    (link_rd_next)
  );

  // WRITE CROSSBAR AND DESCRIPTOR WRITER
  logic             queue_overflow;
  logic [3:0]       bank_wr_en;
  logic [3:0][8:0]  bank_wr_row;
  logic [3:0][31:0] bank_wr_data;
  logic             desc_wr_en;
  logic [7:0]       desc_wr_addr;
  logic [1:0][31:0] desc_wr_data;
  logic             slice_ready;
  logic [2:0]       slice_ready_slot;
  logic             xbar_close;
  logic [15:0]      xbar_close_slice;
  logic [2:0]       xbar_close_slot;

  close_register u_write_xbar_close (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .close_stage       (close_stage),
    .close_stage_slice (close_stage_slice),
    .close_stage_slot  (close_stage_slot),
    .close             (xbar_close),
    .close_slice       (xbar_close_slice),
    .close_slot        (xbar_close_slot)
  );

  write_xbar #(.CHANNELS(CHANNELS)) u_write_xbar (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .wq_push          (wq_push),
    .wq_token         (wq_token),
    .wq_bank          (wq_bank),
    .wq_row           (wq_row),
    .wq_data          (wq_data),
    .wq_refused       (wq_refused),
    .wq_room          (wq_room),
    .wq_spare         (wq_spare),
    .wq_overflow      (queue_overflow),
    .bank_wr_en       (bank_wr_en),
    .bank_wr_row      (bank_wr_row),
    .bank_wr_data     (bank_wr_data),
    .close            (xbar_close),
    .close_slice      (xbar_close_slice),
    .close_slot       (xbar_close_slot),
    .cfg_map          (cfg_map),
    .shadow_index     (shadow_index),
    .shadow_data      (shadow_data),
    .shadow_busy      (shadow_busy),
    .desc_wr_en       (desc_wr_en),
    .desc_wr_addr     (desc_wr_addr),
    .desc_wr_data     (desc_wr_data),
    .writer_idle      (writer_idle),
    .slice_ready      (slice_ready),
    .slice_ready_slot (slice_ready_slot)
  );

  // READ CROSSBAR
  logic [1:0]       rd_req;
  logic [1:0][1:0]  rd_bank;
  logic [1:0][8:0]  rd_row;
  logic [1:0]       rd_grant;
  logic [1:0]       rd_valid;
  logic [1:0][31:0] rd_data;
  logic [1:0]       tbl_req;
  logic [1:0][7:0]  tbl_addr;
  logic [1:0]       tbl_valid;
  logic [1:0][31:0] tbl_data;
  logic [1:0]       adr_req;
  logic [1:0][7:0]  adr_addr;
  logic [1:0]       adr_grant;
  logic [1:0]       adr_valid;
  logic [1:0][31:0] adr_data;
  logic [3:0]       bank_rd_en;
  logic [3:0][8:0]  bank_rd_addr;
  logic [3:0][31:0] bank_rd_data;
  logic [1:0]       desc_rd_en;
  logic [1:0][7:0]  desc_rd_addr;
  logic [1:0][31:0] desc_rd_data;

  read_xbar u_read_xbar (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .rd_req       (rd_req),
    .rd_bank      (rd_bank),
    .rd_row       (rd_row),
    .rd_grant     (rd_grant),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .tbl_req      (tbl_req),
    .tbl_addr     (tbl_addr),
    .tbl_valid    (tbl_valid),
    .tbl_data     (tbl_data),
    .adr_req      (adr_req),
    .adr_addr     (adr_addr),
    .adr_grant    (adr_grant),
    .adr_valid    (adr_valid),
    .adr_data     (adr_data),
    .bank_rd_en   (bank_rd_en),
    .bank_rd_addr (bank_rd_addr),
    .bank_rd_data (bank_rd_data),
    .desc_rd_en   (desc_rd_en),
    .desc_rd_addr (desc_rd_addr),
    .desc_rd_data (desc_rd_data)
  );

  // DATA BANKS
  sram_512x32 u_bank0 (
    .clk     (core_clk),
    .wr_en   (bank_wr_en[0]),
    .wr_addr (bank_wr_row[0]),
    .wr_data (bank_wr_data[0]),
    .rd_en   (bank_rd_en[0]),
    .rd_addr (bank_rd_addr[0]),
    .rd_data (bank_rd_data[0])
  );

  sram_512x32 u_bank1 (
    .clk     (core_clk),
    .wr_en   (bank_wr_en[1]),
    .wr_addr (bank_wr_row[1]),
    .wr_data (bank_wr_data[1]),
    .rd_en   (bank_rd_en[1]),
    .rd_addr (bank_rd_addr[1]),
    .rd_data (bank_rd_data[1])
  );

  sram_512x32 u_bank2 (
    .clk     (core_clk),
    .wr_en   (bank_wr_en[2]),
    .wr_addr (bank_wr_row[2]),
    .wr_data (bank_wr_data[2]),
    .rd_en   (bank_rd_en[2]),
    .rd_addr (bank_rd_addr[2]),
    .rd_data (bank_rd_data[2])
  );

  sram_512x32 u_bank3 (
    .clk     (core_clk),
    .wr_en   (bank_wr_en[3]),
    .wr_addr (bank_wr_row[3]),
    .wr_data (bank_wr_data[3]),
    .rd_en   (bank_rd_en[3]),
    .rd_addr (bank_rd_addr[3]),
    .rd_data (bank_rd_data[3])
  );

  // DESCRIPTOR BANKS
  sram_256x32 u_desc0 (
    .clk     (core_clk),
    .wr_en   (desc_wr_en),
    .wr_addr (desc_wr_addr),
    .wr_data (desc_wr_data[0]),
    .rd_en   (desc_rd_en[0]),
    .rd_addr (desc_rd_addr[0]),
    .rd_data (desc_rd_data[0])
  );

  sram_256x32 u_desc1 (
    .clk     (core_clk),
    .wr_en   (desc_wr_en),
    .wr_addr (desc_wr_addr),
    .wr_data (desc_wr_data[1]),
    .rd_en   (desc_rd_en[1]),
    .rd_addr (desc_rd_addr[1]),
    .rd_data (desc_rd_data[1])
  );

  // FRAMERS
  logic [1:0][31:0] link_data;
  logic [1:0]       link_valid;
  logic [1:0]       link_start;
  logic [1:0]       framer_close;
  logic [1:0][15:0] framer_close_slice;
  logic [1:0][2:0]  framer_close_slot;

  close_register u_framer0_close (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .close_stage       (close_stage),
    .close_stage_slice (close_stage_slice),
    .close_stage_slot  (close_stage_slot),
    .close             (framer_close[0]),
    .close_slice       (framer_close_slice[0]),
    .close_slot        (framer_close_slot[0])
  );

  framer #(.CHANNELS(CHANNELS), .LINK(0)) u_framer0 (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .close            (framer_close[0]),
    .close_slice      (framer_close_slice[0]),
    .close_slot       (framer_close_slot[0]),
    .cfg_map          (cfg_map),
    .slice_ready      (slice_ready),
    .slice_ready_slot (slice_ready_slot),
    .slice_sent       (slice_sent[0]),
    .tbl_req          (tbl_req[0]),
    .tbl_addr         (tbl_addr[0]),
    .tbl_valid        (tbl_valid[0]),
    .tbl_data         (tbl_data[0]),
    .adr_req          (adr_req[0]),
    .adr_addr         (adr_addr[0]),
    .adr_grant        (adr_grant[0]),
    .adr_valid        (adr_valid[0]),
    .adr_data         (adr_data[0]),
    .rd_req           (rd_req[0]),
    .rd_bank          (rd_bank[0]),
    .rd_row           (rd_row[0]),
    .rd_grant         (rd_grant[0]),
    .rd_valid         (rd_valid[0]),
    .rd_data          (rd_data[0]),
    .link_phase       (link_phase),
    .link_rd_en       (link_rd_en[0]),
    .link_rd_block    (link_rd_block[0]),
    .link_rd_next     (link_rd_next[0]),
    .free_valid       (free_valid[0]),
    .free_block       (free_block[0]),
    .free_channel     (free_channel[0]),
    .link_data        (link_data[0]),
    .link_valid       (link_valid[0]),
    .link_start       (link_start[0])
  );

  close_register u_framer1_close (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .close_stage       (close_stage),
    .close_stage_slice (close_stage_slice),
    .close_stage_slot  (close_stage_slot),
    .close             (framer_close[1]),
    .close_slice       (framer_close_slice[1]),
    .close_slot        (framer_close_slot[1])
  );

  framer #(.CHANNELS(CHANNELS), .LINK(1)) u_framer1 (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .close            (framer_close[1]),
    .close_slice      (framer_close_slice[1]),
    .close_slot       (framer_close_slot[1]),
    .cfg_map          (cfg_map),
    .slice_ready      (slice_ready),
    .slice_ready_slot (slice_ready_slot),
    .slice_sent       (slice_sent[1]),
    .tbl_req          (tbl_req[1]),
    .tbl_addr         (tbl_addr[1]),
    .tbl_valid        (tbl_valid[1]),
    .tbl_data         (tbl_data[1]),
    .adr_req          (adr_req[1]),
    .adr_addr         (adr_addr[1]),
    .adr_grant        (adr_grant[1]),
    .adr_valid        (adr_valid[1]),
    .adr_data         (adr_data[1]),
    .rd_req           (rd_req[1]),
    .rd_bank          (rd_bank[1]),
    .rd_row           (rd_row[1]),
    .rd_grant         (rd_grant[1]),
    .rd_valid         (rd_valid[1]),
    .rd_data          (rd_data[1]),
    .link_phase       (link_phase),
    .link_rd_en       (link_rd_en[1]),
    .link_rd_block    (link_rd_block[1]),
    .link_rd_next     (link_rd_next[1]),
    .free_valid       (free_valid[1]),
    .free_block       (free_block[1]),
    .free_channel     (free_channel[1]),
    .link_data        (link_data[1]),
    .link_valid       (link_valid[1]),
    .link_start       (link_start[1])
  );

  assign link0_data = link_data[0];
  assign link0_valid = link_valid[0];
  assign link0_start = link_start[0];
  assign link1_data = link_data[1];
  assign link1_valid = link_valid[1];
  assign link1_start = link_start[1];

  // CONFIGURATION AND STATUS
  logic [9:0]  cnt_occ;
  logic [15:0] cnt_loss;

  assign cnt_occ = lane_cnt_occ[0] | lane_cnt_occ[1] | lane_cnt_occ[2] | lane_cnt_occ[3];
  assign cnt_loss = lane_cnt_loss[0] | lane_cnt_loss[1] | lane_cnt_loss[2] | lane_cnt_loss[3];

  apb_regs #(.CHANNELS(CHANNELS)) u_apb_regs (
    .apb_clk          (apb_clk),
    .apb_rst_n        (apb_rst_sync_n),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr[11:2]),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_rst_done     (apb_rst_done),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .lane_overflow    (lane_overflow),
    .queue_overflow   (queue_overflow),
    .close_accept     (close_accept),
    .cfg_map          (cfg_map),
    .cfg_quota        (cfg_quota),
    .cfg_watermark    (cfg_watermark),
    .cfg_slice_length (cfg_slice_length),
    .cnt_index        (cnt_index),
    .cnt_occ          (cnt_occ),
    .cnt_loss         (cnt_loss),
    .total_occupancy  (total_occupancy),
    .occupancy_peak   (occupancy_peak),
    .markers_ignored  (markers_ignored)
  );

endmodule
