`timescale 1ns / 1ps

module bbf_sram_model_tb;

  localparam real PERIOD = 13.333;
  localparam logic [31:0] UNKNOWN = 32'hxxxx_xxxx;

  // Both ports of both macros share one clock, as in the block.
  logic clk = 1'b0;

  always #(PERIOD / 2.0) clk = !clk;

  logic        csb0 = 1'b1;
  logic        web0 = 1'b1;
  logic [3:0]  wmask0 = 4'hf;
  logic [8:0]  addr0 = '0;
  logic [31:0] din0 = '0;
  logic        csb1 = 1'b1;
  logic [8:0]  addr1 = '0;
  logic [31:0] bank_dout0;
  logic [31:0] bank_dout1;
  logic [31:0] link_dout0;
  logic [31:0] link_dout1;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_bank (
    .clk0   (clk),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (bank_dout0),
    .clk1   (clk),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (bank_dout1)
  );

  sky130_sram_1kbyte_1rw1r_32x256_8 u_link (
    .clk0   (clk),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0[7:0]),
    .din0   (din0),
    .dout0  (link_dout0),
    .clk1   (clk),
    .csb1   (csb1),
    .addr1  (addr1[7:0]),
    .dout1  (link_dout1)
  );

  // ACCESS AND CHECK
  // Inputs are applied after the output hold time of an edge, and the read data is checked
  // 4.5 ns after the falling edge that reads the row, before the next rising edge.
  int passed = 0;
  int failed = 0;

  task automatic access(input logic write_enable, input logic [3:0] mask, input logic [8:0] write_row,
                        input logic [31:0] data, input logic read_enable, input logic [8:0] read_row);
    @(posedge clk);
    #2.0;
    csb0 = !write_enable;
    web0 = !write_enable;
    wmask0 = mask;
    addr0 = write_row;
    din0 = data;
    csb1 = !read_enable;
    addr1 = read_row;
    @(posedge clk);
    #2.0;
    csb0 = 1'b1;
    web0 = 1'b1;
    csb1 = 1'b1;
    #(PERIOD / 2.0 + 2.5);
  endtask

  task automatic check(input string name, input logic [31:0] expected);
    if (bank_dout1 === expected && link_dout1 === expected) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: bank %h, link %h, expected %h", name, bank_dout1, link_dout1, expected);
    end
  endtask

  // CASES
  initial begin
    repeat (2) @(posedge clk);

    access(1'b0, 4'h0, 9'd0, 32'h0, 1'b1, 9'd5);
    check("unwritten row", UNKNOWN);

    access(1'b1, 4'hf, 9'd5, 32'h1234_5678, 1'b0, 9'd0);
    access(1'b0, 4'h0, 9'd0, 32'h0, 1'b1, 9'd5);
    check("written row", 32'h1234_5678);

    access(1'b1, 4'hf, 9'd6, 32'hCAFE_F00D, 1'b1, 9'd6);
    check("read colliding with a write", UNKNOWN);
    access(1'b0, 4'h0, 9'd0, 32'h0, 1'b1, 9'd6);
    check("row after a collision", 32'hCAFE_F00D);

    access(1'b1, 4'hf, 9'd7, 32'h0BAD_BEEF, 1'b1, 9'd5);
    check("read beside a write to another row", 32'h1234_5678);

    access(1'b0, 4'h0, 9'd0, 32'h0, 1'b0, 9'd5);
    check("output without a read", UNKNOWN);

    access(1'b1, 4'h3, 9'd8, 32'hAAAA_5555, 1'b0, 9'd0);
    access(1'b0, 4'h0, 9'd0, 32'h0, 1'b1, 9'd8);
    check("half-written row", 32'hxxxx_5555);

    access(1'b1, 4'b1x11, 9'd5, 32'h0, 1'b0, 9'd0);
    access(1'b0, 4'h0, 9'd0, 32'h0, 1'b1, 9'd5);
    check("write with an unknown mask bit", 32'h00xx_0000);

    access(1'b0, 4'h0, 9'd0, 32'h0, 1'b1, 9'bx_xxxx_xx00);
    check("read of an unknown row", UNKNOWN);

    access(1'bx, 4'hf, 9'd6, 32'h0, 1'b0, 9'd0);
    access(1'b0, 4'h0, 9'd0, 32'h0, 1'b1, 9'd6);
    check("write with an unknown enable", UNKNOWN);

    access(1'b1, 4'hf, 9'bx_xxxx_xx11, 32'h0, 1'b0, 9'd0);
    access(1'b0, 4'h0, 9'd0, 32'h0, 1'b1, 9'd7);
    check("row after a write to an unknown row", UNKNOWN);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "SRAM model differs from the four-state rules");
    $finish;
  end

endmodule
