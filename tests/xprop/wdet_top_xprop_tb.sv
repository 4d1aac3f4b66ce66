`timescale 1ns/1ps

module wdet_top_xprop_tb;

  localparam real PIX_HIGH = 3.704;
  localparam real PIX_LOW = 3.703;
  localparam real BUS_HIGH = 6.667;
  localparam real BUS_LOW = 6.666;
  localparam real BUS_OFFSET = 2.9;
  localparam int PIX_RESET_CYCLES = 16;
  localparam int BUS_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 300;
  localparam int GROUPS = 1024;
  localparam int DRAIN_CYCLES = 400;
  localparam int REPORT_LIMIT = 4;
  localparam int TAPS = 4;

  localparam logic [11:0] ADDR_THRESH = 12'h800;
  localparam logic [11:0] ADDR_K = 12'h840;
  localparam logic [11:0] ADDR_EVENTS = 12'h980;
  localparam logic [11:0] ADDR_FRAMING = 12'h98C;
  localparam logic [11:0] ADDR_LINES = 12'h990;
  localparam logic [11:0] ADDR_ID = 12'hC00;
  localparam logic [11:0] ADDR_STATUS = 12'hC08;
  localparam logic [31:0] ID_VALUE = 32'h5744_4554;
  localparam int OKAY = 0;

  logic        pix_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        pix_strobe = 1'b0;
  logic        bus_strobe = 1'b0;
  logic        pix_rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic [79:0] test_pix;
  logic        test_valid;
  logic        test_line_start;
  logic [79:0] ref_pix;
  logic        ref_valid;
  logic        ref_line_start;
  logic [63:0] evt_data;
  logic        evt_valid;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic [19:0] scan_out;

  bit checking = 1'b0;
  int unknown_cycles = 0;
  int pix_cycles_checked = 0;
  int bus_cycles_checked = 0;
  int value_errors = 0;

  wdet_top dut (
    .pix_clk(pix_clk),
    .pix_rst_n(pix_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .test_pix(test_pix),
    .test_valid(test_valid),
    .test_line_start(test_line_start),
    .ref_pix(ref_pix),
    .ref_valid(ref_valid),
    .ref_line_start(ref_line_start),
    .evt_data(evt_data),
    .evt_valid(evt_valid),
    .evt_ready(1'b1),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hreadyout),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  wdet_tb_pixels u_pixels (
    .pix_clk(pix_clk),
    .test_pix(test_pix),
    .test_valid(test_valid),
    .test_line_start(test_line_start),
    .ref_pix(ref_pix),
    .ref_valid(ref_valid),
    .ref_line_start(ref_line_start)
  );

  wdet_tb_ahb u_ahb (
    .hclk(hclk),
    .sample(bus_strobe),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hrdata(hrdata),
    .hready(hreadyout),
    .hreadyout(hreadyout),
    .hresp(hresp)
  );

  // outputs are sampled 1 ps ahead of each rising edge, inputs change at the falling edge
  initial begin
    forever begin
      #(PIX_LOW - 0.001);
      pix_strobe = 1'b1;
      #0.001;
      pix_strobe = 1'b0;
      pix_clk = 1'b1;
      #(PIX_HIGH);
      pix_clk = 1'b0;
    end
  end

  initial begin
    #(BUS_OFFSET);
    forever begin
      #(BUS_LOW - 0.001);
      bus_strobe = 1'b1;
      #0.001;
      bus_strobe = 1'b0;
      hclk = 1'b1;
      #(BUS_HIGH);
      hclk = 1'b0;
    end
  end

  // partition pins, seen from the top
  logic [TAPS-1:0] tap_event_valid;
  logic [TAPS-1:0] tap_cfg_ack;
  assign tap_event_valid = {dut.u_tap3.event_valid, dut.u_tap2.event_valid, dut.u_tap1.event_valid, dut.u_tap0.event_valid};
  assign tap_cfg_ack = {dut.u_tap3.cfg_ack, dut.u_tap2.cfg_ack, dut.u_tap1.cfg_ack, dut.u_tap0.cfg_ack};

  task automatic report_unknown(input string clock, input string values);
    unknown_cycles++;
    if (unknown_cycles <= REPORT_LIMIT) $error("unknown control output at %s edge: %s", clock, values);
  endtask

  always @(posedge pix_strobe) begin
    if (checking) begin
      pix_cycles_checked++;
      if ($isunknown({evt_valid, tap_event_valid, tap_cfg_ack})) begin
        report_unknown("pix_clk", $sformatf("evt_valid %b event_valid %b cfg_ack %b", evt_valid, tap_event_valid, tap_cfg_ack));
      end
    end
  end

  always @(posedge bus_strobe) begin
    if (checking) begin
      bus_cycles_checked++;
      if ($isunknown({hreadyout, hresp})) report_unknown("hclk", $sformatf("hreadyout %b hresp %b", hreadyout, hresp));
    end
  end

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    int resp;
    u_ahb.read(address, value, resp);
    if (resp != OKAY || value !== expected) begin
      value_errors++;
      $error("read 0x%03h: response %0d, value %h, expected %h", address, resp, value, expected);
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] value);
    int resp;
    u_ahb.write(address, value, resp);
    if (resp != OKAY) begin
      value_errors++;
      $error("write 0x%03h: response %0d", address, resp);
    end
  endtask

  // both resets at their minimum length from time 0, over a start state of X
  initial begin
    fork
      begin
        repeat (BUS_RESET_CYCLES) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
      end
      begin
        repeat (PIX_RESET_CYCLES) @(posedge pix_clk);
        @(negedge pix_clk);
        pix_rst_n = 1'b1;
      end
    join
    checking = 1'b1;
  end

  initial begin
    logic [3:0] control;
    wait (checking);

    // idle pixel pins, with bus accesses to the pixel side and to the partitions
    fork
      u_pixels.idle(IDLE_CYCLES);
      begin
        repeat (8) @(posedge hclk);
        expect_read(ADDR_ID, ID_VALUE);
        expect_write(ADDR_THRESH, 32'h0000_1234);
        expect_read(ADDR_THRESH, 32'h0000_1234);
        expect_read(ADDR_STATUS, 32'h0000_0000);
      end
    join

    // one line of random groups, with a partition write during it
    fork
      for (int group = 0; group < GROUPS; group++) begin
        control = group == 0 ? 4'b1111 : 4'b0101;
        u_pixels.send(control, {$urandom, $urandom, $urandom}, {$urandom, $urandom, $urandom});
      end
      begin
        repeat (100) @(posedge hclk);
        expect_write(ADDR_K, 32'h0000_0006);
        expect_read(ADDR_K, 32'h0000_0006);
      end
    join
    u_pixels.idle(DRAIN_CYCLES);

    expect_read(ADDR_LINES, 32'd1);
    expect_read(ADDR_FRAMING, 32'd0);
    expect_read(ADDR_EVENTS, 32'd0);
    repeat (4) @(posedge pix_clk);

    $display("xprop: %0d pix_clk and %0d hclk cycles checked, %0d with an unknown control output, %0d wrong reads",
             pix_cycles_checked, bus_cycles_checked, unknown_cycles, value_errors);
    if (unknown_cycles != 0 || value_errors != 0 || u_ahb.errors != 0) $error("xprop: control outputs not clean");
    $finish;
  end

endmodule
