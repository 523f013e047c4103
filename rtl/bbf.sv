// DVB-S2 downlink frame assembler and beam switch with two carriers.
module bbf
  import bbf_pkg::*;
#(
  parameter int NUM_BEAMS = 12
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   dec_clk,
  input  logic                   dec_rst_n,
  input  logic                   moda_clk,
  input  logic                   moda_rst_n,
  input  logic                   modb_clk,
  input  logic                   modb_rst_n,

  input  logic                   scan_clk,
  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic                   ing_valid,
  output logic                   ing_ready,
  input  logic [31:0]            ing_data,
  input  logic                   ing_sop,
  input  logic                   ing_eop,
  input  logic [1:0]             ing_empty,
  input  logic [4:0]             ing_beam,
  input  logic                   ing_class,
  input  logic [15:0]            ing_length,
  input  logic [15:0]            ing_ptype,

  input  logic                   cara_req,
  output logic                   cara_req_ready,
  output logic [15:0]            cara_data,
  output logic                   cara_valid,
  output logic                   cara_sop,
  output logic                   cara_eop,
  output logic                   cara_empty,
  output logic                   cara_error,
  output logic [4:0]             cara_beam,
  output logic [4:0]             cara_modcod,
  output logic                   cara_short,
  output logic [15:0]            cara_seq,
  input  logic                   cara_stop_req,
  output logic                   cara_stop_ack,

  input  logic                   carb_req,
  output logic                   carb_req_ready,
  output logic [15:0]            carb_data,
  output logic                   carb_valid,
  output logic                   carb_sop,
  output logic                   carb_eop,
  output logic                   carb_empty,
  output logic                   carb_error,
  output logic [4:0]             carb_beam,
  output logic [4:0]             carb_modcod,
  output logic                   carb_short,
  output logic [15:0]            carb_seq,
  input  logic                   carb_stop_req,
  output logic                   carb_stop_ack
);

  localparam int QUEUES = 2 * NUM_BEAMS;

  // Chains are stitched after placement; the RTL only reserves the ports
  assign scan_out = '0;

  // CLOCK ROOTS
  logic core_root_clk;
  logic dec_root_clk;
  logic moda_root_clk;
  logic modb_root_clk;

  bbf_clock_mux u_core_clock_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_root_clk)
  );

  bbf_clock_mux u_dec_clock_mux (
    .clk_func  (dec_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (dec_root_clk)
  );

  bbf_clock_mux u_moda_clock_mux (
    .clk_func  (moda_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (moda_root_clk)
  );

  bbf_clock_mux u_modb_clock_mux (
    .clk_func  (modb_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (modb_root_clk)
  );

  // CORE RESET SEQUENCE
  // Regions: 0 ingress, writer and configuration, 1 link, queue state and
  // banks, 2 carrier A core side, 3 carrier B core side.
  logic       dec_closed;
  logic       moda_closed;
  logic       modb_closed;
  logic       core_closing;
  logic [3:0] core_region_rst_n;

  bbf_core_reset #(
    .REGIONS (4)
  ) u_core_reset (
    .clk            (core_root_clk),
    .rst_n          (core_rst_n),
    .scan_mode      (scan_mode),
    .dec_closed     (dec_closed),
    .moda_closed    (moda_closed),
    .modb_closed    (modb_closed),
    .core_closing   (core_closing),
    .core_rst_int_n (core_region_rst_n)
  );

  // CARRIER RESET SYNCHRONIZERS
  logic moda_rst_sync_n;
  logic modb_rst_sync_n;

  bbf_reset_sync u_moda_reset_sync (
    .clk       (moda_root_clk),
    .rst_n_in  (moda_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (moda_rst_sync_n)
  );

  bbf_reset_sync u_modb_reset_sync (
    .clk       (modb_root_clk),
    .rst_n_in  (modb_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (modb_rst_sync_n)
  );

  // INGRESS
  logic        in_valid;
  logic        in_ready;
  logic [31:0] in_data;
  logic        in_sop;
  logic        in_eop;
  logic [1:0]  in_empty;
  logic        hdr_valid;
  logic        hdr_ready;
  logic [4:0]  hdr_beam;
  logic        hdr_class;
  logic [15:0] hdr_length;
  logic [15:0] hdr_ptype;
  logic        in_busy;
  logic        in_flush;

  bbf_ingress u_ingress (
    .dec_clk        (dec_root_clk),
    .dec_rst_n      (dec_rst_n),
    .core_clk       (core_root_clk),
    .core_rst_int_n (core_region_rst_n[0]),
    .scan_mode      (scan_mode),
    .core_closing   (core_closing),
    .dec_closed     (dec_closed),
    .ing_valid      (ing_valid),
    .ing_ready      (ing_ready),
    .ing_data       (ing_data),
    .ing_sop        (ing_sop),
    .ing_eop        (ing_eop),
    .ing_empty      (ing_empty),
    .ing_beam       (ing_beam),
    .ing_class      (ing_class),
    .ing_length     (ing_length),
    .ing_ptype      (ing_ptype),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_sop         (in_sop),
    .in_eop         (in_eop),
    .in_empty       (in_empty),
    .hdr_valid      (hdr_valid),
    .hdr_ready      (hdr_ready),
    .hdr_beam       (hdr_beam),
    .hdr_class      (hdr_class),
    .hdr_length     (hdr_length),
    .hdr_ptype      (hdr_ptype),
    .in_busy        (in_busy),
    .in_flush       (in_flush)
  );

  // QUEUE STATE
  logic [8*QUEUES-1:0]  tail_page_flat;
  logic [5*QUEUES-1:0]  tail_word_flat;
  logic [9*QUEUES-1:0]  alloc_count_flat;
  logic [8*QUEUES-1:0]  head_page_flat;
  logic [5*QUEUES-1:0]  head_word_flat;
  logic [2*QUEUES-1:0]  head_byte_flat;
  logic [QUEUES-1:0]    frag_flat;
  logic [12*QUEUES-1:0] frag_left_flat;
  logic [32*QUEUES-1:0] crc_flat;
  logic [9*QUEUES-1:0]  free_count_flat;

  logic        wq_commit;
  logic [5:0]  wq_queue;
  logic [7:0]  wq_tail_page;
  logic [4:0]  wq_tail_word;
  logic [8:0]  wq_alloc_count;

  logic        wb_a_valid;
  logic [4:0]  wb_a_beam;
  logic [15:0] wb_a_head_page;
  logic [9:0]  wb_a_head_word;
  logic [3:0]  wb_a_head_byte;
  logic [1:0]  wb_a_frag;
  logic [23:0] wb_a_frag_left;
  logic [63:0] wb_a_crc;

  logic        wb_b_valid;
  logic [4:0]  wb_b_beam;
  logic [15:0] wb_b_head_page;
  logic [9:0]  wb_b_head_word;
  logic [3:0]  wb_b_head_byte;
  logic [1:0]  wb_b_frag;
  logic [23:0] wb_b_frag_left;
  logic [63:0] wb_b_crc;

  logic        pf_a_valid;
  logic [7:0]  pf_a_page;
  logic [5:0]  pf_a_queue;
  logic        pf_a_ready;
  logic        pf_b_valid;
  logic [7:0]  pf_b_page;
  logic [5:0]  pf_b_queue;
  logic        pf_b_ready;

  bbf_queue_state #(
    .NUM_BEAMS (NUM_BEAMS)
  ) u_queue_state (
    .clk              (core_root_clk),
    .rst_n            (core_region_rst_n[1]),
    .wq_commit        (wq_commit),
    .wq_queue         (wq_queue),
    .wq_tail_page     (wq_tail_page),
    .wq_tail_word     (wq_tail_word),
    .wq_alloc_count   (wq_alloc_count),
    .wb_a_valid       (wb_a_valid),
    .wb_a_beam        (wb_a_beam),
    .wb_a_head_page   (wb_a_head_page),
    .wb_a_head_word   (wb_a_head_word),
    .wb_a_head_byte   (wb_a_head_byte),
    .wb_a_frag        (wb_a_frag),
    .wb_a_frag_left   (wb_a_frag_left),
    .wb_a_crc         (wb_a_crc),
    .wb_b_valid       (wb_b_valid),
    .wb_b_beam        (wb_b_beam),
    .wb_b_head_page   (wb_b_head_page),
    .wb_b_head_word   (wb_b_head_word),
    .wb_b_head_byte   (wb_b_head_byte),
    .wb_b_frag        (wb_b_frag),
    .wb_b_frag_left   (wb_b_frag_left),
    .wb_b_crc         (wb_b_crc),
    .pf_a_valid       (pf_a_valid),
    .pf_a_ready       (pf_a_ready),
    .pf_a_queue       (pf_a_queue),
    .pf_b_valid       (pf_b_valid),
    .pf_b_ready       (pf_b_ready),
    .pf_b_queue       (pf_b_queue),
    .tail_page_flat   (tail_page_flat),
    .tail_word_flat   (tail_word_flat),
    .alloc_count_flat (alloc_count_flat),
    .head_page_flat   (head_page_flat),
    .head_word_flat   (head_word_flat),
    .head_byte_flat   (head_byte_flat),
    .frag_flat        (frag_flat),
    .frag_left_flat   (frag_left_flat),
    .crc_flat         (crc_flat),
    .free_count_flat  (free_count_flat)
  );

  // WRITER
  logic        alloc_valid;
  logic [7:0]  alloc_page;
  logic        alloc_take;
  logic [8:0]  free_total;
  logic        lw_valid;
  logic [7:0]  lw_page;
  logic [7:0]  lw_next;
  logic        fc_valid;
  logic        fc_ready;
  logic [7:0]  fc_first;
  logic [7:0]  fc_last;
  logic [6:0]  fc_count;
  logic [1:0]  wr_valid;
  logic [5:0]  wr_bank;
  logic [17:0] wr_row;
  logic [63:0] wr_data;
  logic        cfg_valid;
  logic [31:0] cfg_data;

  bbf_writer #(
    .NUM_BEAMS (NUM_BEAMS)
  ) u_writer (
    .clk              (core_root_clk),
    .rst_n            (core_region_rst_n[0]),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_data          (in_data),
    .in_sop           (in_sop),
    .in_eop           (in_eop),
    .in_empty         (in_empty),
    .hdr_valid        (hdr_valid),
    .hdr_ready        (hdr_ready),
    .hdr_beam         (hdr_beam),
    .hdr_class        (hdr_class),
    .hdr_length       (hdr_length),
    .hdr_ptype        (hdr_ptype),
    .in_busy          (in_busy),
    .in_flush         (in_flush),
    .tail_page_flat   (tail_page_flat),
    .tail_word_flat   (tail_word_flat),
    .alloc_count_flat (alloc_count_flat),
    .free_count_flat  (free_count_flat),
    .wq_commit        (wq_commit),
    .wq_queue         (wq_queue),
    .wq_tail_page     (wq_tail_page),
    .wq_tail_word     (wq_tail_word),
    .wq_alloc_count   (wq_alloc_count),
    .alloc_valid      (alloc_valid),
    .alloc_page       (alloc_page),
    .alloc_take       (alloc_take),
    .free_total       (free_total),
    .lw_valid         (lw_valid),
    .lw_page          (lw_page),
    .lw_next          (lw_next),
    .fc_valid         (fc_valid),
    .fc_ready         (fc_ready),
    .fc_first         (fc_first),
    .fc_last          (fc_last),
    .fc_count         (fc_count),
    .wr_valid         (wr_valid),
    .wr_bank          (wr_bank),
    .wr_row           (wr_row),
    .wr_data          (wr_data),
    .cfg_valid        (cfg_valid),
    .cfg_data         (cfg_data)
  );

  // LINK AND FREE LIST
  logic        lr_a_valid;
  logic [7:0]  lr_a_page;
  logic        lr_a_ready;
  logic        lr_a_rvalid;
  logic [7:0]  lr_a_next;
  logic        lr_b_valid;
  logic [7:0]  lr_b_page;
  logic        lr_b_ready;
  logic        lr_b_rvalid;
  logic [7:0]  lr_b_next;

  bbf_link #(
    .NUM_BEAMS (NUM_BEAMS)
  ) u_link (
    .clk         (core_root_clk),
    .rst_n       (core_region_rst_n[1]),
    .alloc_valid (alloc_valid),
    .alloc_page  (alloc_page),
    .alloc_take  (alloc_take),
    .free_total  (free_total),
    .lw_valid    (lw_valid),
    .lw_page     (lw_page),
    .lw_next     (lw_next),
    .fc_valid    (fc_valid),
    .fc_ready    (fc_ready),
    .fc_first    (fc_first),
    .fc_last     (fc_last),
    .fc_count    (fc_count),
    .lr_a_valid  (lr_a_valid),
    .lr_a_page   (lr_a_page),
    .lr_a_ready  (lr_a_ready),
    .lr_a_rvalid (lr_a_rvalid),
    .lr_a_next   (lr_a_next),
    .pf_a_valid  (pf_a_valid),
    .pf_a_page   (pf_a_page),
    .pf_a_ready  (pf_a_ready),
    .lr_b_valid  (lr_b_valid),
    .lr_b_page   (lr_b_page),
    .lr_b_ready  (lr_b_ready),
    .lr_b_rvalid (lr_b_rvalid),
    .lr_b_next   (lr_b_next),
    .pf_b_valid  (pf_b_valid),
    .pf_b_page   (pf_b_page),
    .pf_b_ready  (pf_b_ready)
  );

  // BANKS
  logic [2:0]  phase;
  logic        rd_a_valid;
  logic [8:0]  rd_a_row;
  logic        rd_a_rvalid;
  logic [31:0] rd_a_rdata;
  logic        rd_b_valid;
  logic [8:0]  rd_b_row;
  logic        rd_b_rvalid;
  logic [31:0] rd_b_rdata;

  bbf_banks u_banks (
    .clk         (core_root_clk),
    .rst_n       (core_region_rst_n[1]),
    .wr_valid    (wr_valid),
    .wr_bank     (wr_bank),
    .wr_row      (wr_row),
    .wr_data     (wr_data),
    .phase       (phase),
    .rd_a_valid  (rd_a_valid),
    .rd_a_row    (rd_a_row),
    .rd_a_rvalid (rd_a_rvalid),
    .rd_a_rdata  (rd_a_rdata),
    .rd_b_valid  (rd_b_valid),
    .rd_b_row    (rd_b_row),
    .rd_b_rvalid (rd_b_rvalid),
    .rd_b_rdata  (rd_b_rdata)
  );

  // CONFIGURATION
  logic [4:0] a_dw_index;
  logic [4:0] a_dw_beam;
  logic [7:0] a_dw_frames;
  logic [5:0] a_plan_length;
  logic       a_plan_wrap;
  logic [4:0] a_mc_beam;
  logic [4:0] a_mc_modcod;
  logic       a_mc_short;
  logic [4:0] b_dw_index;
  logic [4:0] b_dw_beam;
  logic [7:0] b_dw_frames;
  logic [5:0] b_plan_length;
  logic       b_plan_wrap;
  logic [4:0] b_mc_beam;
  logic [4:0] b_mc_modcod;
  logic       b_mc_short;

  bbf_config #(
    .NUM_BEAMS (NUM_BEAMS)
  ) u_config (
    .clk           (core_root_clk),
    .rst_n         (core_region_rst_n[0]),
    .cfg_valid     (cfg_valid),
    .cfg_data      (cfg_data),
    .a_dw_index    (a_dw_index),
    .a_dw_beam     (a_dw_beam),
    .a_dw_frames   (a_dw_frames),
    .a_plan_length (a_plan_length),
    .a_plan_wrap   (a_plan_wrap),
    .a_mc_beam     (a_mc_beam),
    .a_mc_modcod   (a_mc_modcod),
    .a_mc_short    (a_mc_short),
    .b_dw_index    (b_dw_index),
    .b_dw_beam     (b_dw_beam),
    .b_dw_frames   (b_dw_frames),
    .b_plan_length (b_plan_length),
    .b_plan_wrap   (b_plan_wrap),
    .b_mc_beam     (b_mc_beam),
    .b_mc_modcod   (b_mc_modcod),
    .b_mc_short    (b_mc_short)
  );

  // CARRIER A
  logic        a_own_valid;
  logic [4:0]  a_own_beam;
  logic        b_own_valid;
  logic [4:0]  b_own_beam;

  bbf_carrier #(
    .NUM_BEAMS (NUM_BEAMS)
  ) u_carrier_a (
    .core_clk        (core_root_clk),
    .core_rst_n      (core_region_rst_n[2]),
    .mod_clk         (moda_root_clk),
    .mod_rst_n       (moda_rst_sync_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .core_closing    (core_closing),
    .mod_closed      (moda_closed),
    .dw_index        (a_dw_index),
    .dw_beam         (a_dw_beam),
    .dw_frames       (a_dw_frames),
    .plan_length     (a_plan_length),
    .plan_wrap       (a_plan_wrap),
    .mc_beam         (a_mc_beam),
    .mc_modcod       (a_mc_modcod),
    .mc_short        (a_mc_short),
    .own_valid       (a_own_valid),
    .own_beam        (a_own_beam),
    .other_valid     (b_own_valid),
    .other_beam      (b_own_beam),
    .acquire_slot    (!phase[0]),
    .qs_tail_page    (tail_page_flat),
    .qs_tail_word    (tail_word_flat),
    .qs_head_page    (head_page_flat),
    .qs_head_word    (head_word_flat),
    .qs_head_byte    (head_byte_flat),
    .qs_frag         (frag_flat),
    .qs_frag_left    (frag_left_flat),
    .qs_crc          (crc_flat),
    .wb_valid        (wb_a_valid),
    .wb_beam         (wb_a_beam),
    .wb_head_page    (wb_a_head_page),
    .wb_head_word    (wb_a_head_word),
    .wb_head_byte    (wb_a_head_byte),
    .wb_frag         (wb_a_frag),
    .wb_frag_left    (wb_a_frag_left),
    .wb_crc          (wb_a_crc),
    .lr_valid        (lr_a_valid),
    .lr_page         (lr_a_page),
    .lr_ready        (lr_a_ready),
    .lr_rvalid       (lr_a_rvalid),
    .lr_next         (lr_a_next),
    .pf_valid        (pf_a_valid),
    .pf_page         (pf_a_page),
    .pf_queue        (pf_a_queue),
    .pf_ready        (pf_a_ready),
    .slot            (phase),
    .rd_valid        (rd_a_valid),
    .rd_row          (rd_a_row),
    .rd_rvalid       (rd_a_rvalid),
    .rd_rdata        (rd_a_rdata),
    .req             (cara_req),
    .req_ready       (cara_req_ready),
    .data            (cara_data),
    .valid           (cara_valid),
    .sop             (cara_sop),
    .eop             (cara_eop),
    .empty           (cara_empty),
    .error           (cara_error),
    .beam            (cara_beam),
    .modcod          (cara_modcod),
    .short_frame     (cara_short),
    .seq             (cara_seq),
    .stop_req        (cara_stop_req),
    .stop_ack        (cara_stop_ack)
  );

  // CARRIER B
  bbf_carrier #(
    .NUM_BEAMS (NUM_BEAMS)
  ) u_carrier_b (
    .core_clk        (core_root_clk),
    .core_rst_n      (core_region_rst_n[3]),
    .mod_clk         (modb_root_clk),
    .mod_rst_n       (modb_rst_sync_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .core_closing    (core_closing),
    .mod_closed      (modb_closed),
    .dw_index        (b_dw_index),
    .dw_beam         (b_dw_beam),
    .dw_frames       (b_dw_frames),
    .plan_length     (b_plan_length),
    .plan_wrap       (b_plan_wrap),
    .mc_beam         (b_mc_beam),
    .mc_modcod       (b_mc_modcod),
    .mc_short        (b_mc_short),
    .own_valid       (b_own_valid),
    .own_beam        (b_own_beam),
    .other_valid     (a_own_valid),
    .other_beam      (a_own_beam),
    .acquire_slot    (phase[0]),
    .qs_tail_page    (tail_page_flat),
    .qs_tail_word    (tail_word_flat),
    .qs_head_page    (head_page_flat),
    .qs_head_word    (head_word_flat),
    .qs_head_byte    (head_byte_flat),
    .qs_frag         (frag_flat),
    .qs_frag_left    (frag_left_flat),
    .qs_crc          (crc_flat),
    .wb_valid        (wb_b_valid),
    .wb_beam         (wb_b_beam),
    .wb_head_page    (wb_b_head_page),
    .wb_head_word    (wb_b_head_word),
    .wb_head_byte    (wb_b_head_byte),
    .wb_frag         (wb_b_frag),
    .wb_frag_left    (wb_b_frag_left),
    .wb_crc          (wb_b_crc),
    .lr_valid        (lr_b_valid),
    .lr_page         (lr_b_page),
    .lr_ready        (lr_b_ready),
    .lr_rvalid       (lr_b_rvalid),
    .lr_next         (lr_b_next),
    .pf_valid        (pf_b_valid),
    .pf_page         (pf_b_page),
    .pf_queue        (pf_b_queue),
    .pf_ready        (pf_b_ready),
    .slot            (phase ^ 3'd4),
    .rd_valid        (rd_b_valid),
    .rd_row          (rd_b_row),
    .rd_rvalid       (rd_b_rvalid),
    .rd_rdata        (rd_b_rdata),
    .req             (carb_req),
    .req_ready       (carb_req_ready),
    .data            (carb_data),
    .valid           (carb_valid),
    .sop             (carb_sop),
    .eop             (carb_eop),
    .empty           (carb_empty),
    .error           (carb_error),
    .beam            (carb_beam),
    .modcod          (carb_modcod),
    .short_frame     (carb_short),
    .seq             (carb_seq),
    .stop_req        (carb_stop_req),
    .stop_ack        (carb_stop_ack)
  );

endmodule
