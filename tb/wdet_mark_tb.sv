`timescale 1ns/1ps

module wdet_mark_tb;

  localparam int MAX_STIM = 32768;
  localparam int MAX_REGS = 4096;
  localparam int MAX_EVENTS = 32768;
  localparam int MAX_CHECKS = 4096;
  localparam int FIFO_DEPTH = 256;
  localparam int PIX_RESET_CYCLES = 16;

  // the bus writes CLEAR, or the pixel reset starts, this many lines of stim.hex before evt_ready rises
  localparam int BEFORE_READY = 200;

  localparam logic [11:0] ADDR_EVENTS = 12'h980;
  localparam logic [11:0] ADDR_FIFO_DROPS = 12'h988;
  localparam logic [11:0] ADDR_LINES = 12'h990;
  localparam logic [11:0] ADDR_CLEAR = 12'h9FC;
  localparam logic [11:0] ADDR_K = 12'h840;
  localparam logic [11:0] ADDR_STATUS = 12'hC08;

  localparam int OKAY = 0;

  string test_name = "";
  string case_root = "tests/cases";
  int seed = 1;
  real pix_period = 7.407;
  real pix_high = 3.704;
  real pix_low = 3.703;
  real bus_offset = 0.0;
  real watchdog_us = 2000.0;

  int errors = 0;
  int events_checked = 0;
  int registers_checked = 0;
  int marked = 0;
  int first_marked = -1;

  logic pix_clk = 1'b0;
  logic hclk = 1'b0;
  logic pix_strobe = 1'b0;
  logic bus_strobe = 1'b0;
  logic pix_rst_n = 1'b0;
  logic hresetn = 1'b0;
  bit clocks_on = 1'b0;

  logic [79:0] test_pix;
  logic test_valid;
  logic test_line_start;
  logic [79:0] ref_pix;
  logic ref_valid;
  logic ref_line_start;
  logic [63:0] evt_data;
  logic evt_valid;
  logic evt_ready;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic [19:0] scan_out;

  logic [31:0] meta [0:7];
  logic [43:0] regs [0:MAX_REGS-1];
  logic [163:0] stim [0:MAX_STIM-1];
  logic [63:0] case_events [0:MAX_EVENTS-1];
  logic [43:0] checks [0:MAX_CHECKS-1];
  string case_name = "";
  int n_cycles = 0;
  int n_regs = 0;
  int n_events = 0;
  int n_checks = 0;
  int ready_cycle = 0;
  int case_next = 0;
  bit judging = 1'b0;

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
    .evt_ready(evt_ready),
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
    .scan_in(20'h0),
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

  wdet_tb_events u_events (
    .pix_clk(pix_clk),
    .sample(pix_strobe),
    .evt_data(evt_data),
    .evt_valid(evt_valid),
    .evt_ready(evt_ready)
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

  // clocks, sampled 1 ps ahead of each rising edge as in the top-level testbench
  initial begin
    wait (clocks_on);
    forever begin
      #(pix_low - 0.001);
      pix_strobe = 1'b1;
      #0.001;
      pix_strobe = 1'b0;
      pix_clk = 1'b1;
      #(pix_high);
      pix_clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_on);
    #(bus_offset);
    forever begin
      #(6.666 - 0.001);
      bus_strobe = 1'b1;
      #0.001;
      bus_strobe = 1'b0;
      hclk = 1'b1;
      #(6.667);
      hclk = 1'b0;
    end
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 50) $error("%s", message);
  endtask

  task automatic finish_run();
    int total;
    total = errors + u_ahb.errors + u_events.errors;
    $display("summary: test %s seed %0d case %s", test_name, seed, case_name);
    $display("summary: %0d events and %0d register reads checked", events_checked, registers_checked);
    if (marked > 0) $display("summary: %0d events with the drop mark, the first at event %0d", marked, first_marked);
    else $display("summary: no event with the drop mark");
    $display("summary: %0d failures in the bench, %0d on the bus, %0d on the event port", errors, u_ahb.errors, u_events.errors);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    wait (clocks_on);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run still going after %0.0f us", watchdog_us));
    finish_run();
  end

  function automatic real fraction();
    return 0.1 + 0.8 * real'($urandom % 1000) / 1000.0;
  endfunction

  task automatic pix_cycles(input int count);
    repeat (count) @(negedge pix_clk);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    int resp;
    u_ahb.write(address, value, resp);
    if (resp != OKAY) fail($sformatf("write 0x%03h = 0x%08h ended %0d, not OKAY", address, value, resp));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    int resp;
    u_ahb.read(address, value, resp);
    registers_checked++;
    if (resp != OKAY) fail($sformatf("%s: read 0x%03h ended %0d, not OKAY", what, address, resp));
    else if (value !== expected) fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  // poll STATUS until the pixel side is out of reset
  task automatic first_pixel_access();
    logic [31:0] status;
    int resp;
    int polls;
    polls = 0;
    status = 32'h1;
    while (status[0] !== 1'b0 && polls < 200) begin
      u_ahb.read(ADDR_STATUS, status, resp);
      polls++;
    end
    if (status[0] !== 1'b0) fail("STATUS still shows the pixel side in reset after 200 reads");
    reg_expect(ADDR_K, 32'd4, "first access after the pixel reset");
  endtask

  // case files

  task automatic load_case(input string name, output bit loaded);
    string folder;
    int handle;
    loaded = 1'b0;
    case_name = name;
    folder = {case_root, "/", name};
    handle = $fopen({folder, "/meta.hex"}, "r");
    if (handle == 0) begin
      fail($sformatf("case %s is missing (%s/meta.hex)", name, folder));
      return;
    end
    $fclose(handle);
    $readmemh({folder, "/meta.hex"}, meta);
    n_cycles = meta[0];
    n_regs = meta[1];
    n_events = meta[2];
    n_checks = meta[3];
    ready_cycle = meta[7];
    if (n_cycles > MAX_STIM || n_regs > MAX_REGS || n_events > MAX_EVENTS || n_checks > MAX_CHECKS) begin
      fail($sformatf("case %s is larger than the bench's tables", name));
      return;
    end
    if (n_regs > 0) $readmemh({folder, "/regs.hex"}, regs, 0, n_regs - 1);
    if (n_cycles > 0) $readmemh({folder, "/stim.hex"}, stim, 0, n_cycles - 1);
    if (n_events > 0) $readmemh({folder, "/events.hex"}, case_events, 0, n_events - 1);
    if (n_checks > 0) $readmemh({folder, "/checks.hex"}, checks, 0, n_checks - 1);
    $display("case %s: %0d cycles, %0d events, %0d reads, ready_low %0d, ready_cycle %0d",
             name, n_cycles, n_events, n_checks, meta[5][0], ready_cycle);
    loaded = 1'b1;
  endtask

  task automatic apply_regs();
    for (int i = 0; i < n_regs; i++) reg_write(regs[i][43:32], regs[i][31:0]);
  endtask

  // evt_ready rises when line ready_cycle is driven, unless ready_cycle is 0
  task automatic stream(input int first, input int last);
    u_pixels.restart();
    for (int j = first; j < last; j++) begin
      if (ready_cycle != 0 && j == ready_cycle) u_events.ready_percent = 100;
      u_pixels.send(stim[j][163:160], stim[j][159:80], stim[j][79:0]);
    end
    u_pixels.idle(1);
  endtask

  task automatic drain(input int timeout_cycles);
    int waited;
    waited = 0;
    while (case_next < n_events && waited < timeout_cycles) begin
      pix_cycles(1);
      waited++;
    end
    if (case_next < n_events) fail($sformatf("%0d of %0d expected events did not leave", n_events - case_next, n_events));
    pix_cycles(300);
  endtask

  // the five counters are skipped where the run cleared them on the way
  task automatic run_checks(input bit counters);
    for (int i = 0; i < n_checks; i++) begin
      if (!counters && checks[i][43:32] >= ADDR_EVENTS && checks[i][43:32] <= ADDR_LINES) continue;
      reg_expect(checks[i][43:32], checks[i][31:0], "after streaming");
    end
  endtask

  function automatic string event_text(input logic [63:0] value);
    return $sformatf("line %0d column %0d score 0x%04h class 0x%02h region %0d flags 0x%02h",
                     value[63:48], value[47:36], value[35:20], value[19:12], value[11:8], value[7:0]);
  endfunction

  always @(negedge pix_clk) begin
    while (u_events.received.size() > 0) begin
      logic [63:0] value;
      value = u_events.received.pop_front();
      if (!judging) continue;
      events_checked++;
      if (value[5] === 1'b1) begin
        marked++;
        if (first_marked < 0) first_marked = case_next;
        $display("drop mark: event %0d carries bit 5: %s", case_next, event_text(value));
      end
      if (case_next >= n_events) fail($sformatf("event beyond the %0d expected: %s", n_events, event_text(value)));
      else if (value !== case_events[case_next]) begin
        fail($sformatf("event %0d: got %s, expected %s", case_next, event_text(value), event_text(case_events[case_next])));
      end
      case_next++;
    end
  end

  task automatic power_up();
    pix_rst_n = 1'b0;
    hresetn = 1'b0;
    clocks_on = 1'b1;
    #(24 * pix_period + fraction() * pix_period);
    hresetn = 1'b1;
    #(fraction() * pix_period);
    pix_rst_n = 1'b1;
    first_pixel_access();
    judging = 1'b1;
  endtask

  task automatic start_case(input string name, output bit loaded);
    load_case(name, loaded);
    if (!loaded) return;
    u_events.ready_percent = meta[5][0] ? 0 : 100;
    apply_regs();
    pix_cycles(24);
    u_events.hold_check = 1'b1;
    case_next = 0;
  endtask

  // the case against the model, with the bus clearing the counters before evt_ready rises where asked
  task automatic run_mark(input bit clear);
    bit loaded;
    int lines_before;
    power_up();
    start_case("fifo_mark", loaded);
    if (!loaded) return;
    if (ready_cycle < BEFORE_READY) begin
      fail("the case gives no line for evt_ready to rise");
      return;
    end
    lines_before = 0;
    fork
      stream(0, n_cycles);
      if (clear) begin
        wait (u_pixels.sent >= ready_cycle - BEFORE_READY);
        lines_before = u_pixels.line_starts;
        reg_write(ADDR_CLEAR, 32'h1);
        reg_expect(ADDR_FIFO_DROPS, 32'h0, "FIFO_DROPS after CLEAR with the mark pending");
        reg_expect(ADDR_EVENTS, 32'h0, "EVENTS after CLEAR with the mark pending");
      end
    join
    drain(4000);
    run_checks(!clear);
    if (clear) begin
      reg_expect(ADDR_EVENTS, 32'(n_events - FIFO_DEPTH), "EVENTS stored after CLEAR");
      reg_expect(ADDR_FIFO_DROPS, 32'h0, "FIFO_DROPS after CLEAR");
      reg_expect(ADDR_LINES, 32'(u_pixels.line_starts - lines_before), "LINES after CLEAR");
    end
    if (marked != 1) fail($sformatf("%0d events carry the drop mark, expected 1", marked));
  endtask

  // a pixel reset while the mark is pending, then the next case against the model
  task automatic run_mark_reset();
    bit loaded;
    power_up();
    start_case("fifo_mark", loaded);
    if (!loaded) return;
    stream(0, ready_cycle - BEFORE_READY);
    if (u_events.taken != 0 || case_next != 0) fail("events left while evt_ready was low");
    pix_cycles(10);
    u_events.hold_check = 1'b0;
    pix_rst_n = 1'b0;
    #((PIX_RESET_CYCLES + fraction()) * pix_period);
    pix_rst_n = 1'b1;
    u_events.ready_percent = 100;
    first_pixel_access();
    start_case("resets", loaded);
    if (!loaded) return;
    stream(0, n_cycles);
    drain(4000);
    run_checks(1'b1);
    if (marked != 0) fail($sformatf("%0d events carry the drop mark after the pixel reset", marked));
  endtask

  initial begin
    string text;
    int period_ps;
    if (!$value$plusargs("test=%s", test_name)) test_name = "mark";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("period_ns=%s", text)) pix_period = text.atoreal();
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    void'($urandom(seed));
    period_ps = int'(pix_period * 1000.0);
    pix_high = real'(period_ps / 2) / 1000.0;
    pix_low = real'(period_ps - period_ps / 2) / 1000.0;
    pix_period = real'(period_ps) / 1000.0;
    bus_offset = real'($urandom % 13333) / 1000.0;
    $display("run: test %s seed %0d, pix_clk %0.3f ns, cases in %s", test_name, seed, pix_period, case_root);
    case (test_name)
      "mark": run_mark(1'b0);
      "mark_clear": run_mark(1'b1);
      "mark_reset": run_mark_reset();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
