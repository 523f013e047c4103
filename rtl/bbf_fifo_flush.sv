// One side of the handshake that resets an asynchronous FIFO as a unit.
module bbf_fifo_flush #(
  parameter bit DRAIN = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic hold,
  input  logic drain,
  input  logic peer_request,
  input  logic peer_cleared,
  output logic request,
  output logic cleared,
  output logic purge,
  output logic flush_rst_n
);

  logic peer_request_sync;
  logic peer_cleared_sync;
  logic flush_q;
  logic seen_q;
  logic [1:0] settle_q;
  logic request_q;
  logic flush_d;
  logic seen_d;
  logic [1:0] age_q;
  logic enter;

  bbf_sync #(
    .WIDTH (2)
  ) u_peer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({peer_request, peer_cleared}),
    .q     ({peer_request_sync, peer_cleared_sync})
  );

  // FLUSH ENTRY
  // A reading side with DRAIN set delivers every word that the writing side
  // accepted before its reset, and enters flush only once the FIFO and its
  // reader are empty. The peer's pointer was published before its request
  // rose, so two cycles after the request arrives the read valid includes
  // every such word, whichever synchronizer resolved first.
  if (DRAIN) begin : g_drain
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        age_q <= '0;
      end else if (flush_q || !peer_request_sync) begin
        age_q <= '0;
      end else if (!age_q[1]) begin
        age_q <= age_q + 2'd1;
      end
    end

    assign enter = peer_request_sync && age_q[1] && !drain;
  end else begin : g_direct
    assign age_q = '0;
    assign enter = peer_request_sync;
  end

  // FLUSH STATE
  always_comb begin
    flush_d = flush_q;
    seen_d = seen_q;
    if (hold) begin
      flush_d = 1'b1;
      seen_d = 1'b0;
    end else if (!flush_q) begin
      if (enter) begin
        flush_d = 1'b1;
        seen_d = 1'b0;
      end
    end else begin
      if (peer_cleared_sync) begin
        seen_d = 1'b1;
      end
      if (seen_q && settle_q[1] && !peer_request_sync) begin
        flush_d = 1'b0;
      end
    end
  end

  // The request is held until the peer has been seen cleared, so a reset
  // shorter than the peer's synchronizer still flushes both sides. Request
  // and flush end two cycles after purge rises, so whatever this side clears
  // during purge reaches the peer while the peer is still in flush.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_q <= 1'b1;
      seen_q <= 1'b0;
      settle_q <= '0;
      request_q <= 1'b1;
    end else begin
      flush_q <= flush_d;
      seen_q <= seen_d;
      settle_q <= seen_d ? {settle_q[0], seen_q} : 2'b00;
      request_q <= flush_d && !(seen_d && settle_q[1]);
    end
  end

  assign request = request_q;
  assign cleared = flush_q;
  assign purge = flush_q && seen_q;

  // Bypass in scan mode so that a shifted flush bit never resets the pointers
  assign flush_rst_n = scan_mode ? rst_n : !flush_q;

endmodule
