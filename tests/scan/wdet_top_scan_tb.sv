`timescale 1ns/1ps

module wdet_top_scan_tb;

  `include "scan_chains.svh"

  localparam real SHIFT_PERIOD = 40.0;
  // the bus clock runs at the same rate, out of phase, since the two domains share no chain
  localparam real BUS_OFFSET = 13.0;

  logic              pix_clk = 1'b0;
  logic              hclk = 1'b0;
  logic              start = 1'b0;
  logic [19:0]       scan_in;
  logic [19:0]       scan_out;
  logic [CHAINS-1:0] done;
  int                mismatches [CHAINS];

  always #(SHIFT_PERIOD / 2) pix_clk = ~pix_clk;

  initial begin
    #(BUS_OFFSET);
    forever #(SHIFT_PERIOD / 2) hclk = ~hclk;
  end

  // shift mode: every functional input idle and both reset pins high
  wdet_top dut (
    .pix_clk(pix_clk),
    .pix_rst_n(1'b1),
    .hclk(hclk),
    .hresetn(1'b1),
    .test_pix(80'd0),
    .test_valid(1'b0),
    .test_line_start(1'b0),
    .ref_pix(80'd0),
    .ref_valid(1'b0),
    .ref_line_start(1'b0),
    .evt_data(),
    .evt_valid(),
    .evt_ready(1'b0),
    .hsel(1'b0),
    .haddr(12'd0),
    .htrans(2'd0),
    .hwrite(1'b0),
    .hsize(3'd0),
    .hwdata(32'd0),
    .hready(1'b1),
    .hrdata(),
    .hreadyout(),
    .hresp(),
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
      .clk(ON_HCLK[chain] ? hclk : pix_clk),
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
      $display("chain %0d: %0d flops on %s, %0d mismatches", chain, CHAIN_LENGTH[chain],
               ON_HCLK[chain] ? "hclk" : "pix_clk", mismatches[chain]);
      if (mismatches[chain] != 0) failed++;
    end
    if (failed != 0) $error("scan shift: %0d of %0d chains wrong", failed, CHAINS);
    $display("scan shift: %0d chains, %0d wrong", CHAINS, failed);
    $finish;
  end

endmodule
