// Core side of one carrier: builds BBHEADER and GSE data field into the output FIFO.
module bbf_carrier_core #(
  parameter int NUM_BEAMS = 12
) (
  input  logic                      core_clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // CONFIGURATION
  output logic [4:0]                dw_index,
  input  logic [4:0]                dw_beam,
  input  logic [7:0]                dw_frames,
  input  logic [5:0]                plan_length,
  output logic                      plan_wrap,
  output logic [4:0]                mc_beam,
  input  logic [4:0]                mc_modcod,
  input  logic                      mc_short,

  // OWNERSHIP
  output logic                      own_valid,
  output logic [4:0]                own_beam,
  input  logic                      other_valid,
  input  logic [4:0]                other_beam,
  input  logic                      acquire_slot,

  // QUEUE STATE READ (queue q in slice q)
  input  logic [2*NUM_BEAMS*8-1:0]  qs_tail_page,
  input  logic [2*NUM_BEAMS*5-1:0]  qs_tail_word,
  input  logic [2*NUM_BEAMS*8-1:0]  qs_head_page,
  input  logic [2*NUM_BEAMS*5-1:0]  qs_head_word,
  input  logic [2*NUM_BEAMS*2-1:0]  qs_head_byte,
  input  logic [2*NUM_BEAMS-1:0]    qs_frag,
  input  logic [2*NUM_BEAMS*12-1:0] qs_frag_left,
  input  logic [2*NUM_BEAMS*32-1:0] qs_crc,

  // QUEUE STATE WRITE-BACK (class c in slice c)
  output logic                      wb_valid,
  output logic [4:0]                wb_beam,
  output logic [15:0]               wb_head_page,
  output logic [9:0]                wb_head_word,
  output logic [3:0]                wb_head_byte,
  output logic [1:0]                wb_frag,
  output logic [23:0]               wb_frag_left,
  output logic [63:0]               wb_crc,

  // LINK
  output logic                      lr_valid,
  output logic [7:0]                lr_page,
  input  logic                      lr_ready,
  input  logic                      lr_rvalid,
  input  logic [7:0]                lr_next,
  output logic                      pf_valid,
  output logic [7:0]                pf_page,
  output logic [5:0]                pf_queue,
  input  logic                      pf_ready,

  // BANK READ
  input  logic [2:0]                slot,
  output logic                      rd_valid,
  output logic [8:0]                rd_row,
  input  logic                      rd_rvalid,
  input  logic [31:0]               rd_rdata,

  // OUTPUT FIFO WRITE SIDE
  output logic                      of_valid,
  input  logic                      of_ready,
  output logic [35:0]               of_data,

  // CARRIER HANDSHAKE
  output logic [1:0]                staged_count,
  input  logic [1:0]                accepted_count,
  input  logic                      stop_req,
  output logic                      stopped,
  input  logic                      abort,
  output logic                      idle_stopped,
  output logic                      producing
);

  // FRAME CONTROL
  logic [4:0]  frame_beam;
  logic [4:0]  frame_modcod;
  logic        frame_short;
  logic        header_load;
  logic        frame_start;
  logic        frame_owned;
  logic        committed;
  logic        encap_clear;
  logic        packer_clear;
  logic        packer_drop;
  logic        frame_done;
  logic        frees_idle;
  logic        packer_empty;
  logic        reader_idle;
  logic        entry_written;
  logic        entry_eop;

  // HEADER
  logic [79:0] header;
  logic [12:0] data_field_bytes;
  logic        short_effective;

  // QUEUES OF THE FRAME BEAM
  logic [15:0] beam_tail_page;
  logic [9:0]  beam_tail_word;
  logic [15:0] tail_page;
  logic [9:0]  tail_word;
  logic [15:0] load_head_page;
  logic [9:0]  load_head_word;
  logic [3:0]  load_head_byte;
  logic [1:0]  load_frag;
  logic [23:0] load_frag_left;
  logic [63:0] load_crc;

  // READER LINK
  logic        reader_start;
  logic        reader_clear;
  logic        reader_class;
  logic [7:0]  reader_page;
  logic [4:0]  reader_word;
  logic        word_valid;
  logic [31:0] word_data;
  logic [7:0]  word_page;
  logic [3:0]  word_index;
  logic        word_crossing;
  logic        word_fits;
  logic [12:0] word_remainder;
  logic        word_pop;
  logic [12:0] field_bytes;
  logic [13:0] fit_bytes;

  // CHUNKS
  logic        chunk_valid;
  logic        chunk_ready;
  logic [31:0] chunk_data;
  logic [2:0]  chunk_count;
  logic        chunk_sop;
  logic        chunk_eop;

  // QUEUE STATE SELECT
  // The two queues of a beam are adjacent slices, so one part-select takes both classes.
  // Tails are registered because the writer commits at any time. The encapsulator registers its
  // own compare of the same values.
  assign beam_tail_page = qs_tail_page[frame_beam*16 +: 16];
  assign beam_tail_word = qs_tail_word[frame_beam*10 +: 10];

  always_ff @(posedge core_clk) begin
    tail_page <= beam_tail_page;
    tail_word <= beam_tail_word;
  end

  assign load_head_page = qs_head_page[own_beam*16 +: 16];
  assign load_head_word = qs_head_word[own_beam*10 +: 10];
  assign load_head_byte = qs_head_byte[own_beam*4 +: 4];
  assign load_frag = qs_frag[own_beam*2 +: 2];
  assign load_frag_left = qs_frag_left[own_beam*24 +: 24];
  assign load_crc = qs_crc[own_beam*64 +: 64];

  assign wb_beam = own_beam;

  // UNITS
  bbf_scheduler #(
    .NUM_BEAMS (NUM_BEAMS)
  ) u_scheduler (
    .clk            (core_clk),
    .rst_n          (rst_n),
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
    .staged_count   (staged_count),
    .accepted_count (accepted_count),
    .stop_req       (stop_req),
    .stopped        (stopped),
    .abort          (abort),
    .idle_stopped   (idle_stopped),
    .producing      (producing),
    .frame_beam     (frame_beam),
    .frame_modcod   (frame_modcod),
    .frame_short    (frame_short),
    .header_load    (header_load),
    .frame_start    (frame_start),
    .frame_owned    (frame_owned),
    .committed      (committed),
    .encap_clear    (encap_clear),
    .packer_clear   (packer_clear),
    .packer_drop    (packer_drop),
    .wb_valid       (wb_valid),
    .frame_done     (frame_done),
    .frees_idle     (frees_idle),
    .packer_empty   (packer_empty),
    .reader_idle    (reader_idle),
    .entry_written  (entry_written),
    .entry_eop      (entry_eop)
  );

  bbf_bbheader u_bbheader (
    .clk              (core_clk),
    .load             (header_load),
    .modcod           (frame_modcod),
    .short_frame      (frame_short),
    .header           (header),
    .data_field_bytes (data_field_bytes),
    .short_effective  (short_effective)
  );

  bbf_gse_encap u_gse_encap (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .frame_start      (frame_start),
    .frame_owned      (frame_owned),
    .clear            (encap_clear),
    .committed        (committed),
    .beam             (frame_beam),
    .modcod           (frame_modcod),
    .short_effective  (short_effective),
    .header           (header),
    .data_field_bytes (data_field_bytes),
    .frame_done       (frame_done),
    .frees_idle       (frees_idle),
    .load_head_page   (load_head_page),
    .load_head_word   (load_head_word),
    .load_head_byte   (load_head_byte),
    .load_frag        (load_frag),
    .load_frag_left   (load_frag_left),
    .load_crc         (load_crc),
    .tail_page        (beam_tail_page),
    .tail_word        (beam_tail_word),
    .head_page        (wb_head_page),
    .head_word        (wb_head_word),
    .head_byte        (wb_head_byte),
    .frag             (wb_frag),
    .frag_left        (wb_frag_left),
    .crc              (wb_crc),
    .reader_start     (reader_start),
    .reader_clear     (reader_clear),
    .reader_class     (reader_class),
    .reader_page      (reader_page),
    .reader_word      (reader_word),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_page        (word_page),
    .word_index       (word_index),
    .word_crossing    (word_crossing),
    .word_fits        (word_fits),
    .word_remainder   (word_remainder),
    .word_pop         (word_pop),
    .field_bytes      (field_bytes),
    .fit_bytes        (fit_bytes),
    .pf_valid         (pf_valid),
    .pf_page          (pf_page),
    .pf_queue         (pf_queue),
    .pf_ready         (pf_ready),
    .chunk_valid      (chunk_valid),
    .chunk_data       (chunk_data),
    .chunk_count      (chunk_count),
    .chunk_sop        (chunk_sop),
    .chunk_eop        (chunk_eop),
    .chunk_ready      (chunk_ready)
  );

  bbf_reader u_reader (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .clear      (reader_clear),
    .start      (reader_start),
    .start_page (reader_page),
    .start_word (reader_word),
    .tail_page  (tail_page[reader_class*8 +: 8]),
    .tail_word  (tail_word[reader_class*5 +: 5]),
    .field_bytes (field_bytes),
    .fit_bytes  (fit_bytes),
    .idle       (reader_idle),
    .slot       (slot),
    .rd_valid   (rd_valid),
    .rd_row     (rd_row),
    .rd_rvalid  (rd_rvalid),
    .rd_rdata   (rd_rdata),
    .lr_valid   (lr_valid),
    .lr_page    (lr_page),
    .lr_ready   (lr_ready),
    .lr_rvalid  (lr_rvalid),
    .lr_next    (lr_next),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_page  (word_page),
    .word_index (word_index),
    .word_crossing (word_crossing),
    .word_fits  (word_fits),
    .word_remainder (word_remainder),
    .word_pop   (word_pop)
  );

  bbf_packer u_packer (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .clear         (packer_clear),
    .drop          (packer_drop),
    .chunk_valid   (chunk_valid),
    .chunk_ready   (chunk_ready),
    .chunk_data    (chunk_data),
    .chunk_count   (chunk_count),
    .chunk_sop     (chunk_sop),
    .chunk_eop     (chunk_eop),
    .of_valid      (of_valid),
    .of_ready      (of_ready),
    .of_data       (of_data),
    .entry_written (entry_written),
    .entry_eop     (entry_eop),
    .empty         (packer_empty)
  );

endmodule
