module wdet_reset_sync (
  input  logic pix_clk,
  input  logic pix_rst_n,
  input  logic scan_mode,
  output logic pix_sync_rst_n,
  output logic pix_memory_enable,
  output logic pix_logic_rst_n,
  output logic pix_ready
);

  logic       pix_synced;
  logic [3:1] pix_delay;
  logic       pix_logic_q;

  // pixel reset
  wdet_sync pix_sync (
    .clk(pix_clk),
    .rst_n(1'b1),
    .d(pix_rst_n),
    .q(pix_synced)
  );

  always_ff @(posedge pix_clk) begin
    pix_delay <= {pix_delay[2:1], pix_synced};
  end

  // the logic reset follows the memory enables by two cycles on entry and leads them on exit
  always_ff @(posedge pix_clk) begin
    pix_logic_q <= pix_delay[1] | pix_delay[2];
  end

  always_ff @(posedge pix_clk) begin
    pix_ready <= pix_synced & pix_delay[3];
  end

  assign pix_sync_rst_n = scan_mode ? pix_rst_n : pix_synced;
  assign pix_memory_enable = scan_mode ? pix_rst_n : pix_delay[1] & pix_delay[3];
  assign pix_logic_rst_n = scan_mode ? pix_rst_n : pix_logic_q;

endmodule
