// Ingress port on the decoder clock with its data and header FIFOs into the core.
module bbf_ingress
  import bbf_pkg::*;
(
  input  logic        dec_clk,
  input  logic        dec_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_int_n,
  input  logic        scan_mode,
  input  logic        core_closing,
  output logic        dec_closed,

  // INGRESS PORT
  input  logic        ing_valid,
  output logic        ing_ready,
  input  logic [31:0] ing_data,
  input  logic        ing_sop,
  input  logic        ing_eop,
  input  logic [1:0]  ing_empty,
  input  logic [4:0]  ing_beam,
  input  logic        ing_class,
  input  logic [15:0] ing_length,
  input  logic [15:0] ing_ptype,

  // CORE SIDE
  output logic        in_valid,
  input  logic        in_ready,
  output logic [31:0] in_data,
  output logic        in_sop,
  output logic        in_eop,
  output logic [1:0]  in_empty,
  output logic        hdr_valid,
  input  logic        hdr_ready,
  output logic [4:0]  hdr_beam,
  output logic        hdr_class,
  output logic [15:0] hdr_length,
  output logic [15:0] hdr_ptype,
  input  logic        in_busy,
  output logic        in_flush
);

  // DECODER RESET AND CLOSING
  logic dec_rst_sync_n;
  logic closing;

  bbf_reset_sync u_dec_reset (
    .clk       (dec_clk),
    .rst_n_in  (dec_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (dec_rst_sync_n)
  );

  bbf_sync u_closing_sync (
    .clk   (dec_clk),
    .rst_n (dec_rst_sync_n),
    .d     (core_closing),
    .q     (closing)
  );

  // UNIT RESET OF BOTH FIFOS
  // A decoder reset flushes the core side only after the writer has taken
  // every word that the port accepted, so a PDU or command whose last word
  // transferred before dec_rst_n fell is kept.
  logic dec_request;
  logic dec_cleared;
  logic dec_purge;
  logic dec_flush_rst_n;
  logic core_request;
  logic core_cleared;
  logic core_purge;
  logic core_flush_rst_n;

  bbf_fifo_flush u_dec_flush (
    .clk          (dec_clk),
    .rst_n        (dec_rst_sync_n),
    .scan_mode    (scan_mode),
    .hold         (1'b0),
    .drain        (1'b0),
    .peer_request (core_request),
    .peer_cleared (core_cleared),
    .request      (dec_request),
    .cleared      (dec_cleared),
    .purge        (dec_purge),
    .flush_rst_n  (dec_flush_rst_n)
  );

  bbf_fifo_flush #(
    .DRAIN (1'b1)
  ) u_core_flush (
    .clk          (core_clk),
    .rst_n        (core_rst_int_n),
    .scan_mode    (scan_mode),
    .hold         (1'b0),
    .drain        (in_valid || hdr_valid || in_busy),
    .peer_request (dec_request),
    .peer_cleared (dec_cleared),
    .request      (core_request),
    .cleared      (core_cleared),
    .purge        (core_purge),
    .flush_rst_n  (core_flush_rst_n)
  );

  assign in_flush = core_cleared;

  // PORT OPEN FLAG
  // The FIFO storage captures the port directly and ing_ready is built from registered flags
  // only, because every register in the return path of the read pointer costs one entry of
  // the header FIFO.
  logic open_q;
  logic data_room;
  logic header_room;
  logic accept;

  always_ff @(posedge dec_clk or negedge dec_rst_sync_n) begin
    if (!dec_rst_sync_n) begin
      open_q <= 1'b0;
    end else begin
      open_q <= !closing;
    end
  end

  assign ing_ready = open_q && data_room && header_room;
  assign accept = ing_valid && ing_ready;
  assign dec_closed = !open_q;

  // FIFOS
  logic [35:0] data_word;
  logic [37:0] header_word;

  bbf_async_fifo #(
    .WIDTH  (36),
    .DEPTH  (DATA_FIFO_DEPTH),
    .MARGIN (0)
  ) u_data_fifo (
    .wr_clk   (dec_clk),
    .wr_rst_n (dec_flush_rst_n),
    .wr_purge (dec_purge),
    .wr_valid (accept),
    .wr_data  ({ing_sop, ing_eop, ing_empty, ing_data}),
    .wr_ready (data_room),
    .rd_clk   (core_clk),
    .rd_rst_n (core_flush_rst_n),
    .rd_purge (core_purge),
    .rd_valid (in_valid),
    .rd_data  (data_word),
    .rd_pop   (in_ready)
  );

  bbf_async_fifo #(
    .WIDTH  (38),
    .DEPTH  (HDR_FIFO_DEPTH),
    .MARGIN (0)
  ) u_header_fifo (
    .wr_clk   (dec_clk),
    .wr_rst_n (dec_flush_rst_n),
    .wr_purge (dec_purge),
    .wr_valid (accept && ing_sop),
    .wr_data  ({ing_beam, ing_class, ing_length, ing_ptype}),
    .wr_ready (header_room),
    .rd_clk   (core_clk),
    .rd_rst_n (core_flush_rst_n),
    .rd_purge (core_purge),
    .rd_valid (hdr_valid),
    .rd_data  (header_word),
    .rd_pop   (hdr_ready)
  );

  assign {in_sop, in_eop, in_empty, in_data} = data_word;
  assign {hdr_beam, hdr_class, hdr_length, hdr_ptype} = header_word;

endmodule
