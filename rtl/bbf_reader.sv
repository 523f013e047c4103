// Streams the words of one queue from the banks into a tagged prefetch FIFO.
module bbf_reader #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  // CONTROL
  input  logic        clear,
  input  logic        start,
  input  logic [7:0]  start_page,
  input  logic [4:0]  start_word,
  input  logic [7:0]  tail_page,
  input  logic [4:0]  tail_word,
  input  logic [12:0] field_bytes,           // data field bytes left, stable before each fill decision
  input  logic [13:0] fit_bytes,             // bytes a whole packet may take, two's complement, stable as field_bytes
  output logic        idle,

  // BANK READ PORT
  input  logic [2:0]  slot,
  output logic        rd_valid,
  output logic [8:0]  rd_row,
  input  logic        rd_rvalid,
  input  logic [31:0] rd_rdata,

  // LINK READ PORT
  output logic        lr_valid,
  output logic [7:0]  lr_page,
  input  logic        lr_ready,
  input  logic        lr_rvalid,
  input  logic [7:0]  lr_next,

  // PREFETCH HEAD
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic [7:0]  word_page,
  output logic [3:0]  word_index,
  output logic        word_crossing,         // first word on a page after the one before it
  output logic        word_fits,             // a descriptor head fits whole in fit_bytes
  output logic [12:0] word_remainder,        // field_bytes after that whole packet
  input  logic        word_pop
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam logic [POINTER_BITS:0] DEPTH_COUNT = (POINTER_BITS+1)'(DEPTH);

  // STATE
  logic                  active;
  logic [7:0]            current_page;
  logic [4:0]            current_word;
  logic                  link_known;
  logic                  page_entered;
  logic [7:0]            link_page;
  logic                  link_wait;
  logic                  link_discard;
  logic [4:0]            in_flight;
  logic [4:0]            discard_count;
  logic [POINTER_BITS:0] allocate_pointer;
  logic [POINTER_BITS:0] fill_pointer;
  logic [POINTER_BITS:0] read_pointer;

  // PREFETCH STORAGE
  logic [31:0] data_store [DEPTH];
  logic [7:0]  page_store [DEPTH];
  logic [3:0]  index_store [DEPTH];
  logic        crossing_store [DEPTH];

  logic                  drop;
  logic [2:0]            slot_next;
  logic                  word_committed;
  logic [POINTER_BITS:0] allocated;
  logic                  issue;
  logic                  link_request;
  logic                  link_outstanding;
  logic                  link_arrives;
  logic                  return_valid;
  logic [4:0]            in_flight_next;

  assign drop = clear || start;

  // ISSUE DECISION
  // The request register is presented in the next cycle, so it must match the next slot.
  assign slot_next = slot + 3'd1;
  assign word_committed = (current_page != tail_page) || (current_word < tail_word);
  assign allocated = allocate_pointer - read_pointer;
  assign issue = active && !drop && !current_word[4] && word_committed
              && (allocated < DEPTH_COUNT) && (current_word[2:0] == slot_next);

  // LINK DECISION
  // A link is read only once the committed tail lies beyond the page, so it is final.
  assign link_request = active && !drop && !link_known && !lr_valid && !link_wait && !link_discard
                     && (current_page != tail_page);
  assign link_outstanding = link_wait || (lr_valid && lr_ready);
  assign link_arrives = lr_rvalid && !link_discard;

  // RETURNS
  // Storage is written without regard to a drop, because the drop clears the pointers anyway.
  assign return_valid = rd_rvalid && (discard_count == 5'd0);
  assign in_flight_next = in_flight + {4'd0, issue} - {4'd0, rd_rvalid};

  // WALK
  // A word is marked when the walk has moved to a new page since the word before it, or since
  // the start page for the first word. The fill decision uses the mark to free pages.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      link_known <= 1'b0;
      page_entered <= 1'b0;
    end else if (drop) begin
      active <= start;
      link_known <= 1'b0;
      page_entered <= 1'b0;
    end else begin
      if (issue && (current_word == 5'd15) && link_known)
        link_known <= 1'b0;
      else if ((current_word == 5'd16) && link_known)
        link_known <= 1'b0;
      else if (link_arrives)
        link_known <= 1'b1;

      if (((current_word == 5'd15) && issue) || (current_word == 5'd16))
        page_entered <= link_known;
      else if (issue)
        page_entered <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (drop) begin
      current_page <= start_page;
      current_word <= start_word;
    end else if (issue && (current_word == 5'd15) && link_known) begin
      current_page <= link_page;
      current_word <= 5'd0;
    end else if (issue) begin
      current_word <= current_word + 5'd1;
    end else if ((current_word == 5'd16) && link_known) begin
      current_page <= link_page;
      current_word <= 5'd0;
    end

    if (link_arrives)
      link_page <= lr_next;
  end

  // LINK HANDSHAKE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lr_valid <= 1'b0;
      link_wait <= 1'b0;
      link_discard <= 1'b0;
    end else begin
      if (lr_valid && lr_ready)
        lr_valid <= 1'b0;
      else if (link_request)
        lr_valid <= 1'b1;

      link_wait <= link_outstanding && !lr_rvalid;

      if (lr_rvalid)
        link_discard <= 1'b0;
      else if (drop && (lr_valid || link_wait))
        link_discard <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (link_request)
      lr_page <= current_page;
  end

  // BANK REQUEST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      in_flight <= 5'd0;
      discard_count <= 5'd0;
    end else begin
      rd_valid <= issue;
      in_flight <= in_flight_next;
      if (drop)
        discard_count <= in_flight_next;
      else if (rd_rvalid && (discard_count != 5'd0))
        discard_count <= discard_count - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue)
      rd_row <= {current_page, current_word[3]};
  end

  // PREFETCH POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocate_pointer <= '0;
      fill_pointer <= '0;
      read_pointer <= '0;
    end else if (drop) begin
      allocate_pointer <= '0;
      fill_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (issue)
        allocate_pointer <= allocate_pointer + 1'b1;
      if (return_valid)
        fill_pointer <= fill_pointer + 1'b1;
      if (word_pop)
        read_pointer <= read_pointer + 1'b1;
    end
  end

  // PREFETCH STORAGE WRITES
  always_ff @(posedge clk) begin
    if (issue) begin
      page_store[allocate_pointer[POINTER_BITS-1:0]] <= current_page;
      index_store[allocate_pointer[POINTER_BITS-1:0]] <= current_word[3:0];
      crossing_store[allocate_pointer[POINTER_BITS-1:0]] <= page_entered;
    end
    if (return_valid)
      data_store[fill_pointer[POINTER_BITS-1:0]] <= rd_rdata;
  end

  // HEAD REGISTER
  // The head entry is kept in flops so that the fill decision starts from a register. The head is
  // empty exactly when no entry is filled, so an empty head and a pop both load the second entry
  // or the returning word, and the pop only enables the load.
  logic [POINTER_BITS:0]   filled;
  logic [POINTER_BITS:0]   second_pointer;
  logic [POINTER_BITS-1:0] third_pointer;
  logic [POINTER_BITS-1:0] tag_pointer;
  logic [POINTER_BITS:0]   fill_pointer_next;
  logic                    second_filled;
  logic                    third_filled;
  logic                    head_arrives;
  logic                    head_load;

  assign filled = fill_pointer - read_pointer;
  assign second_pointer = read_pointer + 1'b1;
  assign third_pointer = read_pointer[POINTER_BITS-1:0] + POINTER_BITS'(2);
  assign tag_pointer = word_valid ? second_pointer[POINTER_BITS-1:0] : read_pointer[POINTER_BITS-1:0];
  assign fill_pointer_next = fill_pointer + {{POINTER_BITS{1'b0}}, return_valid};
  assign second_filled = (filled > (POINTER_BITS+1)'(1));
  assign third_filled = (filled > (POINTER_BITS+1)'(2));
  assign head_arrives = return_valid && (fill_pointer == read_pointer);
  assign head_load = word_pop || !word_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      word_valid <= 1'b0;
    else if (drop)
      word_valid <= 1'b0;
    else if (word_pop)
      word_valid <= (fill_pointer_next != second_pointer);
    else
      word_valid <= word_valid || head_arrives;
  end

  // DESCRIPTOR LENGTHS
  // Each length carries the 4 bytes of a whole-packet header. The length of the entry behind the
  // head has its own register, so that a pop needs no storage read ahead of the subtraction.
  logic [31:0] second_data;
  logic [11:0] third_length;
  logic [12:0] second_length_header;
  logic [12:0] third_length_header;
  logic [12:0] return_length_header;
  logic [12:0] following_length_header;

  assign second_data = second_filled ? data_store[second_pointer[POINTER_BITS-1:0]] : rd_rdata;
  assign third_length = third_filled ? data_store[third_pointer][11:0] : rd_rdata[11:0];
  assign second_length_header = {1'b0, second_data[11:0]} + 13'd4;
  assign third_length_header = {1'b0, third_length} + 13'd4;
  assign return_length_header = {1'b0, rd_rdata[11:0]} + 13'd4;

  always_ff @(posedge clk) begin
    if (word_pop)
      following_length_header <= third_length_header;
    else
      following_length_header <= second_length_header;
  end

  // WHOLE-PACKET FIT
  // The fill decision has no time for a subtraction, so the remainder of a head descriptor is
  // registered with it. It stays exact while the descriptor waits, because field_bytes changes only
  // when a packet starts, and the pop of its descriptor brings a data word to the head (every PDU
  // has at least one byte). The fit is taken against fit_bytes, which is below field_bytes by the
  // room kept for the last fragment of the other queue, and fit_bytes changes with field_bytes.
  logic [13:0] following_remainder;
  logic [13:0] return_remainder;
  logic [13:0] remainder;
  logic [14:0] following_slack;
  logic [14:0] return_slack;
  logic [14:0] slack;

  assign following_remainder = {1'b0, field_bytes} - {1'b0, following_length_header};
  assign return_remainder = {1'b0, field_bytes} - {1'b0, return_length_header};
  assign remainder = second_filled ? following_remainder : return_remainder;
  assign following_slack = {fit_bytes[13], fit_bytes} - {2'b00, following_length_header};
  assign return_slack = {fit_bytes[13], fit_bytes} - {2'b00, return_length_header};
  assign slack = second_filled ? following_slack : return_slack;

  // HEAD LOAD
  always_ff @(posedge clk) begin
    if (head_load) begin
      word_data <= second_data;
      word_page <= page_store[tag_pointer];
      word_index <= index_store[tag_pointer];
      word_crossing <= crossing_store[tag_pointer];
      word_fits <= !slack[14];
      word_remainder <= remainder[12:0];
    end
  end

  assign idle = (in_flight == 5'd0) && !lr_valid && !link_wait;

endmodule
