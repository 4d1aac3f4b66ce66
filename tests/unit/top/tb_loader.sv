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

  logic             bus_beat;
  logic             bus_high;
  logic [3:0]       bus_taps;
  logic             bus_write;
  logic [8:0]       bus_addr;
  logic [31:0]      bus_data;
  logic [3:0][3:0]  ack_chain;
  logic [3:0][31:0] read_chain;
  logic [3:0]       cfg_req;
  logic [3:0]       cfg_write;
  logic [3:0][8:0]  cfg_addr;
  logic [3:0][63:0] cfg_wdata;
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
    .scan_mode(1'b0),
    .pix_sync_rst_n(pix_sync_rst_n),
    .pix_memory_enable(pix_memory_enable),
    .pix_logic_rst_n(pix_logic_rst_n),
    .pix_ready(pix_ready)
  );

  wdet_ahb_regs u_ahb (
    .hclk(hclk),
    .rst_n(hresetn),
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
    .rst_n(hresetn),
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
    .bus_beat(bus_beat),
    .bus_high(bus_high),
    .bus_taps(bus_taps),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_data(bus_data),
    .ack_in(ack_chain[1] | ack_chain[2]),
    .read_in(read_chain[1] | read_chain[2]),
    .settings_write(settings_write),
    .settings_index(settings_index),
    .settings_data(settings_data),
    .settings_read_data(settings_read_data)
  );

  // stations wired as in the top, two chains meeting at the loader

  for (genvar t = 0; t < 4; t++) begin : g_station
    wdet_cfg_station #(
      .TAP(t)
    ) u_station (
      .clk(pix_clk),
      .rst_n(pix_logic_rst_n),
      .test_enable(1'b0),
      .bus_beat(bus_beat),
      .bus_high(bus_high),
      .bus_taps(bus_taps),
      .bus_write(bus_write),
      .bus_addr(bus_addr),
      .bus_data(bus_data),
      .cfg_req(cfg_req[t]),
      .cfg_write(cfg_write[t]),
      .cfg_addr(cfg_addr[t]),
      .cfg_wdata(cfg_wdata[t]),
      .cfg_ack(cfg_ack[t]),
      .cfg_rdata(cfg_rdata[t]),
      .ack_in(t == 1 ? ack_chain[0] : t == 2 ? ack_chain[3] : 4'd0),
      .read_in(t == 1 ? read_chain[0] : t == 2 ? read_chain[3] : 32'd0),
      .ack_out(ack_chain[t]),
      .read_out(read_chain[t])
    );
  end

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
  logic        busy [4] = '{0, 0, 0, 0};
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

  // a forced delay (1 to 24) applies to the next request of its tap, and 0 draws one
  int          next_delay [4] = '{0, 0, 0, 0};
  int          last_delay [4];
  longint      ack_cycle [4];
  logic [63:0] last_wdata [4];
  int          requests [4] = '{0, 0, 0, 0};
  longint      cycle_count = 0;

  always @(posedge pix_clk) begin
    cycle_count++;
  end

  for (genvar t = 0; t < 4; t++) begin : g_tap
    logic check_ack_cycle = 1'b0;

    always @(posedge pix_clk) begin
      cfg_ack[t] <= 1'b0;

      // read data is valid only with the acknowledge
      cfg_rdata[t] <= {random_number(32'hFFFFFFFF), random_number(32'hFFFFFFFF)};

      if (check_ack_cycle && (cfg_write[t] != held_write[t] || cfg_addr[t] != held_addr[t] || cfg_wdata[t] != held_wdata[t])) begin
        $error("tap %0d: command changed in the acknowledge's cycle", t);
        errors++;
      end
      check_ack_cycle = 1'b0;

      if (!pix_sync_rst_n) begin
        busy[t] = 1'b0;
        for (int s = 0; s < 19; s++) begin
          setting[t][s] = setting_reset(s);
        end
      end else begin
        if (cfg_req[t]) begin
          if (busy[t]) begin
            $error("tap %0d: request while busy", t);
            errors++;
          end
          busy[t] = 1'b1;
          requests[t]++;
          countdown[t] = next_delay[t] != 0 ? next_delay[t] : 1 + random_number(24);
          last_delay[t] = countdown[t];
          next_delay[t] = 0;
          held_write[t] = cfg_write[t];
          held_addr[t] = cfg_addr[t];
          held_wdata[t] = cfg_wdata[t];
          last_wdata[t] = cfg_wdata[t];
        end else if (busy[t]) begin
          if (cfg_write[t] != held_write[t] || cfg_addr[t] != held_addr[t] || cfg_wdata[t] != held_wdata[t]) begin
            $error("tap %0d: command changed before the answer", t);
            errors++;
          end
        end

        if (busy[t]) begin
          countdown[t]--;
          if (countdown[t] == 0) begin
            busy[t] = 1'b0;
            check_ack_cycle = 1'b1;
            ack_cycle[t] = cycle_count;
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
  end

  // a tap's port changes only with its own request, the low half one cycle ahead of it
  logic [3:0]       previous_write;
  logic [3:0][8:0]  previous_addr;
  logic [3:0][63:0] previous_wdata;
  logic [3:0]       low_changed = '0;
  int               cycles_out_of_reset = 0;

  always @(posedge pix_clk) begin
    cycles_out_of_reset = pix_logic_rst_n ? cycles_out_of_reset + 1 : 0;
    for (int t = 0; t < 4; t++) begin
      if (cycles_out_of_reset > 2 && !cfg_req[t]) begin
        if (low_changed[t]) begin
          $error("tap %0d: low half of cfg_wdata changed with no request after it", t);
          errors++;
        end
        if (cfg_write[t] != previous_write[t] || cfg_addr[t] != previous_addr[t]
            || cfg_wdata[t][63:32] != previous_wdata[t][63:32]) begin
          $error("tap %0d: command changed without a request", t);
          errors++;
        end
      end
      low_changed[t] = !cfg_req[t] && cfg_wdata[t][31:0] != previous_wdata[t][31:0];
    end
    previous_write = cfg_write;
    previous_addr = cfg_addr;
    previous_wdata = cfg_wdata;
  end

  // the loader answers only after every tap that it asked has answered
  logic [3:0] outstanding = '0;
  logic       acknowledge_previous = 1'b0;

  always @(posedge pix_clk) begin
    for (int t = 0; t < 4; t++) begin
      if (!pix_sync_rst_n || cfg_ack[t]) begin
        outstanding[t] = 1'b0;
      end
      if (pix_sync_rst_n && cfg_req[t]) begin
        outstanding[t] = 1'b1;
      end
    end
    if (acknowledge && !acknowledge_previous && outstanding != '0) begin
      $error("loader answered with taps %b still outstanding", outstanding);
      errors++;
    end
    acknowledge_previous = acknowledge;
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

  // broadcast write with every tap's acknowledge delay forced
  int broadcast_count = 0;

  task automatic broadcast_write(input logic setting_write, input logic [7:0] entry, input int delays [4]);
    logic [63:0] value;
    logic [11:0] address;
    int          requests_before [4];
    value = {random_number(32'hFFFFFFFF), random_number(32'hFFFFFFFF)};
    if (setting_write) begin
      address = 12'h800 + 12'(4 * (int'(entry) % 16));
      value = {value[31:0], value[31:0]};
    end else begin
      expect_okay(1'b1, {1'b0, entry, 3'b000}, value[31:0], '0);
      address = {1'b0, entry, 3'b100};
    end
    for (int t = 0; t < 4; t++) begin
      requests_before[t] = requests[t];
      next_delay[t] = delays[t];
    end
    expect_okay(1'b1, address, value[63:32], '0);
    broadcast_count++;
    for (int t = 0; t < 4; t++) begin
      checks++;
      if (requests[t] != requests_before[t] + 1 || last_delay[t] != delays[t]) begin
        $error("broadcast: tap %0d asked %0d times, delay %0d, expected once with %0d", t, requests[t] - requests_before[t], last_delay[t], delays[t]);
        errors++;
      end else if (ack_cycle[t] - ack_cycle[0] != longint'(delays[t]) - longint'(delays[0])) begin
        $error("broadcast: tap %0d answered %0d cycles after tap 0, expected %0d", t, ack_cycle[t] - ack_cycle[0], delays[t] - delays[0]);
        errors++;
      end else if (last_wdata[t] != value) begin
        $error("broadcast: tap %0d received 0x%016h, expected 0x%016h", t, last_wdata[t], value);
        errors++;
      end else if (setting_write ? setting[t][entry % 16] != value[15:0] : class_table[t][entry] != value) begin
        $error("broadcast: tap %0d did not store 0x%016h", t, value);
        errors++;
      end
    end
  endtask

  // one tap's entry written and read back whole, the other taps untouched
  logic [63:0] tap_value [4][8];

  task automatic tap_write(input int tap, input int index, input logic [63:0] value);
    int               requests_before [4];
    logic [3:0]       write_before;
    logic [3:0][8:0]  addr_before;
    logic [3:0][63:0] wdata_before;
    for (int t = 0; t < 4; t++) begin
      requests_before[t] = requests[t];
    end
    write_before = cfg_write;
    addr_before = cfg_addr;
    wdata_before = cfg_wdata;
    expect_okay(1'b1, {1'b0, 8'(128 + index), 3'b000}, value[31:0], '0);
    expect_okay(1'b1, {1'b0, 8'(128 + index), 3'b100}, value[63:32], '0);
    tap_value[tap][index] = value;
    for (int t = 0; t < 4; t++) begin
      checks++;
      if (t == tap) begin
        if (requests[t] != requests_before[t] + 1 || class_table[t][128 + index] != value) begin
          $error("tap %0d: entry %0d holds 0x%016h after %0d requests, expected 0x%016h", t, 128 + index, class_table[t][128 + index],
                 requests[t] - requests_before[t], value);
          errors++;
        end
      end else if (requests[t] != requests_before[t] || cfg_write[t] != write_before[t] || cfg_addr[t] != addr_before[t]
                   || cfg_wdata[t] !== wdata_before[t]) begin
        $error("tap %0d: a write to tap %0d reached it", t, tap);
        errors++;
      end
    end
  endtask

  task automatic tap_read(input int tap, input int index, input int delay);
    int requests_before [4];
    for (int t = 0; t < 4; t++) begin
      requests_before[t] = requests[t];
    end
    next_delay[tap] = delay;
    expect_okay(1'b0, {1'b0, 8'(128 + index), 3'b000}, '0, tap_value[tap][index][31:0]);
    expect_okay(1'b0, {1'b0, 8'(128 + index), 3'b100}, '0, tap_value[tap][index][63:32]);
    for (int t = 0; t < 4; t++) begin
      checks++;
      if (requests[t] != requests_before[t] + int'(t == tap) || (t == tap && last_delay[t] != delay)) begin
        $error("read of tap %0d: tap %0d asked %0d times", tap, t, requests[t] - requests_before[t]);
        errors++;
      end
    end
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
  // before the reset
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

    // broadcast writes, two taps answering one cycle apart or in the same cycle, in every pair and order
    expect_okay(1'b1, 12'hC04, 32'h00000010, '0);
    for (int first = 0; first < 4; first++) begin
      for (int second = 0; second < 4; second++) begin
        for (int gap = 0; gap < 2; gap++) begin
          if (first == second || (gap == 0 && second < first)) begin
            continue;
          end
          for (int base_choice = 0; base_choice < 3; base_choice++) begin
            for (int kind = 0; kind < 2; kind++) begin
              int delays [4];
              int base;
              base = base_choice == 0 ? 1 : base_choice == 1 ? 24 - gap : 1 + random_number(24 - gap);
              for (int t = 0; t < 4; t++) begin
                delays[t] = 1 + random_number(24);
              end
              delays[first] = base;
              delays[second] = base + gap;
              broadcast_write(kind == 1, 8'(64 + random_number(64)), delays);
            end
          end
        end
      end
    end

    // all four taps together, and one after another in a random order
    for (int n = 0; n < 8; n++) begin
      int delays [4];
      int order [4];
      order = '{0, 1, 2, 3};
      for (int i = 3; i > 0; i--) begin
        int j;
        int swap;
        j = random_number(i + 1);
        swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
      for (int t = 0; t < 4; t++) begin
        delays[order[t]] = n < 4 ? 1 + 7 * n : 1 + (n - 4) * 6 + t;
      end
      broadcast_write(n % 2 == 1, 8'(64 + random_number(64)), delays);
    end
    $display("broadcast writes: %0d", broadcast_count);

    // each tap's own entries, read back whole from the tap selected
    for (int t = 0; t < 4; t++) begin
      expect_okay(1'b1, 12'hC04, 32'(t), '0);
      for (int index = 0; index < 8; index++) begin
        tap_write(t, index, {random_number(32'hFFFFFFFF), random_number(32'hFFFFFFFF)});
      end
    end
    for (int n = 0; n < 64; n++) begin
      int tap;
      int delay;
      tap = n < 8 ? n % 4 : random_number(4);
      delay = n < 4 ? 1 : n < 8 ? 24 : 1 + random_number(24);
      expect_okay(1'b1, 12'hC04, 32'(tap), '0);
      tap_read(tap, random_number(8), delay);
    end

    // the holding register keeps the tap read last while TAP_SEL moves on
    expect_okay(1'b1, 12'hC04, 32'h00000001, '0);
    tap_read(1, 3, 5);
    expect_okay(1'b1, 12'hC04, 32'h00000002, '0);
    expect_okay(1'b0, {1'b0, 8'(128 + 3), 3'b100}, '0, tap_value[1][3][63:32]);

    // one setting per tap, read back from each
    for (int t = 0; t < 4; t++) begin
      expect_okay(1'b1, 12'hC04, 32'(t), '0);
      expect_okay(1'b1, 12'h824, 32'h00005A00 + 32'(t), '0);
    end
    for (int t = 0; t < 4; t++) begin
      expect_okay(1'b1, 12'hC04, 32'(t), '0);
      next_delay[t] = 1 + random_number(24);
      expect_okay(1'b0, 12'h824, '0, 32'h00005A00 + 32'(t));
    end

    // staging and tap selection as the checks below expect them
    expect_okay(1'b1, 12'h028, 32'h11112222, '0);
    expect_okay(1'b1, 12'hC04, 32'h00000002, '0);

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
