module wdet_sram_2p (
  input  logic        clk,
  input  logic        a_en,
  input  logic [7:0]  a_addr,
  output logic [31:0] a_rdata,
  input  logic        b_en,
  input  logic        b_write,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_wdata,
  output logic [31:0] b_rdata
);

  RM_IHPSG13_2P_256x32_c2_bm_bist memory (
    .A_CLK(clk),
    .A_MEN(a_en),
    .A_WEN(1'b0),
    .A_REN(a_en),
    .A_ADDR(a_addr),
    .A_DIN(32'd0),
    .A_DLY(1'b1),
    .A_DOUT(a_rdata),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0),
    .B_CLK(clk),
    .B_MEN(b_en),
    .B_WEN(b_write),
    .B_REN(!b_write),
    .B_ADDR(b_addr),
    .B_DIN(b_wdata),
    .B_DLY(1'b1),
    .B_DOUT(b_rdata),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(8'd0),
    .B_BIST_DIN(32'd0),
    .B_BIST_BM(32'd0)
  );

  // the macro returns undefined data when one port reads the word the other port writes.
  // the check starts at the first edge with both ports idle, which every reset gives,
  // since before it the enables hold whatever the registers powered up with
  logic waiting_for_idle;

  always @(posedge clk) begin
    if (!a_en && !b_en) begin
      waiting_for_idle <= 1'b0;
    end
  end

  always @(posedge clk) begin
    assert ($isunknown({a_en, b_en, b_write, waiting_for_idle}) || waiting_for_idle
            || !(a_en && b_en && b_write && a_addr == b_addr))
      else $error("wdet_sram_2p: read and write of address %0d share an edge", a_addr);
  end

endmodule
