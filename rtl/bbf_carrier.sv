// One carrier: core-side frame builder, output FIFO and modulator-side port.
module bbf_carrier
  import bbf_pkg::*;
#(
  parameter int NUM_BEAMS = 12,
  localparam int QUEUES = 2 * NUM_BEAMS
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 mod_clk,
  input  logic                 mod_rst_n,
  input  logic                 scan_mode,
  input  logic                 scan_en,
  input  logic                 core_closing,
  output logic                 mod_closed,

  output logic [4:0]           dw_index,
  input  logic [4:0]           dw_beam,
  input  logic [7:0]           dw_frames,
  input  logic [5:0]           plan_length,
  output logic                 plan_wrap,
  output logic [4:0]           mc_beam,
  input  logic [4:0]           mc_modcod,
  input  logic                 mc_short,

  output logic                 own_valid,
  output logic [4:0]           own_beam,
  input  logic                 other_valid,
  input  logic [4:0]           other_beam,
  input  logic                 acquire_slot,

  input  logic [8*QUEUES-1:0]  qs_tail_page,
  input  logic [5*QUEUES-1:0]  qs_tail_word,
  input  logic [8*QUEUES-1:0]  qs_head_page,
  input  logic [5*QUEUES-1:0]  qs_head_word,
  input  logic [2*QUEUES-1:0]  qs_head_byte,
  input  logic [QUEUES-1:0]    qs_frag,
  input  logic [12*QUEUES-1:0] qs_frag_left,
  input  logic [32*QUEUES-1:0] qs_crc,

  output logic                 wb_valid,
  output logic [4:0]           wb_beam,
  output logic [15:0]          wb_head_page,
  output logic [9:0]           wb_head_word,
  output logic [3:0]           wb_head_byte,
  output logic [1:0]           wb_frag,
  output logic [23:0]          wb_frag_left,
  output logic [63:0]          wb_crc,

  output logic                 lr_valid,
  output logic [7:0]           lr_page,
  input  logic                 lr_ready,
  input  logic                 lr_rvalid,
  input  logic [7:0]           lr_next,
  output logic                 pf_valid,
  output logic [7:0]           pf_page,
  output logic [5:0]           pf_queue,
  input  logic                 pf_ready,

  input  logic [2:0]           slot,
  output logic                 rd_valid,
  output logic [8:0]           rd_row,
  input  logic                 rd_rvalid,
  input  logic [31:0]          rd_rdata,

  input  logic                 req,
  output logic                 req_ready,
  output logic [15:0]          data,
  output logic                 valid,
  output logic                 sop,
  output logic                 eop,
  output logic                 empty,
  output logic                 error,
  output logic [4:0]           beam,
  output logic [4:0]           modcod,
  output logic                 short_frame,
  output logic [15:0]          seq,
  input  logic                 stop_req,
  output logic                 stop_ack
);

  // FLUSH HANDSHAKE OF THE OUTPUT FIFO
  logic core_request;
  logic core_cleared;
  logic core_purge;
  logic core_flush_rst_n;
  logic mod_request;
  logic mod_cleared;
  logic mod_purge;
  logic mod_flush_rst_n;
  logic mod_flush_hold;

  bbf_fifo_flush u_core_flush (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_mode    (scan_mode),
    .hold         (1'b0),
    .drain        (1'b0),
    .peer_request (mod_request),
    .peer_cleared (mod_cleared),
    .request      (core_request),
    .cleared      (core_cleared),
    .purge        (core_purge),
    .flush_rst_n  (core_flush_rst_n)
  );

  bbf_fifo_flush u_mod_flush (
    .clk          (mod_clk),
    .rst_n        (mod_rst_n),
    .scan_mode    (scan_mode),
    .hold         (mod_flush_hold),
    .drain        (1'b0),
    .peer_request (core_request),
    .peer_cleared (core_cleared),
    .request      (mod_request),
    .cleared      (mod_cleared),
    .purge        (mod_purge),
    .flush_rst_n  (mod_flush_rst_n)
  );

  // HANDSHAKE SYNCHRONIZERS
  logic [1:0] staged_count;
  logic [1:0] staged_count_sync;
  logic [1:0] accepted_count;
  logic [1:0] accepted_count_sync;
  logic       stop_seen;
  logic       stop_seen_sync;
  logic       core_closing_sync;
  logic       producing;
  logic       producing_sync;

  bbf_sync #(
    .WIDTH (3)
  ) u_to_core_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     ({accepted_count, stop_seen}),
    .q     ({accepted_count_sync, stop_seen_sync})
  );

  bbf_sync #(
    .WIDTH (4)
  ) u_to_mod_sync (
    .clk   (mod_clk),
    .rst_n (mod_rst_n),
    .d     ({staged_count, core_closing, producing}),
    .q     ({staged_count_sync, core_closing_sync, producing_sync})
  );

  // CORE CLOCK GATE
  // The core side sleeps once it has dropped its staging after a stop; the
  // flush of a carrier reset or a withdrawn stop wakes it.
  logic idle_stopped;
  logic core_gated_clk;
  logic core_clock_enable;

  assign core_clock_enable = !idle_stopped || core_cleared || !stop_seen_sync;

  bbf_clock_gate u_core_gate (
    .clk         (core_clk),
    .enable      (core_clock_enable),
    .test_enable (scan_en),
    .gclk        (core_gated_clk)
  );

  // CORE SIDE
  logic        of_valid;
  logic        of_ready;
  logic [35:0] of_data;
  logic        stopped;

  bbf_carrier_core #(
    .NUM_BEAMS (NUM_BEAMS)
  ) u_core (
    .core_clk       (core_gated_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .dw_index       (dw_index),
    .dw_beam        (dw_beam),
    .dw_frames      (dw_frames),
    .plan_length    (plan_length),
    .plan_wrap      (plan_wrap),
    .mc_beam        (mc_beam),
    .mc_modcod      (mc_modcod),
    .mc_short       (mc_short),
    .own_valid      (own_valid),
    .own_beam       (own_beam),
    .other_valid    (other_valid),
    .other_beam     (other_beam),
    .acquire_slot   (acquire_slot),
    .qs_tail_page   (qs_tail_page),
    .qs_tail_word   (qs_tail_word),
    .qs_head_page   (qs_head_page),
    .qs_head_word   (qs_head_word),
    .qs_head_byte   (qs_head_byte),
    .qs_frag        (qs_frag),
    .qs_frag_left   (qs_frag_left),
    .qs_crc         (qs_crc),
    .wb_valid       (wb_valid),
    .wb_beam        (wb_beam),
    .wb_head_page   (wb_head_page),
    .wb_head_word   (wb_head_word),
    .wb_head_byte   (wb_head_byte),
    .wb_frag        (wb_frag),
    .wb_frag_left   (wb_frag_left),
    .wb_crc         (wb_crc),
    .lr_valid       (lr_valid),
    .lr_page        (lr_page),
    .lr_ready       (lr_ready),
    .lr_rvalid      (lr_rvalid),
    .lr_next        (lr_next),
    .pf_valid       (pf_valid),
    .pf_page        (pf_page),
    .pf_queue       (pf_queue),
    .pf_ready       (pf_ready),
    .slot           (slot),
    .rd_valid       (rd_valid),
    .rd_row         (rd_row),
    .rd_rvalid      (rd_rvalid),
    .rd_rdata       (rd_rdata),
    .of_valid       (of_valid),
    .of_ready       (of_ready),
    .of_data        (of_data),
    .staged_count   (staged_count),
    .accepted_count (accepted_count_sync),
    .stop_req       (stop_seen_sync),
    .stopped        (stopped),
    .abort          (core_cleared),
    .idle_stopped   (idle_stopped),
    .producing      (producing)
  );

  // OUTPUT FIFO
  logic        of_rvalid;
  logic [35:0] of_rdata;
  logic        of_rpop;

  bbf_async_fifo #(
    .WIDTH  (36),
    .DEPTH  (OUT_FIFO_DEPTH),
    .MARGIN (0)
  ) u_fifo (
    .wr_clk   (core_gated_clk),
    .wr_rst_n (core_flush_rst_n),
    .wr_purge (core_purge),
    .wr_valid (of_valid),
    .wr_data  (of_data),
    .wr_ready (of_ready),
    .rd_clk   (mod_clk),
    .rd_rst_n (mod_flush_rst_n),
    .rd_purge (mod_purge),
    .rd_valid (of_rvalid),
    .rd_data  (of_rdata),
    .rd_pop   (of_rpop)
  );

  // MODULATOR SIDE
  bbf_carrier_side u_side (
    .clk            (mod_clk),
    .rst_n          (mod_rst_n),
    .flush_rst_n    (mod_flush_rst_n),
    .flush_purge    (mod_purge),
    .flush_hold     (mod_flush_hold),
    .req            (req),
    .req_ready      (req_ready),
    .data           (data),
    .valid          (valid),
    .sop            (sop),
    .eop            (eop),
    .empty          (empty),
    .error          (error),
    .beam           (beam),
    .modcod         (modcod),
    .short_frame    (short_frame),
    .seq            (seq),
    .stop_req       (stop_req),
    .stop_ack       (stop_ack),
    .of_rvalid      (of_rvalid),
    .of_rdata       (of_rdata),
    .of_rpop        (of_rpop),
    .staged_count   (staged_count_sync),
    .accepted_count (accepted_count),
    .stop_seen      (stop_seen),
    .core_closing   (core_closing_sync),
    .core_producing (producing_sync),
    .closed         (mod_closed)
  );

endmodule
