// GSE encapsulator: fills the data field of a frame with packets, fragments and padding.
module bbf_gse_encap
  import bbf_crc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // FRAME CONTROL
  input  logic        frame_start,
  input  logic        frame_owned,
  input  logic        clear,
  input  logic        committed,
  input  logic [4:0]  beam,
  input  logic [4:0]  modcod,
  input  logic        short_effective,
  input  logic [79:0] header,
  input  logic [12:0] data_field_bytes,
  output logic        frame_done,
  output logic        frees_idle,

  // QUEUE STATE AT FRAME START (class c in slice c)
  input  logic [15:0] load_head_page,
  input  logic [9:0]  load_head_word,
  input  logic [3:0]  load_head_byte,
  input  logic [1:0]  load_frag,
  input  logic [23:0] load_frag_left,
  input  logic [63:0] load_crc,
  input  logic [15:0] tail_page,            // live tails of the frame's beam
  input  logic [9:0]  tail_word,

  // WORKING QUEUE STATE
  output logic [15:0] head_page,
  output logic [9:0]  head_word,
  output logic [3:0]  head_byte,
  output logic [1:0]  frag,
  output logic [23:0] frag_left,
  output logic [63:0] crc,

  // READER
  output logic        reader_start,
  output logic        reader_clear,
  output logic        reader_class,
  output logic [7:0]  reader_page,
  output logic [4:0]  reader_word,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic [7:0]  word_page,
  input  logic [3:0]  word_index,
  input  logic        word_crossing,
  input  logic        word_fits,
  input  logic [12:0] word_remainder,
  output logic        word_pop,
  output logic [12:0] field_bytes,
  output logic [13:0] fit_bytes,

  // PAGE FREE
  output logic        pf_valid,
  output logic [7:0]  pf_page,
  output logic [5:0]  pf_queue,
  input  logic        pf_ready,

  // CHUNKS TO THE PACKER
  output logic        chunk_valid,
  output logic [31:0] chunk_data,
  output logic [2:0]  chunk_count,
  output logic        chunk_sop,
  output logic        chunk_eop,
  input  logic        chunk_ready
);

  typedef enum logic [3:0] {
    IDLE,
    INFO,
    HEADER_0,
    HEADER_1,
    HEADER_2,
    DECIDE,
    FIRST_TAIL,
    DATA,
    TRAILER,
    PAD,
    DONE
  } state_t;

  typedef enum logic [1:0] {
    WHOLE,
    FIRST,
    MIDDLE,
    LAST
  } kind_t;

  // FRAME STATE
  state_t      state;
  state_t      state_next;
  logic        owned;
  logic [12:0] field_left;           // data field bytes not yet given to a packet
  logic [12:0] field_left_next;

  // PACKET STATE
  kind_t       kind;
  logic [11:0] packet_left;          // PDU bytes of this packet still to send
  logic [11:0] packet_frag_left;     // bytes of the PDU left after this packet
  logic [31:0] packet_crc;
  logic [15:0] packet_total;
  logic [15:0] packet_type;

  // WORKING QUEUE STATE
  logic [7:0]  work_head_page [2];
  logic [4:0]  work_head_word [2];
  logic [1:0]  work_head_byte [2];
  logic        work_frag [2];
  logic [11:0] work_frag_left [2];
  logic [31:0] work_crc [2];
  logic        deferred_valid [2];
  logic [7:0]  deferred_page [2];
  logic        reader_on;

  // QUEUE CHOICE
  logic [1:0]  has_packet;             // registered under PACKET PRESENCE
  logic        resume;
  logic        choice;
  logic        anything;
  logic        reader_ready;
  logic        class_one_stage;        // class 0 had no PDU that a packet boundary of this frame can take
  logic        class_zero_waits;       // class 0 was left with a PDU that did not fit whole

  // The order is class 0, then class 1, and a queue with a PDU in fragmentation resumes it first. Once
  // class 0 has no PDU that a packet boundary can take the frame stays on class 1, so a frame has at most
  // one queue switch, because every switch costs a reader jump and would starve the output FIFO. While
  // class 1 has a PDU in fragmentation, class 0 takes only packets that leave room for its last fragment
  // (ROOM FOR THE CUT CLASS-1 PDU), so the cut PDU ends in the next frame of its beam that can hold it.
  assign choice = class_one_stage || !has_packet[0];
  assign resume = work_frag[choice];
  assign anything = (has_packet[0] && !class_one_stage) || has_packet[1];
  assign reader_ready = reader_on && (reader_class == choice);

  // RESUME ARITHMETIC
  // A resume is decided only at the first packet of its queue in a frame, or after a middle fragment where
  // the rules always give padding. Its operands are stable through the header cycles, and after a switch to
  // class 1 through the reader jump, so the results are registered.
  logic        resume_class;
  logic [11:0] resume_left;
  logic [13:0] last_slack;
  logic        middle_short;
  logic [11:0] field_less_three;
  logic        last_fits;
  logic        middle_fits;
  logic [11:0] last_bytes;
  logic [11:0] last_length;
  logic [12:0] last_field_left;
  logic [11:0] middle_bytes;
  logic [11:0] middle_length;
  logic [11:0] middle_frag_left;
  logic [12:0] middle_field_left;
  logic        resumed;                // a resume packet was sent in this frame

  assign resume_class = choice;
  assign resume_left = work_frag_left[resume_class];
  assign last_slack = {1'b0, field_left} - {2'b00, resume_left} - 14'd7;
  assign middle_short = ({1'b0, field_left} <= ({2'b00, resume_left} + 14'd2));
  assign field_less_three = field_left[11:0] - 12'd3;

  always_ff @(posedge clk) begin
    last_fits <= !last_slack[13];
    middle_fits <= (field_left >= 13'd4) && (resume_left >= 12'd2);
    last_bytes <= resume_left;
    last_length <= resume_left + 12'd5;
    last_field_left <= last_slack[12:0];
    middle_bytes <= middle_short ? field_less_three : (resume_left - 12'd1);
    middle_length <= middle_short ? (field_left[11:0] - 12'd2) : resume_left;
    middle_frag_left <= middle_short ? (resume_left - field_less_three) : 12'd1;
    middle_field_left <= middle_short ? 13'd0 : (last_slack[12:0] + 13'd5);
  end

  // FIELD ARITHMETIC
  // These follow field_left a cycle late. That is enough for the fill decision, because field_left
  // never changes in the cycle before a decision.
  logic        field_empty;
  logic        field_first_room;
  logic [11:0] first_bytes;
  logic [11:0] first_length;

  always_ff @(posedge clk) begin
    field_empty <= (field_left == 13'd0);
    field_first_room <= (field_left[12:3] != 10'd0);
    first_bytes <= field_left[11:0] - 12'd7;
    first_length <= field_left[11:0] - 12'd2;
  end

  assign field_bytes = field_left;

  // ROOM FOR THE CUT CLASS-1 PDU
  // While class 1 has a PDU in fragmentation, a class-0 packet fits whole only if it leaves room for
  // the last fragment of that PDU, 3 + L + 4 bytes, so that the PDU ends in the frame. The reserve is
  // registered, because work_frag[1] and its bytes left change only at a frame start, when class 1
  // resumes it, and when class 1 cuts a PDU, and class 0 streams in none of these.
  logic [12:0] reserve;

  always_ff @(posedge clk)
    reserve <= work_frag[1] ? ({1'b0, work_frag_left[1]} + 13'd7) : 13'd0;

  assign fit_bytes = (reader_class == 1'b0) ? ({1'b0, field_left} - {1'b0, reserve}) : {1'b0, field_left};

  // NEW PDU ARITHMETIC
  // The whole-packet fit and remainder come registered from the reader.
  logic [11:0] pdu_length;
  logic [15:0] pdu_type;
  logic [11:0] whole_length;
  logic        first_fits;

  assign pdu_length = word_data[11:0];
  assign pdu_type = word_data[31:16];
  assign whole_length = pdu_length + 12'd2;
  assign first_fits = field_first_room && (pdu_length[11:1] != 11'd0);

  // HEADER FIELDS
  logic [7:0]  fragment_id;

  assign fragment_id = {2'b00, beam, reader_class};

  // DATA PIECE
  logic [1:0]  offset;
  logic [31:0] shifted;
  logic [2:0]  available;
  logic        final_piece;
  logic [2:0]  take;
  logic [1:0]  offset_after;
  logic        word_finished;

  assign offset = work_head_byte[reader_class];
  assign shifted = word_data << {offset, 3'b000};
  assign available = 3'd4 - {1'b0, offset};
  assign final_piece = (packet_left[11:3] == 9'd0) && (packet_left[2:0] <= available);
  assign take = final_piece ? packet_left[2:0] : available;
  assign offset_after = offset + take[1:0];

  // The word is used up when its last byte is taken, which does not depend on the final piece.
  assign word_finished = (packet_left[11:3] != 9'd0) || (({2'b00, offset} + {1'b0, packet_left[2:0]}) >= 4'd4);

  // PAGE FREES
  // A page left before commit is held back, because a discarded frame must leave its pages in place.
  logic drain;
  logic drain_class;

  assign drain = committed && (!pf_valid || pf_ready) && (deferred_valid[0] || deferred_valid[1]);
  assign drain_class = !deferred_valid[0];

  // SPARE CHUNK
  logic        main_free;
  logic        spare_valid;
  logic [31:0] spare_data;
  logic [2:0]  spare_count;
  logic        spare_sop;
  logic        spare_eop;

  // CONSUMPTION
  logic crossing;
  logic cross_allowed;
  logic advance;                       // a chunk can be taken this cycle
  logic consume;
  logic pop;
  logic [4:0]  consumed_word;
  logic [1:0]  consumed_byte;

  // Words are consumed from the class the reader streams, which does not change within a packet.
  // A crossing may replace a deferred page only while the free port is empty, so the link's ready
  // stays off the decision path. With the port busy the crossing waits a cycle for the drain.
  assign crossing = word_crossing;
  assign cross_allowed = !crossing || !deferred_valid[reader_class]
                      || (committed && !pf_valid && (drain_class == reader_class));
  assign advance = !spare_valid;

  // CHUNK AND STATE DECISION
  logic        emit;
  logic [31:0] emit_data;
  logic [2:0]  emit_count;
  logic        emit_sop;
  logic        emit_eop;
  logic        start_packet;
  kind_t       kind_next;
  logic [11:0] packet_left_next;
  logic [11:0] packet_frag_left_next;
  logic        want_reader;

  always_comb begin
    state_next = state;
    field_left_next = field_left;
    emit = 1'b0;
    emit_data = 32'h00000000;
    emit_count = 3'd4;
    emit_sop = 1'b0;
    emit_eop = 1'b0;
    consume = 1'b0;
    pop = 1'b0;
    start_packet = 1'b0;
    kind_next = WHOLE;
    packet_left_next = 12'd0;
    packet_frag_left_next = 12'd0;
    want_reader = 1'b0;

    case (state)
      INFO: begin
        emit = advance;
        emit_data = {beam, modcod, short_effective, 21'd0};
        emit_sop = 1'b1;
        field_left_next = data_field_bytes;
        if (advance)
          state_next = HEADER_0;
      end

      HEADER_0: begin
        emit = advance;
        emit_data = header[79:48];
        if (advance)
          state_next = HEADER_1;
      end

      HEADER_1: begin
        emit = advance;
        emit_data = header[47:16];
        if (advance)
          state_next = HEADER_2;
      end

      HEADER_2: begin
        emit = advance;
        emit_data = {header[15:0], 16'h0000};
        emit_count = 3'd2;
        if (advance)
          state_next = state_t'(owned ? DECIDE : PAD);
      end

      DECIDE: begin
        if (field_empty) begin
          state_next = DONE;
        end else if (!anything) begin
          state_next = PAD;
        end else if (!reader_ready) begin
          want_reader = 1'b1;
        end else if (resume) begin
          if (resumed) begin
            state_next = PAD;
          end else if (last_fits) begin
            emit = advance;
            emit_data = {4'h6, last_length[11:8], last_length[7:0], fragment_id, 8'h00};
            emit_count = 3'd3;
            start_packet = advance;
            kind_next = LAST;
            packet_left_next = last_bytes;
            field_left_next = last_field_left;
            state_next = state_t'(advance ? DATA : DECIDE);
          end else if (middle_fits) begin
            emit = advance;
            emit_data = {4'h2, middle_length[11:8], middle_length[7:0], fragment_id, 8'h00};
            emit_count = 3'd3;
            start_packet = advance;
            kind_next = MIDDLE;
            packet_left_next = middle_bytes;
            packet_frag_left_next = middle_frag_left;
            field_left_next = middle_field_left;
            state_next = state_t'(advance ? DATA : DECIDE);
          end else begin
            state_next = PAD;
          end
        end else if (word_valid) begin
          if (word_fits) begin
            emit = advance && cross_allowed;
            emit_data = {4'hE, whole_length[11:8], whole_length[7:0], pdu_type};
            consume = 1'b1;
            pop = emit;
            start_packet = emit;
            kind_next = WHOLE;
            packet_left_next = pdu_length;
            field_left_next = word_remainder;
            state_next = state_t'(emit ? DATA : DECIDE);
          end else if (first_fits && !work_frag[1] && !class_zero_waits) begin
            emit = advance && cross_allowed;
            emit_data = {4'hA, first_length[11:8], first_length[7:0], fragment_id, 4'h0, whole_length[11:8]};
            consume = 1'b1;
            pop = emit;
            start_packet = emit;
            kind_next = FIRST;
            packet_left_next = first_bytes;
            packet_frag_left_next = pdu_length - first_bytes;
            field_left_next = 13'd0;
            state_next = state_t'(emit ? FIRST_TAIL : DECIDE);
          end else if (!work_frag[1]) begin
            state_next = PAD;
          end
        end
        if (!emit)
          field_left_next = field_left;
      end

      FIRST_TAIL: begin
        emit = advance;
        emit_data = {packet_total[7:0], packet_type, 8'h00};
        emit_count = 3'd3;
        if (advance)
          state_next = DATA;
      end

      DATA: begin
        emit = advance && word_valid && cross_allowed;
        emit_data = shifted;
        emit_count = take;
        emit_eop = final_piece && (kind != LAST) && (field_left == 13'd0);
        consume = 1'b1;
        pop = emit && (word_finished || (kind == WHOLE) || (kind == LAST));
        if (emit && final_piece)
          state_next = state_t'((kind == LAST) ? TRAILER : DECIDE);
      end

      TRAILER: begin
        emit = advance;
        emit_data = packet_crc;
        emit_eop = (field_left == 13'd0);
        if (advance)
          state_next = DECIDE;
      end

      PAD: begin
        emit = advance;
        emit_count = (field_left >= 13'd4) ? 3'd4 : field_left[2:0];
        emit_eop = (field_left <= 13'd4);
        if (advance) begin
          field_left_next = field_left - {10'd0, emit_count};
          if (field_left <= 13'd4)
            state_next = DONE;
        end
      end

      default: begin
      end
    endcase

    if (!emit)
      consume = 1'b0;
  end

  assign consumed_word = pop ? ({1'b0, word_index} + 5'd1) : {1'b0, word_index};
  assign consumed_byte = pop ? 2'd0 : offset_after;

  // CHUNK REGISTERS
  // A spare register behind the output chunk takes an emit while the packer stalls. The fill
  // decision then waits on the spare alone, not on the packer and output FIFO handshake.
  assign main_free = !chunk_valid || chunk_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (clear) begin
      chunk_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (main_free) begin
      chunk_valid <= spare_valid || emit;
      spare_valid <= 1'b0;
    end else if (emit) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!spare_valid) begin
      spare_data <= emit_data;
      spare_count <= emit_count;
      spare_sop <= emit_sop;
      spare_eop <= emit_eop;
    end

    if (main_free) begin
      chunk_data <= spare_valid ? spare_data : emit_data;
      chunk_count <= spare_valid ? spare_count : emit_count;
      chunk_sop <= spare_valid ? spare_sop : emit_sop;
      chunk_eop <= spare_valid ? spare_eop : emit_eop;
    end
  end

  // FRAME STATE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      reader_on <= 1'b0;
    end else if (clear) begin
      state <= IDLE;
      reader_on <= 1'b0;
    end else if (frame_start) begin
      state <= INFO;
      reader_on <= 1'b0;
    end else begin
      state <= state_next;
      if (want_reader || ((state == INFO || state == HEADER_0 || state == HEADER_1 || state == HEADER_2)
                          && owned && anything && !reader_ready))
        reader_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      owned <= frame_owned;
      resumed <= 1'b0;
    end else if (start_packet && (kind_next == MIDDLE || kind_next == LAST)) begin
      resumed <= 1'b1;
    end

    // Class 0 is left when it is empty, or when its head PDU does not fit whole beside the room kept for
    // class 1's last fragment while class 1 has a PDU in fragmentation, which keeps a beam to one PDU in
    // fragmentation. A frame that leaves class 0 with a PDU cuts no class-1 PDU, so that the class-0 PDU
    // is cut in the next frame.
    if (frame_start) begin
      class_one_stage <= 1'b0;
      class_zero_waits <= 1'b0;
    end else if ((state == DECIDE) && reader_ready && !choice && !resume && word_valid && !word_fits
                 && work_frag[1]) begin
      class_one_stage <= 1'b1;
      class_zero_waits <= 1'b1;
    end else if ((state == DECIDE) && !has_packet[0]) begin
      class_one_stage <= 1'b1;
    end
    field_left <= field_left_next;

    if (reader_start)
      reader_class <= choice;
  end

  // READER CONTROL
  // Headers take four cycles, so the reader is pointed at the likely queue while they go out.
  assign reader_clear = clear || frame_start;
  assign reader_start = !clear && !frame_start
                     && (want_reader || ((state == INFO || state == HEADER_0 || state == HEADER_1 || state == HEADER_2)
                                         && owned && anything && !reader_ready));
  assign reader_page = work_head_page[choice];
  assign reader_word = work_head_word[choice];
  assign word_pop = pop;

  // PACKET REGISTERS
  // They are loaded in every decision cycle whether a packet starts or not, which keeps the
  // decision off their enables. Only the states after a start read them.
  always_ff @(posedge clk) begin
    if (state == DECIDE) begin
      kind <= kind_next;
      packet_left <= packet_left_next;
      packet_frag_left <= packet_frag_left_next;
      packet_crc <= work_crc[reader_class];
      packet_total <= {4'h0, whole_length};
      packet_type <= pdu_type;
    end else if (state == FIRST_TAIL && advance) begin
      packet_crc <= crc32_bytes(CRC32_INIT, {packet_total, packet_type}, 3'd4);
    end else if (state == DATA && emit) begin
      packet_left <= packet_left - {9'd0, take};
      packet_crc <= crc32_bytes(packet_crc, shifted, take);
    end
  end

  // SETTLED TAILS
  // Within a frame the presence compare sees each tail as it stood 33 to 64 cycles before. The decision
  // has no exit while it waits for the reader head, so a PDU is offered only once the reader can have
  // fetched it. A frame start takes the live tails, which the reader jump covers.
  localparam int SETTLE_BITS = 5;

  logic [SETTLE_BITS-1:0] settle_count;
  logic                   settle_tick;
  logic [7:0]             pending_tail_page [2];
  logic [4:0]             pending_tail_word [2];
  logic [7:0]             settled_tail_page [2];
  logic [4:0]             settled_tail_word [2];

  assign settle_tick = (settle_count == '1);

  always_ff @(posedge clk) begin
    if (frame_start)
      settle_count <= '0;
    else
      settle_count <= settle_count + 1'b1;

    for (int c = 0; c < 2; c++) begin
      if (frame_start) begin
        pending_tail_page[c] <= tail_page[c*8 +: 8];
        pending_tail_word[c] <= tail_word[c*5 +: 5];
        settled_tail_page[c] <= tail_page[c*8 +: 8];
        settled_tail_word[c] <= tail_word[c*5 +: 5];
      end else if (settle_tick) begin
        pending_tail_page[c] <= tail_page[c*8 +: 8];
        pending_tail_word[c] <= tail_word[c*5 +: 5];
        settled_tail_page[c] <= pending_tail_page[c];
        settled_tail_word[c] <= pending_tail_word[c];
      end
    end
  end

  // PACKET PRESENCE
  // The head is compared with the settled tail and registered, because the compare sits at the head of
  // the fill decision. The consumed head is compared both ways and picked by the pop.
  logic [1:0] loaded_differs;
  logic [1:0] held_differs;
  logic       popped_differs;
  logic       kept_differs;
  logic [7:0] class_tail_page;
  logic [4:0] class_tail_word;

  assign class_tail_page = settled_tail_page[reader_class];
  assign class_tail_word = settled_tail_word[reader_class];
  assign popped_differs = (word_page != class_tail_page) || (({1'b0, word_index} + 5'd1) != class_tail_word);
  assign kept_differs = (word_page != class_tail_page) || ({1'b0, word_index} != class_tail_word);

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      loaded_differs[c] = (load_head_page[c*8 +: 8] != tail_page[c*8 +: 8])
                       || (load_head_word[c*5 +: 5] != tail_word[c*5 +: 5]);
      held_differs[c] = (work_head_page[c] != settled_tail_page[c]) || (work_head_word[c] != settled_tail_word[c]);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (frame_start)
        has_packet[c] <= loaded_differs[c];
      else if (consume && (reader_class == c[0]))
        has_packet[c] <= pop ? popped_differs : kept_differs;
      else
        has_packet[c] <= held_differs[c];
    end
  end

  // FRAGMENT SAVE
  // A cut PDU keeps its CRC and bytes left from the packet registers one cycle after its last piece.
  // No decision reads them in that cycle, and the wide save stays off the decision path.
  logic [1:0] fragment_save;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++)
      fragment_save[c] <= (state == DATA) && emit && final_piece && (reader_class == c[0])
                          && ((kind == FIRST) || (kind == MIDDLE));
  end

  // WORKING QUEUE STATE REGISTERS
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (frame_start) begin
        work_head_page[c] <= load_head_page[c*8 +: 8];
        work_head_word[c] <= load_head_word[c*5 +: 5];
        work_head_byte[c] <= load_head_byte[c*2 +: 2];
        work_frag[c] <= load_frag[c];
        work_frag_left[c] <= load_frag_left[c*12 +: 12];
        work_crc[c] <= load_crc[c*32 +: 32];
      end else begin
        if (consume && (reader_class == c[0])) begin
          work_head_page[c] <= word_page;
          work_head_word[c] <= consumed_word;
          work_head_byte[c] <= consumed_byte;
          if ((state == DATA) && final_piece && (kind == FIRST))
            work_frag[c] <= 1'b1;
          if ((state == DATA) && final_piece && (kind == LAST))
            work_frag[c] <= 1'b0;
        end
        if (fragment_save[c]) begin
          work_frag_left[c] <= packet_frag_left;
          work_crc[c] <= packet_crc;
        end
      end
    end
  end

  // DEFERRED FREES AND FREE PORT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deferred_valid[0] <= 1'b0;
      deferred_valid[1] <= 1'b0;
      pf_valid <= 1'b0;
    end else begin
      if (drain)
        pf_valid <= 1'b1;
      else if (pf_ready)
        pf_valid <= 1'b0;

      for (int c = 0; c < 2; c++) begin
        if (clear)
          deferred_valid[c] <= 1'b0;
        else if (consume && crossing && (reader_class == c[0]))
          deferred_valid[c] <= 1'b1;
        else if (drain && (drain_class == c[0]))
          deferred_valid[c] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain) begin
      pf_page <= deferred_page[drain_class];
      pf_queue <= {beam, drain_class};
    end
    for (int c = 0; c < 2; c++) begin
      if (consume && crossing && (reader_class == c[0]))
        deferred_page[c] <= work_head_page[c];
    end
  end

  // STATUS
  assign frame_done = (state == DONE) && !chunk_valid && !spare_valid;
  assign frees_idle = !deferred_valid[0] && !deferred_valid[1] && !pf_valid;

  // WRITE-BACK VIEW
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      head_page[c*8 +: 8] = work_head_page[c];
      head_word[c*5 +: 5] = work_head_word[c];
      head_byte[c*2 +: 2] = work_head_byte[c];
      frag[c] = work_frag[c];
      frag_left[c*12 +: 12] = work_frag_left[c];
      crc[c*32 +: 32] = work_crc[c];
    end
  end

endmodule
