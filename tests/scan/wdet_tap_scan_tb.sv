`timescale 1ns/1ps

module wdet_tap_scan_tb;

  `include "scan_chains.svh"

  localparam real SHIFT_PERIOD = 40.0;

  logic             pix_clk = 1'b0;
  logic             start = 1'b0;
  logic [3:0]       scan_in;
  logic [3:0]       scan_out;
  logic [CHAINS-1:0] done;
  int               mismatches [CHAINS];

  always #(SHIFT_PERIOD / 2) pix_clk = ~pix_clk;

  // shift mode: every functional input idle and the reset pin high
  wdet_tap dut (
    .pix_clk(pix_clk),
    .pix_rst_n(1'b1),
    .in_valid(1'b0),
    .in_line_start(1'b0),
    .in_test0(10'd0),
    .in_test1(10'd0),
    .in_ref0(10'd0),
    .in_ref1(10'd0),
    .in_region(4'd0),
    .in_group(10'd0),
    .in_line_tag(2'd0),
    .in_rows_valid(2'd0),
    .in_cur_left(8'd0),
    .in_cur_right(8'd0),
    .out_prev(),
    .in_prev_left(16'd0),
    .in_prev_right(16'd0),
    .event_valid(),
    .event_score(),
    .event_class(),
    .event_region(),
    .event_flags(),
    .event_group(),
    .event_line_tag(),
    .cfg_req(1'b0),
    .cfg_write(1'b0),
    .cfg_addr(9'd0),
    .cfg_wdata(64'd0),
    .cfg_ack(),
    .cfg_rdata(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    scan_chain_check #(
      .CHAIN(chain),
      .LENGTH(CHAIN_LENGTH[chain])
    ) u_check (
      .clk(pix_clk),
      .start(start),
      .scan_in(scan_in[chain]),
      .scan_out(scan_out[chain]),
      .done(done[chain]),
      .mismatches(mismatches[chain])
    );
  end

  initial begin
    int failed;
    repeat (2) @(posedge pix_clk);
    start = 1'b1;
    wait (&done);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d mismatches", chain, CHAIN_LENGTH[chain], mismatches[chain]);
      if (mismatches[chain] != 0) failed++;
    end
    if (failed != 0) $error("scan shift: %0d of %0d chains wrong", failed, CHAINS);
    $display("scan shift: %0d chains, %0d wrong", CHAINS, failed);
    $finish;
  end

endmodule
