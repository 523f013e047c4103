`timescale 1ns / 1ps

module bbf_xcheck_tb;

  import bbf_pkg::*;

  localparam real CORE_PERIOD = 13.333;
  localparam real DEC_PERIOD = 16.667;
  localparam real MOD_PERIOD = 15.15;
  localparam real MODB_OFFSET = 3.7;      // keeps the two carriers out of phase
  localparam real WINDOW = 12000.0;       // about two frames of the reset MODCOD
  localparam int  RESET_CYCLES = 8;
  localparam int  SIGNALS = 15;
  localparam int  PHASES = 5;

  // CLOCKS
  logic core_clk = 1'b0;
  logic dec_clk = 1'b0;
  logic moda_clk = 1'b0;
  logic modb_clk = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;
  always #(DEC_PERIOD / 2.0) dec_clk = !dec_clk;
  always #(MOD_PERIOD / 2.0) moda_clk = !moda_clk;

  initial begin
    #(MODB_OFFSET);
    forever #(MOD_PERIOD / 2.0) modb_clk = !modb_clk;
  end

  // RESETS AND IDLE INPUTS
  logic core_rst_n = 1'b0;
  logic dec_rst_n = 1'b0;
  logic moda_rst_n = 1'b0;
  logic modb_rst_n = 1'b0;

  logic        ing_valid = 1'b0;
  logic [31:0] ing_data = '0;
  logic        ing_sop = 1'b0;
  logic        ing_eop = 1'b0;
  logic [1:0]  ing_empty = '0;
  logic [4:0]  ing_beam = '0;
  logic        ing_class = 1'b0;
  logic [15:0] ing_length = '0;
  logic        cara_req = 1'b1;
  logic        carb_req = 1'b1;
  logic        cara_stop_req = 1'b0;
  logic        carb_stop_req = 1'b0;

  // DESIGN
  logic                   ing_ready;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   cara_req_ready;
  logic [15:0]            cara_data;
  logic                   cara_valid;
  logic                   cara_sop;
  logic                   cara_eop;
  logic                   cara_empty;
  logic                   cara_error;
  logic [4:0]             cara_beam;
  logic [4:0]             cara_modcod;
  logic                   cara_short;
  logic [15:0]            cara_seq;
  logic                   cara_stop_ack;
  logic                   carb_req_ready;
  logic [15:0]            carb_data;
  logic                   carb_valid;
  logic                   carb_sop;
  logic                   carb_eop;
  logic                   carb_empty;
  logic                   carb_error;
  logic [4:0]             carb_beam;
  logic [4:0]             carb_modcod;
  logic                   carb_short;
  logic [15:0]            carb_seq;
  logic                   carb_stop_ack;

  bbf dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .dec_clk        (dec_clk),
    .dec_rst_n      (dec_rst_n),
    .moda_clk       (moda_clk),
    .moda_rst_n     (moda_rst_n),
    .modb_clk       (modb_clk),
    .modb_rst_n     (modb_rst_n),
    .scan_clk       (1'b0),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .ing_valid      (ing_valid),
    .ing_ready      (ing_ready),
    .ing_data       (ing_data),
    .ing_sop        (ing_sop),
    .ing_eop        (ing_eop),
    .ing_empty      (ing_empty),
    .ing_beam       (ing_beam),
    .ing_class      (ing_class),
    .ing_length     (ing_length),
    .ing_ptype      (16'h0800),
    .cara_req       (cara_req),
    .cara_req_ready (cara_req_ready),
    .cara_data      (cara_data),
    .cara_valid     (cara_valid),
    .cara_sop       (cara_sop),
    .cara_eop       (cara_eop),
    .cara_empty     (cara_empty),
    .cara_error     (cara_error),
    .cara_beam      (cara_beam),
    .cara_modcod    (cara_modcod),
    .cara_short     (cara_short),
    .cara_seq       (cara_seq),
    .cara_stop_req  (cara_stop_req),
    .cara_stop_ack  (cara_stop_ack),
    .carb_req       (carb_req),
    .carb_req_ready (carb_req_ready),
    .carb_data      (carb_data),
    .carb_valid     (carb_valid),
    .carb_sop       (carb_sop),
    .carb_eop       (carb_eop),
    .carb_empty     (carb_empty),
    .carb_error     (carb_error),
    .carb_beam      (carb_beam),
    .carb_modcod    (carb_modcod),
    .carb_short     (carb_short),
    .carb_seq       (carb_seq),
    .carb_stop_req  (carb_stop_req),
    .carb_stop_ack  (carb_stop_ack)
  );

  // CONTROL OUTPUTS
  // Bit 0 is on the decoder clock, bits 7:1 on carrier A and 14:8 on carrier B.
  logic [SIGNALS-1:0] control;

  assign control = {carb_stop_ack, carb_error, carb_empty, carb_eop, carb_sop, carb_valid, carb_req_ready,
                    cara_stop_ack, cara_error, cara_empty, cara_eop, cara_sop, cara_valid, cara_req_ready,
                    ing_ready};

  function automatic string signal_name(input int index);
    case (index)
      0:       return "ing_ready";
      1:       return "cara_req_ready";
      2:       return "cara_valid";
      3:       return "cara_sop";
      4:       return "cara_eop";
      5:       return "cara_empty";
      6:       return "cara_error";
      7:       return "cara_stop_ack";
      8:       return "carb_req_ready";
      9:       return "carb_valid";
      10:      return "carb_sop";
      11:      return "carb_eop";
      12:      return "carb_empty";
      13:      return "carb_error";
      14:      return "carb_stop_ack";
      default: return "unknown";
    endcase
  endfunction

  function automatic string phase_name(input int index);
    case (index)
      0:       return "release of every reset";
      1:       return "core reset alone";
      2:       return "decoder reset alone";
      3:       return "carrier A reset alone";
      4:       return "carrier B reset alone";
      default: return "unknown";
    endcase
  endfunction

  // SAMPLING
  // Every output is sampled on the falling edge of its own clock, half a cycle clear of its updates.
  logic               checking = 1'b0;
  int                 phase = 0;
  logic [SIGNALS-1:0] unknown_seen [PHASES];
  int                 samples [PHASES];
  int                 valid_words [2];
  int                 frame_words [2];
  int                 data_words [2];
  int                 unknown_words [2];

  initial begin
    for (int p = 0; p < PHASES; p++) begin
      unknown_seen[p] = '0;
      samples[p] = 0;
    end
    for (int c = 0; c < 2; c++) begin
      valid_words[c] = 0;
      frame_words[c] = 0;
      data_words[c] = 0;
      unknown_words[c] = 0;
    end
  end

  task automatic sample(input int first, input int last);
    if (checking) begin
      samples[phase] = samples[phase] + 1;
      for (int i = first; i <= last; i++) begin
        if ($isunknown(control[i])) begin
          if (!unknown_seen[phase][i])
            $display("%0.3f ns: %s is %b after %s", $realtime, signal_name(i), control[i], phase_name(phase));
          unknown_seen[phase][i] = 1'b1;
        end
      end
    end
  endtask

  always @(negedge dec_clk) begin
    sample(0, 0);
  end

  // Words past the 5-word BBHEADER that are not 0 carry packets read from the banks. No word of a frame may be
  // unknown, since a bank or link read of undefined data would show there.
  task automatic count_word(input int carrier, input logic valid, input logic sop, input logic [15:0] data);
    if (checking && valid === 1'b1) begin
      valid_words[carrier]++;
      if ($isunknown(data)) begin
        if (unknown_words[carrier] == 0)
          $display("%0.3f ns: carrier %s frame word %b", $realtime, carrier == 0 ? "A" : "B", data);
        unknown_words[carrier]++;
      end
      frame_words[carrier] = (sop === 1'b1) ? 1 : frame_words[carrier] + 1;
      if (frame_words[carrier] > 5 && data !== 16'h0000)
        data_words[carrier]++;
    end
  endtask

  always @(negedge moda_clk) begin
    sample(1, 7);
    count_word(0, cara_valid, cara_sop, cara_data);
  end

  always @(negedge modb_clk) begin
    sample(8, 14);
    count_word(1, carb_valid, carb_sop, carb_data);
  end

  // TRAFFIC
  // PDUs of 1 to 200 bytes for the beams of the two reset plans, so that the banks and the link macro are read
  // through every phase. A word stays on the port until it transfers.
  logic traffic = 1'b0;
  int   pdus_sent = 0;

  initial begin
    int length;
    int words;
    wait (traffic);
    forever begin
      length = $urandom_range(1, 200);
      words = (length + 3) / 4;
      for (int i = 0; i < words; i++) begin
        @(posedge dec_clk);
        #2.0;
        ing_valid = 1'b1;
        ing_data = $urandom;
        ing_sop = (i == 0);
        ing_eop = (i == words - 1);
        ing_empty = (i == words - 1) ? 2'((4 - length % 4) % 4) : 2'd0;
        ing_beam = (i == 0) ? 5'(pdus_sent % 2) : 5'd0;
        ing_class = (i == 0) ? 1'(pdus_sent / 2 % 2) : 1'b0;
        ing_length = (i == 0) ? 16'(length) : 16'd0;
        do
          @(negedge dec_clk);
        while (ing_ready !== 1'b1);
      end
      @(posedge dec_clk);
      #2.0;
      ing_valid = 1'b0;
      pdus_sent++;
      repeat ($urandom_range(0, 40)) @(posedge dec_clk);
    end
  end

  // RESET SEQUENCE
  task automatic wait_cycles(input int domain);
    case (domain)
      0: repeat (RESET_CYCLES) @(posedge core_clk);
      1: repeat (RESET_CYCLES) @(posedge dec_clk);
      2: repeat (RESET_CYCLES) @(posedge moda_clk);
      3: repeat (RESET_CYCLES) @(posedge modb_clk);
    endcase
  endtask

  task automatic drive_reset(input int domain, input logic value);
    case (domain)
      0: core_rst_n = value;
      1: dec_rst_n = value;
      2: moda_rst_n = value;
      3: modb_rst_n = value;
    endcase
  endtask

  int passed;
  int failed;

  initial begin
    fork
      wait_cycles(0);
      wait_cycles(1);
      wait_cycles(2);
      wait_cycles(3);
    join

    // Release away from every clock edge
    #1.3;
    core_rst_n = 1'b1;
    dec_rst_n = 1'b1;
    moda_rst_n = 1'b1;
    modb_rst_n = 1'b1;
    checking = 1'b1;
    traffic = 1'b1;
    #(WINDOW);

    for (int domain = 0; domain < 4; domain++) begin
      phase = domain + 1;
      #1.1;
      drive_reset(domain, 1'b0);
      wait_cycles(domain);
      #1.3;
      drive_reset(domain, 1'b1);
      #(WINDOW);
    end
    checking = 1'b0;

    // SUMMARY
    passed = 0;
    failed = 0;
    for (int p = 0; p < PHASES; p++) begin
      for (int i = 0; i < SIGNALS; i++) begin
        if (unknown_seen[p][i])
          failed++;
        else
          passed++;
      end
      $display("%-24s %0d samples, unknown: %b", phase_name(p), samples[p], unknown_seen[p]);
    end
    for (int c = 0; c < 2; c++) begin
      if (unknown_words[c] == 0)
        passed++;
      else
        failed++;
    end
    $display("carrier words seen: A %0d, B %0d, with packet data A %0d, B %0d, unknown A %0d, B %0d, PDUs sent %0d",
             valid_words[0], valid_words[1], data_words[0], data_words[1], unknown_words[0], unknown_words[1],
             pdus_sent);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "outputs unknown after reset");
    $finish;
  end

endmodule
