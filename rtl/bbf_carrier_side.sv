// Carrier port logic on the modulator clock, fed by the output FIFO.
module bbf_carrier_side (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush_rst_n,
  input  logic        flush_purge,
  output logic        flush_hold,
  input  logic        req,
  output logic        req_ready,
  output logic [15:0] data,
  output logic        valid,
  output logic        sop,
  output logic        eop,
  output logic        empty,
  output logic        error,
  output logic [4:0]  beam,
  output logic [4:0]  modcod,
  output logic        short_frame,
  output logic [15:0] seq,
  input  logic        stop_req,
  output logic        stop_ack,
  input  logic        of_rvalid,
  input  logic [35:0] of_rdata,
  output logic        of_rpop,
  input  logic [1:0]  staged_count,
  output logic [1:0]  accepted_count,
  output logic        stop_seen,
  input  logic        core_closing,
  input  logic        core_producing,
  output logic        closed
);

  localparam logic [1:0] STOP_LAST = 2'd3;

  // FIFO entry fields
  logic        head_sop;
  logic        head_eop;
  logic [1:0]  head_nbytes;
  logic [31:0] head_data;

  // Prefetched frame start
  logic        info_valid_q;
  logic [4:0]  info_beam_q;
  logic [4:0]  info_modcod_q;
  logic        info_short_q;
  logic        entry_valid_q;
  logic        entry_eop_q;
  logic [1:0]  entry_nbytes_q;
  logic [31:0] entry_data_q;
  logic        entry_low_q;    // low half is next

  // Frame control
  logic        ready_q;
  logic        live_q;         // out of flush
  logic        sending_q;
  logic        launch_q;
  logic        first_q;
  logic [1:0]  accepted_q;
  logic [15:0] frame_count_q;

  // Stop and close
  logic        stop_q;
  logic [1:0]  stop_count_q;
  logic        stop_ack_q;
  logic        fresh_q;        // no request accepted since reset
  logic        closed_q;
  logic        hold_q;

  // Port registers
  logic        valid_q;
  logic        sop_q;
  logic        eop_q;
  logic        empty_q;
  logic        error_q;
  logic [15:0] data_q;
  logic [4:0]  beam_q;
  logic [4:0]  modcod_q;
  logic        short_q;
  logic [15:0] seq_q;

  logic        accept;
  logic        cut;
  logic        emit;
  logic        start;
  logic        entry_last;
  logic        word_last;
  logic        frame_end;
  logic        word_empty;
  logic [15:0] word;
  logic        pop_info;
  logic        pop_body;
  logic        stop_wait;
  logic        stop_counting;
  logic        body_ready;
  logic        ready_d;

  assign head_sop = of_rdata[35];
  assign head_eop = of_rdata[34];
  assign head_nbytes = of_rdata[33:32];
  assign head_data = of_rdata[31:0];

  // WORD SELECTION
  assign accept = req && ready_q;
  assign cut = sending_q && core_closing;
  assign emit = sending_q && !launch_q && entry_valid_q && !core_closing;
  assign start = (cut || emit) && first_q;

  // An eop entry with one or two bytes is sent as a single word
  assign entry_last = entry_low_q || (entry_eop_q && !entry_nbytes_q[1]);
  assign word_last = emit && entry_last;
  assign frame_end = word_last && entry_eop_q;
  assign word_empty = entry_eop_q && entry_last && !entry_nbytes_q[0];
  assign word = entry_low_q ? entry_data_q[15:0] : entry_data_q[31:16];

  // FIFO READ
  assign pop_info = of_rvalid && head_sop && !info_valid_q;
  assign pop_body = of_rvalid && !head_sop && (!entry_valid_q || word_last);
  assign of_rpop = pop_info || pop_body;

  always_ff @(posedge clk) begin
    if (pop_info) begin
      info_beam_q <= head_data[31:27];
      info_modcod_q <= head_data[26:22];
      info_short_q <= head_data[21];
    end
    if (pop_body) begin
      entry_eop_q <= head_eop;
      entry_nbytes_q <= head_nbytes;
      entry_data_q <= head_data;
    end
  end

  always_ff @(posedge clk or negedge flush_rst_n) begin
    if (!flush_rst_n) begin
      info_valid_q <= 1'b0;
      entry_valid_q <= 1'b0;
      entry_low_q <= 1'b0;
    end else begin
      if (pop_info) begin
        info_valid_q <= 1'b1;
      end else if (start) begin
        info_valid_q <= 1'b0;
      end
      if (pop_body) begin
        entry_valid_q <= 1'b1;
        entry_low_q <= 1'b0;
      end else if (word_last) begin
        entry_valid_q <= 1'b0;
        entry_low_q <= 1'b0;
      end else if (emit) begin
        entry_low_q <= 1'b1;
      end
    end
  end

  // FRAME REQUEST
  // With the info entry held and no frame being sent, a body entry at the head
  // of the FIFO is the first entry of the staged frame, and pop_body loads it in
  // this cycle. Counting it lets ready rise at e + 1 after a one-word last entry.
  assign body_ready = entry_valid_q || (of_rvalid && !head_sop);

  assign ready_d = info_valid_q
                && body_ready
                && (staged_count != accepted_q)
                && !sending_q
                && !accept
                && !stop_req
                && !stop_q
                && !stop_ack_q
                && !core_closing;

  always_ff @(posedge clk or negedge flush_rst_n) begin
    if (!flush_rst_n) begin
      ready_q <= 1'b0;
      live_q <= 1'b0;
      sending_q <= 1'b0;
      launch_q <= 1'b0;
      first_q <= 1'b0;
    end else begin
      ready_q <= ready_d;
      live_q <= 1'b1;
      launch_q <= accept;
      if (accept) begin
        sending_q <= 1'b1;
        first_q <= 1'b1;
      end else begin
        if (cut || frame_end) begin
          sending_q <= 1'b0;
        end
        if (start) begin
          first_q <= 1'b0;
        end
      end
    end
  end

  // The accepted count is cleared only in purge, while the core side is
  // known to be in flush, so the core never takes a reset for an accept.
  always_ff @(posedge clk) begin
    if (flush_purge) begin
      accepted_q <= 2'b00;
    end else if (accept) begin
      accepted_q <= {accepted_q[0], !accepted_q[1]};
    end
  end

  assign req_ready = ready_q;
  assign accepted_count = accepted_q;

  // PORT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      sop_q <= 1'b0;
      eop_q <= 1'b0;
      empty_q <= 1'b0;
      error_q <= 1'b0;
      frame_count_q <= '0;
    end else begin
      valid_q <= cut || emit;
      sop_q <= start;
      eop_q <= cut || frame_end;
      empty_q <= emit && word_empty;
      error_q <= cut;
      if (start) begin
        frame_count_q <= frame_count_q + 16'd1;
      end
    end
  end

  // Bits 7:0 of a one-byte word and the whole word of a cut frame are zero
  always_ff @(posedge clk) begin
    if (cut) begin
      data_q <= '0;
    end else if (emit) begin
      data_q <= {word[15:8], word_empty ? 8'h00 : word[7:0]};
    end
    if (start) begin
      beam_q <= info_beam_q;
      modcod_q <= info_modcod_q;
      short_q <= info_short_q;
      seq_q <= frame_count_q;
    end
  end

  assign valid = valid_q;
  assign sop = sop_q;
  assign eop = eop_q;
  assign empty = empty_q;
  assign error = error_q;
  assign data = data_q;
  assign beam = beam_q;
  assign modcod = modcod_q;
  assign short_frame = short_q;
  assign seq = seq_q;

  // STOP AND CLOSE
  // The acknowledge waits four cycles after the last word, so the core sees
  // the last accepted request before it sees the stop.
  // A committed frame in production before the first accept after reset is one
  // that the reset cut. The count waits until the core has finished it, so the
  // restart after the stop finds the core side idle.
  assign stop_wait = fresh_q && core_producing;
  assign stop_counting = (stop_req || stop_q) && !sending_q && !accept && !stop_ack_q && !stop_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_q <= 1'b0;
      stop_count_q <= '0;
      stop_ack_q <= 1'b0;
      fresh_q <= 1'b1;
      closed_q <= 1'b1;
      hold_q <= 1'b0;
    end else begin
      if (stop_req) begin
        stop_q <= 1'b1;
      end
      if (accept) begin
        fresh_q <= 1'b0;
      end
      if (stop_wait) begin
        stop_count_q <= '0;
      end else if (stop_counting) begin
        if (stop_count_q == STOP_LAST) begin
          stop_ack_q <= 1'b1;
        end else begin
          stop_count_q <= stop_count_q + 2'd1;
        end
      end
      closed_q <= stop_ack_q || !live_q || (core_closing && !sending_q && !accept);
      hold_q <= core_closing && !sending_q && !accept;
    end
  end

  assign stop_ack = stop_ack_q;
  assign stop_seen = stop_ack_q;
  assign closed = closed_q;
  assign flush_hold = hold_q;

endmodule
