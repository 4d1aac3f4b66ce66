`timescale 1ns / 1ps

module tb_loader;

  localparam real PIX_HALF = 3.7035;
  localparam real BUS_HALF = 6.6665;

  logic        pix_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        pix_rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  logic        pix_sync_rst_n;
  logic        pix_memory_enable;
  logic        pix_logic_rst_n;
  logic        pix_ready;
  logic        bus_rst_n;

  logic        stage_write;
  logic        access;
  logic        access_top;
  logic        access_write;
  logic [8:0]  access_address;
  logic [3:0]  access_taps;
  logic        access_fetch;
  logic        access_done;
  logic        pixel_in_reset;
  logic [31:0] response_data;
  logic [31:0] holding;
  logic        request;
  logic        command_top;
  logic        command_write;
  logic [8:0]  command_address;
  logic [3:0]  command_taps;
  logic [31:0] command_data;
  logic [31:0] command_staging;
  logic        acknowledge;
  logic [63:0] response;

  logic [3:0]       cfg_req;
  logic             cfg_write;
  logic [8:0]       cfg_addr;
  logic [63:0]      cfg_wdata;
  logic [3:0]       cfg_ack = '0;
  logic [3:0][63:0] cfg_rdata = '0;
  logic             settings_write;
  logic [5:0]       settings_index;
  logic [11:0]      settings_data;
  logic [31:0]      settings_read_data;

  logic              line_start = 1'b0;
  logic              framing_error = 1'b0;
  logic              fifo_write = 1'b0;
  logic              fifo_drop = 1'b0;
  logic [2:0]        merge_drops = '0;
  logic              enable_shadow;
  logic              enable_active;
  logic [15:0][11:0] bound_active;

  int errors = 0;
  int checks = 0;
  int max_waits = 0;
  int seed = 1;

  // one generator for every process, so that the seed sets the whole run
  int random_state;

  function automatic int unsigned random_number(int unsigned range);
    return int'($unsigned($random(random_state))) % range;
  endfunction

  // clocks, with a random phase between them
  always #(PIX_HALF) pix_clk = !pix_clk;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    random_state = seed;
    #(real'(random_number(13000)) / 1000.0);
    forever #(BUS_HALF) hclk = !hclk;
  end

  wdet_reset_sync u_reset (
    .pix_clk(pix_clk),
    .pix_rst_n(pix_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_mode(1'b0),
    .pix_sync_rst_n(pix_sync_rst_n),
    .pix_memory_enable(pix_memory_enable),
    .pix_logic_rst_n(pix_logic_rst_n),
    .pix_ready(pix_ready),
    .bus_rst_n(bus_rst_n)
  );

  wdet_ahb_regs u_ahb (
    .hclk(hclk),
    .rst_n(bus_rst_n),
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
    .stage_write(stage_write),
    .access(access),
    .access_top(access_top),
    .access_write(access_write),
    .access_address(access_address),
    .access_taps(access_taps),
    .access_fetch(access_fetch),
    .access_done(access_done),
    .pixel_in_reset(pixel_in_reset),
    .response_data(response_data),
    .holding(holding)
  );

  wdet_loader_bus u_loader_bus (
    .clk(hclk),
    .rst_n(bus_rst_n),
    .test_enable(1'b0),
    .write_data(hwdata),
    .stage_write(stage_write),
    .access(access),
    .access_top(access_top),
    .access_write(access_write),
    .access_address(access_address),
    .access_taps(access_taps),
    .access_fetch(access_fetch),
    .access_done(access_done),
    .pixel_in_reset(pixel_in_reset),
    .response_data(response_data),
    .holding(holding),
    .request(request),
    .command_top(command_top),
    .command_write(command_write),
    .command_address(command_address),
    .command_taps(command_taps),
    .command_data(command_data),
    .command_staging(command_staging),
    .acknowledge(acknowledge),
    .response(response),
    .pixel_ready(pix_ready)
  );

  wdet_loader_pix u_loader_pix (
    .clk(pix_clk),
    .rst_n(pix_logic_rst_n),
    .test_enable(1'b0),
    .request(request),
    .command_top(command_top),
    .command_write(command_write),
    .command_address(command_address),
    .command_taps(command_taps),
    .command_data(command_data),
    .command_staging(command_staging),
    .acknowledge(acknowledge),
    .response(response),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .settings_write(settings_write),
    .settings_index(settings_index),
    .settings_data(settings_data),
    .settings_read_data(settings_read_data)
  );

  wdet_top_settings u_settings (
    .clk(pix_clk),
    .rst_n(pix_logic_rst_n),
    .test_enable(1'b0),
    .write(settings_write),
    .index(settings_index),
    .write_data(settings_data),
    .read_data(settings_read_data),
    .line_start(line_start),
    .framing_error(framing_error),
    .fifo_write(fifo_write),
    .fifo_drop(fifo_drop),
    .merge_drops(merge_drops),
    .enable_shadow(enable_shadow),
    .enable_active(enable_active),
    .bound_active(bound_active)
  );

  // partition configuration ports: class tables survive a pixel reset, settings do not
  logic [63:0] class_table [4][256];
  logic [15:0] setting [4][19];
  int          served [4][256];
  logic [3:0]  busy = '0;
  int          countdown [4];
  logic        held_write [4];
  logic [8:0]  held_addr [4];
  logic [63:0] held_wdata [4];

  function automatic logic [15:0] setting_reset(int index);
    if (index < 16) return 16'hFFFF;
    if (index == 16) return 16'd4;
    if (index == 17) return 16'h00C0;
    return 16'h0008;
  endfunction

  function automatic logic [15:0] setting_mask(int index);
    if (index == 16) return 16'h000F;
    if (index == 18) return 16'h00FF;
    return 16'hFFFF;
  endfunction

  initial begin
    for (int t = 0; t < 4; t++) begin
      for (int c = 0; c < 256; c++) begin
        class_table[t][c] = '0;
        served[t][c] = 0;
      end
      for (int s = 0; s < 19; s++) begin
        setting[t][s] = setting_reset(s);
      end
    end
  end

  for (genvar t = 0; t < 4; t++) begin : g_tap
    always @(posedge pix_clk) begin
      cfg_ack[t] <= 1'b0;
      if (!pix_sync_rst_n) begin
        busy[t] <= 1'b0;
        for (int s = 0; s < 19; s++) begin
          setting[t][s] = setting_reset(s);
        end
      end else if (cfg_req[t]) begin
        if (busy[t]) begin
          $error("tap %0d: request while busy", t);
          errors++;
        end
        busy[t] <= 1'b1;
        countdown[t] = 2 + random_number(20);
        held_write[t] = cfg_write;
        held_addr[t] = cfg_addr;
        held_wdata[t] = cfg_wdata;
      end else if (busy[t]) begin
        if (cfg_write != held_write[t] || cfg_addr != held_addr[t] || cfg_wdata != held_wdata[t]) begin
          $error("tap %0d: command changed before the answer", t);
          errors++;
        end
        countdown[t]--;
        if (countdown[t] == 0) begin
          busy[t] <= 1'b0;
          cfg_ack[t] <= 1'b1;
          if (held_addr[t][8]) begin
            if (held_write[t]) begin
              setting[t][held_addr[t][4:0]] = held_wdata[t][15:0] & setting_mask(held_addr[t][4:0]);
            end
            cfg_rdata[t] <= {48'd0, setting[t][held_addr[t][4:0]]};
          end else begin
            if (held_write[t]) begin
              class_table[t][held_addr[t][7:0]] = held_wdata[t];
              served[t][held_addr[t][7:0]]++;
            end
            cfg_rdata[t] <= class_table[t][held_addr[t][7:0]];
          end
        end
      end
    end
  end

  // bus manager, which gives up a transfer when the bus reset is applied
  logic bus_abort = 1'b0;

  task automatic ahb(input logic write, input logic [11:0] address, input logic [2:0] size, input logic [31:0] data,
                     output logic [31:0] read_data, output logic error, output int waits);
    logic first_error;
    hsel <= 1'b1;
    htrans <= 2'b10;
    haddr <= address;
    hwrite <= write;
    hsize <= size;
    read_data = '0;
    error = 1'b1;
    waits = 0;
    do begin
      @(posedge hclk);
      if (bus_abort) begin
        hsel <= 1'b0;
        htrans <= 2'b00;
        return;
      end
    end while (!hreadyout);
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwdata <= data;
    first_error = 1'b0;
    forever begin
      @(posedge hclk);
      if (bus_abort) begin
        return;
      end
      if (hreadyout) begin
        break;
      end
      if (hresp) begin
        first_error = 1'b1;
      end else if (first_error) begin
        $error("ERROR response not held in its second cycle");
        errors++;
      end
      waits++;
    end
    read_data = hrdata;
    error = hresp;
    if (hresp && !first_error) begin
      $error("ERROR response at 0x%03h without its first cycle", address);
      errors++;
    end
    if (!hresp && first_error) begin
      $error("ERROR response at 0x%03h ended as OKAY", address);
      errors++;
    end
    if (!hresp && waits > max_waits) begin
      max_waits = waits;
    end
  endtask

  task automatic expect_okay(input logic write, input logic [11:0] address, input logic [31:0] data, input logic [31:0] expected);
    logic [31:0] read_data;
    logic        error;
    int          waits;
    ahb(write, address, 3'd2, data, read_data, error, waits);
    checks++;
    if (error) begin
      $error("0x%03h %s: ERROR, expected OKAY", address, write ? "write" : "read");
      errors++;
    end else if (!write && read_data != expected) begin
      $error("0x%03h read 0x%08h, expected 0x%08h", address, read_data, expected);
      errors++;
    end
  endtask

  task automatic expect_error(input logic write, input logic [11:0] address, input logic [2:0] size, input logic [31:0] data);
    logic [31:0] read_data;
    logic        error;
    int          waits;
    ahb(write, address, size, data, read_data, error, waits);
    checks++;
    if (!error) begin
      $error("0x%03h size %0d %s: OKAY, expected ERROR", address, size, write ? "write" : "read");
      errors++;
    end
  endtask

  task automatic wait_pixel_side();
    logic [31:0] read_data;
    logic        error;
    int          waits;
    do begin
      ahb(1'b0, 12'hC08, 3'd2, '0, read_data, error, waits);
    end while (read_data[0]);
  endtask

  // a class-entry write with a reset in mid-flight; the entry is written at most once in each tap
  int request_rises = 0;
  int handed_over_count = 0;
  int refused_count = 0;
  int discarded_count = 0;
  logic request_previous = 1'b0;

  always @(posedge hclk) begin
    request_previous <= request;
    if (request && !request_previous) begin
      request_rises++;
    end
  end

  task automatic reset_during_write(input int kind, input int offset_ps, input logic [7:0] entry);
    logic [31:0] read_data;
    logic        error;
    int          waits;
    int          rises_before;
    logic        handed_over;
    logic [63:0] value;
    value = {random_number(32'hFFFFFFFF), random_number(32'hFFFFFFFF)};
    expect_okay(1'b1, {1'b0, entry, 3'b000}, value[31:0], '0);
    rises_before = request_rises;
    for (int t = 0; t < 4; t++) begin
      served[t][entry] = 0;
    end
    fork
      begin
        ahb(1'b1, {1'b0, entry, 3'b100}, 3'd2, value[63:32], read_data, error, waits);
      end
      begin
        #(real'(offset_ps) / 1000.0);
        if (kind != 1) begin
          pix_rst_n <= 1'b0;
        end
        if (kind != 0) begin
          @(negedge hclk);
          hresetn <= 1'b0;
          bus_abort <= 1'b1;
        end
        if (kind == 1) begin
          repeat (4) @(posedge hclk);
        end else begin
          repeat (16) @(posedge pix_clk);
        end
        #0.5;
        pix_rst_n <= 1'b1;
        hresetn <= 1'b1;
        bus_abort <= 1'b0;
      end
    join
    handed_over = request_rises != rises_before;
    handed_over_count += int'(kind == 1 && handed_over);
    refused_count += int'(kind != 1 && error);

    // the first access after the bus reset is served at once
    if (kind != 0) begin
      expect_okay(1'b0, 12'hC00, '0, 32'h57444554);
    end
    wait_pixel_side();

    // the fetch waits for an access still in the handshake, so the table is compared after it
    ahb(1'b0, {1'b0, entry, 3'b000}, 3'd2, '0, read_data, error, waits);
    expect_okay(1'b0, {1'b0, entry, 3'b100}, '0, class_table[0][entry][63:32]);
    checks++;
    if (error || read_data != class_table[0][entry][31:0]) begin
      $error("kind %0d offset %0d ps: class read 0x%08h, table 0x%08h", kind, offset_ps, read_data, class_table[0][entry][31:0]);
      errors++;
    end
    for (int t = 0; t < 4; t++) begin
      checks++;
      if (served[t][entry] > 1) begin
        $error("kind %0d offset %0d ps: entry written %0d times in tap %0d", kind, offset_ps, served[t][entry], t);
        errors++;
      end
      if (kind == 1 && handed_over && served[t][entry] != 1) begin
        $error("offset %0d ps: an access handed over before the bus reset did not complete", offset_ps);
        errors++;
      end
    end
  endtask

  // a class-entry fetch cut by the bus reset: its answer reaches the holding register only if it came
  // before the synchronized reset
  logic fetch_answered = 1'b0;

  always @(posedge hclk) begin
    if (access_done && access_fetch) begin
      fetch_answered <= 1'b1;
    end
  end

  task automatic bus_reset_during_fetch(input int offset_ps, input logic [7:0] first, input logic [7:0] second);
    logic [31:0] read_data;
    logic        error;
    int          waits;
    logic        completed;
    expect_okay(1'b0, {1'b0, first, 3'b000}, '0, class_table[0][first][31:0]);
    completed = 1'b0;
    fetch_answered <= 1'b0;
    fork
      begin
        ahb(1'b0, {1'b0, second, 3'b000}, 3'd2, '0, read_data, error, waits);
        completed = !error && !bus_abort;
      end
      begin
        #(real'(offset_ps) / 1000.0);
        @(negedge hclk);
        hresetn <= 1'b0;
        bus_abort <= 1'b1;
        repeat (4) @(posedge hclk);
        #0.5;
        hresetn <= 1'b1;
        bus_abort <= 1'b0;
      end
    join
    discarded_count += int'(!fetch_answered);
    if (completed && !fetch_answered) begin
      $error("offset %0d ps: fetch completed without an answer", offset_ps);
      errors++;
    end
    expect_okay(1'b0, {1'b0, first, 3'b100}, '0, fetch_answered ? class_table[0][second][63:32] : class_table[0][first][63:32]);
  endtask

  // watchdog
  initial begin
    #20ms;
    $error("watchdog");
    $display("UNIT FAIL");
    $finish;
  end

  initial begin
    logic [31:0] read_data;
    logic        error;
    int          waits;

    repeat (20) @(posedge pix_clk);
    pix_rst_n <= 1'b1;
    hresetn <= 1'b1;
    wait_pixel_side();

    // bus-side registers
    expect_okay(1'b0, 12'hC00, '0, 32'h57444554);
    expect_okay(1'b0, 12'hC04, '0, 32'h00000010);
    expect_okay(1'b0, 12'hC08, '0, 32'h00000000);
    expect_okay(1'b1, 12'hC04, 32'hFFFFFFEE, '0);
    expect_okay(1'b0, 12'hC04, '0, 32'h00000002);
    expect_error(1'b1, 12'hC00, 3'd2, '0);
    expect_okay(1'b0, 12'hC00, '0, 32'h57444554);

    // error responses
    expect_error(1'b0, 12'h84C, 3'd2, '0);
    expect_okay(1'b0, 12'hC08, '0, 32'h00000002);
    expect_okay(1'b0, 12'hC08, '0, 32'h00000000);
    expect_error(1'b1, 12'h944, 3'd2, '0);
    expect_error(1'b0, 12'h994, 3'd2, '0);
    expect_error(1'b1, 12'h9F8, 3'd2, '0);
    expect_error(1'b0, 12'hA00, 3'd2, '0);
    expect_error(1'b0, 12'hC0C, 3'd2, '0);
    expect_error(1'b1, 12'hFFC, 3'd2, '0);
    expect_error(1'b0, 12'hC00, 3'd0, '0);
    expect_error(1'b0, 12'hC00, 3'd1, '0);
    expect_error(1'b1, 12'h840, 3'd3, 32'd5);
    expect_error(1'b0, 12'h802, 3'd2, '0);
    expect_error(1'b1, 12'h001, 3'd2, '0);
    expect_error(1'b0, 12'h9FC, 3'd2, '0);
    expect_error(1'b1, 12'h840, 3'd2, 32'd2);
    expect_error(1'b1, 12'h840, 3'd2, 32'd9);
    expect_error(1'b1, 12'h840, 3'd2, 32'd0);
    expect_error(1'b1, 12'h840, 3'd2, 32'd15);
    expect_okay(1'b0, 12'hC08, '0, 32'h00000002);
    expect_okay(1'b0, 12'h840, '0, 32'd4);
    expect_okay(1'b1, 12'h840, 32'd3, '0);
    expect_okay(1'b0, 12'h840, '0, 32'd3);
    expect_okay(1'b1, 12'h840, 32'd8, '0);
    expect_okay(1'b0, 12'h840, '0, 32'd8);

    // partition settings, one tap and all taps
    expect_okay(1'b1, 12'hC04, 32'h00000001, '0);
    expect_okay(1'b1, 12'h80C, 32'h00001234, '0);
    expect_okay(1'b0, 12'h80C, '0, 32'h00001234);
    checks++;
    if (setting[0][3] != 16'hFFFF || setting[1][3] != 16'h1234 || setting[2][3] != 16'hFFFF) begin
      $error("single-tap setting write reached the wrong taps");
      errors++;
    end
    expect_okay(1'b1, 12'hC04, 32'h00000012, '0);
    expect_okay(1'b1, 12'h844, 32'hABCD0123, '0);
    expect_okay(1'b1, 12'h848, 32'h000001FF, '0);
    expect_okay(1'b0, 12'h844, '0, 32'h00000123);
    expect_okay(1'b0, 12'h848, '0, 32'h000000FF);
    checks++;
    if (setting[0][17] != 16'h0123 || setting[3][17] != 16'h0123 || setting[1][18] != 16'h00FF) begin
      $error("broadcast setting write did not reach every tap");
      errors++;
    end

    // class entries: staging, broadcast commit, fetch and holding register
    expect_okay(1'b1, 12'h028, 32'h11112222, '0);
    expect_okay(1'b1, 12'h02C, 32'h33334444, '0);
    for (int t = 0; t < 4; t++) begin
      checks++;
      if (class_table[t][5] != 64'h3333444411112222) begin
        $error("class 5 in tap %0d is 0x%016h", t, class_table[t][5]);
        errors++;
      end
    end
    expect_okay(1'b1, 12'hC04, 32'h00000003, '0);
    expect_okay(1'b1, 12'h034, 32'h55556666, '0);
    expect_okay(1'b0, 12'h030, '0, 32'h11112222);
    expect_okay(1'b0, 12'h034, '0, 32'h55556666);
    checks++;
    if (class_table[3][6] != 64'h5555666611112222 || class_table[2][6] != '0) begin
      $error("single-tap class write reached the wrong taps");
      errors++;
    end
    expect_okay(1'b0, 12'h028, '0, 32'h11112222);
    expect_okay(1'b0, 12'h02C, '0, 32'h33334444);
    expect_okay(1'b0, 12'h02C, '0, 32'h33334444);
    expect_okay(1'b1, 12'hC04, 32'h00000002, '0);
    expect_okay(1'b0, 12'h030, '0, 32'h00000000);
    expect_okay(1'b0, 12'h034, '0, 32'h00000000);

    // top settings and counters
    expect_okay(1'b0, 12'h914, '0, 32'd1280);
    expect_okay(1'b1, 12'h914, 32'hFFFF0ABC, '0);
    expect_okay(1'b0, 12'h914, '0, 32'h00000ABC);
    expect_okay(1'b1, 12'h940, 32'h00000001, '0);
    expect_okay(1'b0, 12'h940, '0, 32'h00000001);
    @(posedge pix_clk);
    line_start <= 1'b1;
    @(posedge pix_clk);
    line_start <= 1'b0;
    expect_okay(1'b1, 12'h914, 32'h00000123, '0);
    expect_okay(1'b1, 12'h940, 32'h00000000, '0);
    checks++;
    if (bound_active[5] != 12'hABC || !enable_active) begin
      $error("a setting changed before the next line start");
      errors++;
    end
    expect_okay(1'b1, 12'h914, 32'h00000ABC, '0);
    expect_okay(1'b1, 12'h940, 32'h00000001, '0);
    expect_okay(1'b1, 12'h9FC, 32'd1, '0);
    for (int i = 0; i < 5; i++) begin
      @(posedge pix_clk);
      line_start <= i < 3;
      framing_error <= i < 2;
      fifo_write <= 1'b1;
      fifo_drop <= i < 1;
      @(posedge pix_clk);
      line_start <= 1'b0;
      framing_error <= 1'b0;
      fifo_write <= 1'b0;
      fifo_drop <= 1'b0;
    end
    @(posedge pix_clk);
    merge_drops <= 3'd4;
    @(posedge pix_clk);
    merge_drops <= 3'd3;
    @(posedge pix_clk);
    merge_drops <= 3'd0;
    checks++;
    if (bound_active[5] != 12'hABC || !enable_active) begin
      $error("settings did not take effect at the line start");
      errors++;
    end
    expect_okay(1'b0, 12'h980, '0, 32'd5);
    expect_okay(1'b0, 12'h984, '0, 32'd7);
    expect_okay(1'b0, 12'h988, '0, 32'd1);
    expect_okay(1'b0, 12'h98C, '0, 32'd2);
    expect_okay(1'b0, 12'h990, '0, 32'd3);
    expect_error(1'b1, 12'h990, 3'd2, '0);
    expect_okay(1'b0, 12'h990, '0, 32'd3);
    expect_okay(1'b1, 12'h9FC, 32'd0, '0);
    expect_okay(1'b0, 12'h990, '0, 32'd3);
    expect_okay(1'b1, 12'h9FC, 32'd1, '0);
    expect_okay(1'b0, 12'h980, '0, 32'd0);
    expect_okay(1'b0, 12'h984, '0, 32'd0);
    expect_okay(1'b0, 12'h988, '0, 32'd0);
    expect_okay(1'b0, 12'h98C, '0, 32'd0);
    expect_okay(1'b0, 12'h990, '0, 32'd0);

    // accesses to the pixel side during a pixel reset
    pix_rst_n <= 1'b0;
    repeat (8) @(posedge hclk);
    expect_okay(1'b0, 12'hC08, '0, 32'h00000001);
    expect_error(1'b1, 12'h028, 3'd2, 32'hDEADBEEF);
    expect_error(1'b0, 12'h02C, 3'd2, '0);
    expect_error(1'b0, 12'h028, 3'd2, '0);
    expect_error(1'b1, 12'h840, 3'd2, 32'd5);
    expect_error(1'b0, 12'h900, 3'd2, '0);
    expect_error(1'b0, 12'h980, 3'd2, '0);
    expect_error(1'b1, 12'h9FC, 3'd2, 32'd1);
    expect_okay(1'b0, 12'hC00, '0, 32'h57444554);
    pix_rst_n <= 1'b1;
    wait_pixel_side();
    expect_okay(1'b0, 12'h840, '0, 32'd4);
    expect_okay(1'b0, 12'h914, '0, 32'd1280);
    expect_okay(1'b0, 12'h940, '0, 32'd0);
    expect_okay(1'b1, 12'h02C, 32'h77778888, '0);
    expect_okay(1'b0, 12'h028, '0, 32'h11112222);
    expect_okay(1'b0, 12'h02C, '0, 32'h77778888);

    // a bus reset leaves the pixel-side settings alone
    expect_okay(1'b1, 12'h908, 32'd99, '0);
    @(posedge hclk);
    hresetn <= 1'b0;
    repeat (4) @(posedge hclk);
    hresetn <= 1'b1;
    expect_okay(1'b0, 12'h908, '0, 32'd99);
    expect_okay(1'b0, 12'hC04, '0, 32'h00000010);

    // resets at every phase of a class-entry write
    for (int kind = 0; kind < 3; kind++) begin
      $display("reset kind %0d at %0t", kind, $time);
      for (int offset = 0; offset < 700000; offset += 2300 + random_number(700)) begin
        reset_during_write(kind, offset, 8'(offset / 2300 + 16));
      end
    end

    // bus resets at every phase of a fetch
    for (int offset = 0; offset < 500000; offset += 2300 + random_number(700)) begin
      bus_reset_during_fetch(offset, 8'(random_number(128)), 8'(128 + random_number(128)));
    end

    $display("longest crossing: %0d wait states", max_waits);
    $display("bus resets after the handover: %0d, writes refused or cut: %0d, fetches cut: %0d", handed_over_count, refused_count, discarded_count);
    checks++;
    if (max_waits > 50) begin
      $error("a crossing took %0d hclk cycles", max_waits);
      errors++;
    end
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
