// Buffer writer with admission at start of packet, two write lanes and delayed commit.
module bbf_writer
  import bbf_pkg::*;
#(
  parameter int NUM_BEAMS = 12,
  localparam int QUEUES = 2 * NUM_BEAMS
) (
  input  logic                clk,
  input  logic                rst_n,

  // INGRESS FIFOS
  input  logic                in_valid,
  output logic                in_ready,
  input  logic [31:0]         in_data,
  input  logic                in_sop,
  input  logic                in_eop,
  input  logic [1:0]          in_empty,
  input  logic                hdr_valid,
  output logic                hdr_ready,
  input  logic [4:0]          hdr_beam,
  input  logic                hdr_class,
  input  logic [15:0]         hdr_length,
  input  logic [15:0]         hdr_ptype,
  output logic                in_busy,
  input  logic                in_flush,

  // QUEUE STATE
  input  logic [8*QUEUES-1:0] tail_page_flat,
  input  logic [5*QUEUES-1:0] tail_word_flat,
  input  logic [9*QUEUES-1:0] alloc_count_flat,
  input  logic [9*QUEUES-1:0] free_count_flat,
  output logic                wq_commit,
  output logic [5:0]          wq_queue,
  output logic [7:0]          wq_tail_page,
  output logic [4:0]          wq_tail_word,
  output logic [8:0]          wq_alloc_count,

  // LINK UNIT
  input  logic                alloc_valid,
  input  logic [7:0]          alloc_page,
  output logic                alloc_take,
  input  logic [8:0]          free_total,
  output logic                lw_valid,
  output logic [7:0]          lw_page,
  output logic [7:0]          lw_next,
  output logic                fc_valid,
  input  logic                fc_ready,
  output logic [7:0]          fc_first,
  output logic [7:0]          fc_last,
  output logic [6:0]          fc_count,

  // BANK WRITE LANES
  output logic [1:0]          wr_valid,
  output logic [5:0]          wr_bank,
  output logic [17:0]         wr_row,
  output logic [63:0]         wr_data,

  // CONFIGURATION WORDS
  output logic                cfg_valid,
  output logic [31:0]         cfg_data
);

  localparam int COMMIT_DEPTH = WRITE_SLICES + 3;
  localparam int COPIES = 4;
  localparam logic [4:0] CONFIG_BEAM = 5'd31;

  // INPUT STAGE
  // The stage valids are held in COPIES equal registers, kept apart in synthesis, and each
  // copy enables one group of stage registers. This keeps the stall off nets of a hundred loads.
  logic [COPIES-1:0] s1_valid_q;
  logic [COPIES-1:0] s1_open;
  logic [COPIES-1:0] s1_advance;
  logic [31:0] s1_data_q;
  logic        s1_sop_q;
  logic        s1_eop_q;
  logic [1:0]  s1_empty_q;
  logic [4:0]  s1_beam_q;
  logic        s1_class_q;
  logic [15:0] s1_length_q;
  logic [15:0] s1_ptype_q;
  logic [QUEUES-1:0] s1_select_q;        // one-hot lookup queue
  logic [QUEUES-1:0] hdr_select;

  assign in_ready = s1_open[0] && (!in_sop || hdr_valid);
  assign hdr_ready = s1_open[0] && in_valid && in_sop;

  for (genvar k = 0; k < COPIES; k++) begin : g_s1_valid
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        s1_valid_q[k] <= 1'b0;
      end else if (in_flush) begin
        s1_valid_q[k] <= 1'b0;
      end else if (s1_open[k]) begin
        s1_valid_q[k] <= in_valid && (!in_sop || hdr_valid);
      end
    end
  end

  // Queue select decoded a cycle ahead. A beam out of range reads queue 0.
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      hdr_select[q] = ({hdr_beam, hdr_class} == 6'(q)) || ((q == 0) && (hdr_beam >= 5'(NUM_BEAMS)));
    end
  end

  always_ff @(posedge clk) begin
    if (s1_open[0]) begin
      s1_sop_q <= in_sop;
      s1_eop_q <= in_eop;
      s1_empty_q <= in_empty;
      s1_beam_q <= hdr_beam;
      s1_class_q <= hdr_class;
    end
    if (s1_open[1]) begin
      s1_data_q <= in_data;
    end
    if (s1_open[2]) begin
      s1_length_q <= hdr_length;
      s1_ptype_q <= hdr_ptype;
    end
    if (s1_open[3]) begin
      s1_select_q <= hdr_select;
    end
  end

  // COMMIT PIPELINE
  logic [COMMIT_DEPTH-1:0] commit_valid_q;
  logic [5:0]              commit_queue_q [COMMIT_DEPTH];
  logic [7:0]              commit_page_q  [COMMIT_DEPTH];
  logic [4:0]              commit_word_q  [COMMIT_DEPTH];
  logic [8:0]              commit_alloc_q [COMMIT_DEPTH];
  logic [COMMIT_DEPTH-1:0] s1_match_q;   // commit stage holds the lookup queue

  // TAIL LOOKUP
  // Commits in flight are newer than the queue state, and the newest one wins.
  logic        s1_config;
  logic        s1_beam_ok;
  logic        s1_bad;
  logic [5:0]  s1_queue;
  logic [7:0]  s1_page;
  logic [4:0]  s1_word;
  logic [8:0]  s1_alloc;
  logic [8:0]  s1_free;
  logic [9:0]  s1_words;
  logic [6:0]  s1_pages;
  logic [6:0]  s1_pages_carry;

  assign s1_config = (s1_beam_q == CONFIG_BEAM);
  assign s1_beam_ok = (s1_beam_q < 5'(NUM_BEAMS));
  assign s1_bad = (s1_length_q == 16'd0) || (s1_length_q > 16'd4080) || (!s1_config && !s1_beam_ok);
  assign s1_queue = {s1_beam_q, s1_class_q};
  assign s1_words = 10'((s1_length_q + 16'd3) >> 2);
  assign s1_pages = 7'(s1_words[9:4]);
  assign s1_pages_carry = s1_pages + 7'd1;

  always_comb begin
    s1_page = '0;
    s1_word = '0;
    s1_alloc = '0;
    s1_free = '0;
    for (int q = 0; q < QUEUES; q++) begin
      s1_page = s1_page | (tail_page_flat[8*q +: 8] & {8{s1_select_q[q]}});
      s1_word = s1_word | (tail_word_flat[5*q +: 5] & {5{s1_select_q[q]}});
      s1_alloc = s1_alloc | (alloc_count_flat[9*q +: 9] & {9{s1_select_q[q]}});
      s1_free = s1_free | (free_count_flat[9*q +: 9] & {9{s1_select_q[q]}});
    end
    for (int i = COMMIT_DEPTH - 1; i >= 0; i--) begin
      if (s1_match_q[i]) begin
        s1_page = commit_page_q[i];
        s1_word = commit_word_q[i];
        s1_alloc = commit_alloc_q[i];
      end
    end
  end

  // WRITE STAGE REGISTERS
  logic [COPIES-1:0] s2_valid_q;
  logic [31:0] s2_data_q;
  logic        s2_sop_q;
  logic        s2_eop_q;
  logic [1:0]  s2_empty_q;
  logic        s2_config_q;
  logic        s2_bad_q;
  logic [5:0]  s2_queue_q;
  logic [9:0]  s2_words_q;
  logic [1:0]  s2_empty_expected_q;
  logic [31:0] s2_descriptor_q;
  logic [7:0]  s2_page_q;
  logic [4:0]  s2_word_q;
  logic [8:0]  s2_alloc_q;
  logic [6:0]  s2_pages_q;
  logic [6:0]  s2_pages_carry_q;
  logic        s2_lookup_carry_q;        // page carry from the looked-up tail
  logic        s2_last_carry_q;          // page carry from the newest tail
  logic [1:0]  s2_lookup_over_q;         // quota exceeded from the looked-up tail
  logic [1:0]  s2_last_over_q;           // quota exceeded from the newest tail
  logic        same_queue_q;             // newest tail is of the write stage queue
  logic        stall;

  assign s1_advance = ~s2_valid_q | {COPIES{!stall}};
  assign s1_open = ~s1_valid_q | s1_advance;

  for (genvar k = 0; k < COPIES; k++) begin : g_s2_valid
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        s2_valid_q[k] <= 1'b0;
      end else if (in_flush) begin
        s2_valid_q[k] <= 1'b0;
      end else if (s1_advance[k]) begin
        s2_valid_q[k] <= s1_valid_q[k];
      end
    end
  end

  assign in_busy = s1_valid_q[3] || s2_valid_q[3];

  always_ff @(posedge clk) begin
    if (s1_advance[0]) begin
      s2_data_q <= s1_data_q;
    end
    if (s1_advance[1]) begin
      s2_descriptor_q <= {s1_ptype_q, s1_length_q};
      s2_empty_expected_q <= 2'(-s1_length_q[1:0]);
    end
    if (s1_advance[2]) begin
      s2_sop_q <= s1_sop_q;
      s2_eop_q <= s1_eop_q;
      s2_empty_q <= s1_empty_q;
      s2_config_q <= s1_config;
      s2_bad_q <= s1_bad;
      s2_queue_q <= s1_queue;
      s2_words_q <= s1_words;
      s2_page_q <= s1_page;
      s2_word_q <= s1_word;
    end
    if (s1_advance[3]) begin
      s2_alloc_q <= s1_alloc;
      s2_pages_q <= s1_pages;
      s2_pages_carry_q <= s1_pages_carry;
    end
  end

  // PACKET STATE
  logic       busy_q;                    // inside an accepted packet
  logic       config_q;                  // that packet is configuration
  logic [9:0] remaining_q;               // words still expected
  logic [1:0] empty_expected_q;
  logic [5:0] queue_q;
  logic [7:0] pointer_page_q;
  logic [4:0] pointer_word_q;            // next free word, 16 when the page is full
  logic [8:0] alloc_running_q;           // alloc count with the pages taken so far
  logic [6:0] pages_q;                   // pages taken by this packet
  logic [7:0] first_page_q;
  logic       flush_pending_q;
  logic       last_valid_q;              // newest tail of one queue
  logic [5:0] last_queue_q;
  logic [7:0] last_page_q;
  logic [4:0] last_word_q;
  logic [8:0] last_alloc_q;
  logic [1:0] held_q;                    // prefetched pool pages
  logic [7:0] spare0_q;
  logic [7:0] spare1_q;
  logic       fc_valid_q;

  // START TAIL
  logic [7:0] start_page;
  logic [4:0] start_word;
  logic [8:0] start_alloc;

  assign start_page = same_queue_q ? last_page_q : s2_page_q;
  assign start_word = same_queue_q ? last_word_q : s2_word_q;
  assign start_alloc = same_queue_q ? last_alloc_q : s2_alloc_q;

  // ADMISSION
  // The next packet is admitted only after the previous one has taken all its pages, so the
  // free count needs no reservation. Both candidate page counts are compared before the carry
  // from the tail word is known, to keep the tail forwarding loop short.
  logic       low_carry;
  logic [9:0] available;
  logic       space_fail;
  logic       quota_fail;

  assign low_carry = same_queue_q ? s2_last_carry_q : s2_lookup_carry_q;
  assign available = 10'(free_total) + 10'(held_q);
  assign space_fail = low_carry ? (10'(s2_pages_carry_q) > available) : (10'(s2_pages_q) > available);
  assign quota_fail = same_queue_q ? s2_last_over_q[low_carry] : s2_lookup_over_q[low_carry];

  // WORD CHECK
  logic is_last;
  logic word_ok;

  assign is_last = s2_sop_q ? (s2_words_q == 10'd1) : (remaining_q == 10'd1);
  assign word_ok = (s2_eop_q == is_last)
                && (!s2_eop_q || (s2_empty_q == (s2_sop_q ? s2_empty_expected_q : empty_expected_q)));

  // STALLS
  // A page is waited for only while one can still come, and a drop waits for the chain-free
  // register. The start of a packet looks at both candidate tails, so the stall does not wait
  // for the tail forwarding.
  logic flush_active;
  logic need_page;
  logic page_stall;
  logic free_stall;

  assign flush_active = in_flush || flush_pending_q;
  assign need_page = s2_sop_q ? (!s2_bad_q && !s2_config_q && ((s2_word_q >= 5'd15) || (last_word_q >= 5'd15)))
                              : (busy_q && !config_q && (pointer_word_q == 5'd16));
  assign page_stall = (held_q == 2'd0) && need_page && (free_total != 9'd0);
  assign free_stall = fc_valid_q && busy_q && (pages_q != 7'd0);
  assign stall = page_stall || free_stall || flush_active;

  // WRITE DECISION
  logic       handle;
  logic       buffer_sop;
  logic       buffer_word;
  logic       write_sop;
  logic       write_word;
  logic       crossing;
  logic       drop_busy;
  logic       commit;
  logic [7:0] write_page;
  logic [4:0] write_word_index;
  logic [7:0] data_page;
  logic [3:0] data_word_index;
  logic [7:0] end_page;
  logic [4:0] end_word;
  logic [6:0] end_pages;

  assign handle = s2_valid_q[0] && !stall;
  assign buffer_sop = handle && s2_sop_q && !s2_bad_q && !s2_config_q;
  assign buffer_word = handle && !s2_sop_q && busy_q && !config_q;

  always_comb begin
    write_sop = 1'b0;
    write_word = 1'b0;
    crossing = 1'b0;
    write_page = start_page;
    write_word_index = start_word;
    data_page = start_page;
    data_word_index = 4'(start_word + 5'd1);
    end_page = start_page;
    end_word = start_word + 5'd2;
    end_pages = 7'd0;

    if (buffer_sop) begin
      write_sop = word_ok && !space_fail && !quota_fail && ((start_word < 5'd15) || (held_q != 2'd0));
      crossing = (start_word >= 5'd15);
      if (start_word == 5'd16) begin
        write_page = spare0_q;
        write_word_index = 5'd0;
        data_page = spare0_q;
        data_word_index = 4'd1;
        end_page = spare0_q;
        end_word = 5'd2;
      end else if (start_word == 5'd15) begin
        data_page = spare0_q;
        data_word_index = 4'd0;
        end_page = spare0_q;
        end_word = 5'd1;
      end
      end_pages = 7'(crossing);
    end else if (buffer_word) begin
      crossing = (pointer_word_q == 5'd16);
      write_word = word_ok && (!crossing || (held_q != 2'd0));
      write_page = crossing ? spare0_q : pointer_page_q;
      write_word_index = crossing ? 5'd0 : pointer_word_q;
      end_page = write_page;
      end_word = write_word_index + 5'd1;
      end_pages = pages_q + 7'(crossing);
    end

    commit = (write_sop || write_word) && s2_eop_q;
  end

  logic [5:0] commit_queue;

  assign commit_queue = s2_sop_q ? s2_queue_q : queue_q;

  // ALLOCATION COUNT
  logic [8:0] commit_alloc;

  assign commit_alloc = (s2_sop_q ? start_alloc : alloc_running_q) + 9'(crossing);

  always_ff @(posedge clk) begin
    if (write_sop || write_word) begin
      alloc_running_q <= commit_alloc;
    end
  end

  // WRITE STAGE LOOKAHEAD
  // The page carry and the quota compare are made while the packet waits in the lookup stage,
  // for the looked-up tail and for each value that the newest tail can take at the same edge,
  // so that the write stage only selects registered results.
  function automatic logic over_quota(input logic [8:0] alloc, input logic [8:0] free, input logic [6:0] pages);
    logic [9:0] room;
    room = 10'(QUOTA_PAGES - 1) - 10'(9'(alloc - free));
    return room[9] || (10'(pages) > room);
  endfunction

  function automatic logic page_carry(input logic [4:0] word, input logic [3:0] low_words);
    return (word + 5'(low_words)) >= 5'd16;
  endfunction

  // Tail word written by a commit in this cycle
  logic [4:0] commit_end_word;

  always_comb begin
    if (s2_sop_q) begin
      if (start_word == 5'd16) begin
        commit_end_word = 5'd2;
      end else if (start_word == 5'd15) begin
        commit_end_word = 5'd1;
      end else begin
        commit_end_word = start_word + 5'd2;
      end
    end else begin
      commit_end_word = (pointer_word_q == 5'd16) ? 5'd1 : pointer_word_q + 5'd1;
    end
  end

  // Quota against each tail, for the page count, one more and two more
  logic [6:0] need [3];
  logic [1:0] lookup_over;
  logic [1:0] hold_over;
  logic [2:0] start_over;
  logic [2:0] running_over;
  logic [1:0] commit_over;

  assign need[0] = s1_pages;
  assign need[1] = s1_pages_carry;
  assign need[2] = s1_pages + 7'd2;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      lookup_over[k] = over_quota(s1_alloc, s1_free, need[k]);
      hold_over[k] = over_quota(last_alloc_q, s1_free, need[k]);
    end
    for (int k = 0; k < 3; k++) begin
      start_over[k] = over_quota(start_alloc, s1_free, need[k]);
      running_over[k] = over_quota(alloc_running_q, s1_free, need[k]);
    end
  end

  // A commit that takes a new page adds one to the alloc count. The result is then read from
  // the count before it with one page more, which keeps the increment off the compare. That
  // holds unless the new count equals the free count, when the occupancy wraps to zero.
  always_comb begin
    if (s2_sop_q) begin
      if (start_word >= 5'd15) begin
        commit_over = start_over[2:1] & {2{9'(start_alloc + 9'd1) != s1_free}};
      end else begin
        commit_over = start_over[1:0];
      end
    end else begin
      if (pointer_word_q == 5'd16) begin
        commit_over = running_over[2:1] & {2{9'(alloc_running_q + 9'd1) != s1_free}};
      end else begin
        commit_over = running_over[1:0];
      end
    end
  end

  // Same priority as the newest tail update below
  always_ff @(posedge clk) begin
    if (s1_advance[3]) begin
      s2_lookup_carry_q <= page_carry(s1_word, s1_words[3:0]);
      s2_lookup_over_q <= lookup_over;
      if (commit) begin
        s2_last_carry_q <= page_carry(commit_end_word, s1_words[3:0]);
        s2_last_over_q <= commit_over;
      end else if (buffer_sop) begin
        s2_last_carry_q <= page_carry(start_word, s1_words[3:0]);
        s2_last_over_q <= start_over[1:0];
      end else begin
        s2_last_carry_q <= page_carry(last_word_q, s1_words[3:0]);
        s2_last_over_q <= hold_over;
      end
    end
  end

  // QUEUE COMPARES
  // The forwarding matches of the lookup stage and the newest-tail match of the write stage
  // are registered, from the queue numbers that the stages and the commit pipeline will hold
  // after the edge.
  logic [5:0]              s1_queue_next;
  logic [COMMIT_DEPTH-1:0] match_next;
  logic                    same_queue_next;

  assign s1_queue_next = s1_open[0] ? {hdr_beam, hdr_class} : s1_queue;

  always_comb begin
    match_next[0] = commit && (commit_queue == s1_queue_next);
    for (int i = 1; i < COMMIT_DEPTH; i++) begin
      match_next[i] = commit_valid_q[i-1] && (commit_queue_q[i-1] == s1_queue_next);
    end

    if (commit) begin
      same_queue_next = (commit_queue == s1_queue);
    end else if (buffer_sop) begin
      same_queue_next = (s2_queue_q == s1_queue);
    end else if (s1_advance[2]) begin
      same_queue_next = last_valid_q && (last_queue_q == s1_queue);
    end else begin
      same_queue_next = last_valid_q && (last_queue_q == s2_queue_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_match_q <= '0;
      same_queue_q <= 1'b0;
    end else begin
      s1_match_q <= match_next;
      same_queue_q <= same_queue_next;
    end
  end

  // A packet in progress is dropped by a bad word, a new start, a flush or a missing page.
  assign drop_busy = busy_q && !config_q
                  && ((handle && !s2_sop_q && !write_word)
                   || (handle && s2_sop_q)
                   || (flush_active && !free_stall));

  // PAGE PREFETCH
  logic use_spare;
  logic [1:0] held_after_use;

  assign use_spare = (write_sop || write_word) && crossing;
  assign held_after_use = held_q - 2'(use_spare);
  assign alloc_take = alloc_valid && (held_q != 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_q <= '0;
    end else begin
      held_q <= held_after_use + 2'(alloc_take);
    end
  end

  // Both outcomes are prepared so that the drop decision only picks one
  always_ff @(posedge clk) begin
    if (use_spare) begin
      spare0_q <= (held_q == 2'd2) ? spare1_q : alloc_page;
    end else if (held_q == 2'd0) begin
      spare0_q <= alloc_page;
    end
    if (use_spare ? (held_q == 2'd2) : (held_q == 2'd1)) begin
      spare1_q <= alloc_page;
    end
  end

  // PACKET STATE UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      config_q <= 1'b0;
      pages_q <= '0;
      flush_pending_q <= 1'b0;
      last_valid_q <= 1'b0;
    end else begin
      flush_pending_q <= flush_active && busy_q && free_stall;

      if (flush_active && !free_stall) begin
        busy_q <= 1'b0;
      end else if (handle && s2_sop_q) begin
        busy_q <= !s2_bad_q && word_ok && !s2_eop_q && (s2_config_q || write_sop);
        config_q <= s2_config_q;
      end else if (handle && busy_q) begin
        busy_q <= word_ok && !s2_eop_q && (config_q || write_word);
      end

      if (write_sop || write_word) begin
        pages_q <= end_pages;
      end else if (drop_busy || (handle && s2_sop_q)) begin
        pages_q <= '0;
      end

      if (buffer_sop || commit) begin
        last_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (handle && s2_sop_q) begin
      remaining_q <= s2_words_q - 10'd1;
      empty_expected_q <= s2_empty_expected_q;
      queue_q <= s2_queue_q;
    end else if (handle) begin
      remaining_q <= remaining_q - 10'd1;
    end

    if (write_sop || write_word) begin
      pointer_page_q <= end_page;
      pointer_word_q <= end_word;
    end

    if (use_spare && (write_sop || (pages_q == 7'd0))) begin
      first_page_q <= spare0_q;
    end

    // A dropped packet leaves its queue at the tail it started from.
    if (commit) begin
      last_queue_q <= commit_queue;
      last_page_q <= end_page;
      last_word_q <= end_word;
      last_alloc_q <= commit_alloc;
    end else if (buffer_sop) begin
      last_queue_q <= s2_queue_q;
      last_page_q <= start_page;
      last_word_q <= start_word;
      last_alloc_q <= start_alloc;
    end
  end

  // CHAIN FREE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fc_valid_q <= 1'b0;
    end else if (drop_busy && (pages_q != 7'd0)) begin
      fc_valid_q <= 1'b1;
    end else if (fc_ready) begin
      fc_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (drop_busy && (pages_q != 7'd0)) begin
      fc_first <= first_page_q;
      fc_last <= pointer_page_q;
      fc_count <= pages_q;
    end
  end

  assign fc_valid = fc_valid_q;

  // BANK LANES AND LINK WRITE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= '0;
      lw_valid <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      wr_valid <= {write_sop, write_sop || write_word};
      lw_valid <= use_spare;
      cfg_valid <= handle && word_ok && (s2_sop_q ? (s2_config_q && !s2_bad_q) : (busy_q && config_q));
    end
  end

  always_ff @(posedge clk) begin
    wr_bank <= {data_word_index[2:0], write_word_index[2:0]};
    wr_row <= {data_page, data_word_index[3], write_page, write_word_index[3]};
    wr_data <= {s2_data_q, s2_sop_q ? s2_descriptor_q : s2_data_q};
    lw_page <= s2_sop_q ? start_page : pointer_page_q;
    lw_next <= spare0_q;
  end

  // Lane 1 always carries the word of the write stage
  assign cfg_data = wr_data[63:32];

  // COMMIT PIPELINE UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_valid_q <= '0;
    end else begin
      commit_valid_q <= {commit_valid_q[COMMIT_DEPTH-2:0], commit};
    end
  end

  always_ff @(posedge clk) begin
    commit_queue_q[0] <= commit_queue;
    commit_page_q[0] <= end_page;
    commit_word_q[0] <= end_word;
    commit_alloc_q[0] <= commit_alloc;
    for (int i = 1; i < COMMIT_DEPTH; i++) begin
      commit_queue_q[i] <= commit_queue_q[i-1];
      commit_page_q[i] <= commit_page_q[i-1];
      commit_word_q[i] <= commit_word_q[i-1];
      commit_alloc_q[i] <= commit_alloc_q[i-1];
    end
  end

  assign wq_commit = commit_valid_q[COMMIT_DEPTH-1];
  assign wq_queue = commit_queue_q[COMMIT_DEPTH-1];
  assign wq_tail_page = commit_page_q[COMMIT_DEPTH-1];
  assign wq_tail_word = commit_word_q[COMMIT_DEPTH-1];
  assign wq_alloc_count = commit_alloc_q[COMMIT_DEPTH-1];

endmodule
