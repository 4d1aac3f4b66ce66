module wdet_top (
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic [79:0] test_pix,
  input  logic        test_valid,
  input  logic        test_line_start,
  input  logic [79:0] ref_pix,
  input  logic        ref_valid,
  input  logic        ref_line_start,
  output logic [63:0] evt_data,
  output logic        evt_valid,
  input  logic        evt_ready,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  logic                 pix_sync_rst_n;
  logic                 pix_memory_enable;
  logic                 pix_rst_logic_n;
  logic                 pix_ready;

  logic                 line_start;
  logic                 framing_error;
  logic [15:0]          line_number;
  logic                 group_valid;
  logic                 group_first;
  logic                 group_last;
  logic [9:0]           group_index;
  logic [1:0]           group_tag;
  logic [1:0]           group_rows_valid;
  logic [79:0]          group_test;
  logic [79:0]          group_ref;

  logic                 enable_shadow;
  logic                 enable_active;
  logic [15:0][11:0]    bound_active;
  logic                 settings_write;
  logic [5:0]           settings_index;
  logic [11:0]          settings_data;
  logic [31:0]          settings_read_data;

  logic                 in_valid;
  logic                 in_line_start;
  logic [9:0]           in_group;
  logic [1:0]           in_line_tag;
  logic [1:0]           in_rows_valid;
  logic [3:0][9:0]      in_test0;
  logic [3:0][9:0]      in_test1;
  logic [3:0][9:0]      in_ref0;
  logic [3:0][9:0]      in_ref1;
  logic [3:0][3:0]      in_region;
  logic [3:0][7:0]      in_cur_left;
  logic [3:0][7:0]      in_cur_right;
  logic [3:0][15:0]     in_prev_left;
  logic [3:0][15:0]     in_prev_right;
  logic [3:0][15:0]     out_prev;

  logic [3:0]           event_valid;
  logic [3:0][15:0]     event_score;
  logic [3:0][7:0]      event_class;
  logic [3:0][3:0]      event_region;
  logic [3:0][3:0]      event_flags;
  logic [3:0][9:0]      event_group;
  logic [3:0][1:0]      event_line_tag;
  logic                 merged_valid;
  logic [63:0]          merged_event;
  logic [2:0]           merge_drops;
  logic                 fifo_write;
  logic                 fifo_drop;

  logic [3:0]           cfg_req;
  logic [3:0]           cfg_write;
  logic [3:0][8:0]      cfg_addr;
  logic [3:0][63:0]     cfg_wdata;
  logic [3:0]           cfg_ack;
  logic [3:0][63:0]     cfg_rdata;
  logic                 bus_beat;
  logic                 bus_high;
  logic [3:0]           bus_taps;
  logic                 bus_write;
  logic [8:0]           bus_addr;
  logic [31:0]          bus_data;
  logic [3:0][3:0]      ack_chain;
  logic [3:0][31:0]     read_chain;
  logic [3:0]           ack_answer;
  logic [31:0]          read_answer;

  logic                 stage_write;
  logic                 access;
  logic                 access_top;
  logic                 access_write;
  logic [8:0]           access_address;
  logic [3:0]           access_taps;
  logic                 access_fetch;
  logic                 access_done;
  logic                 pixel_in_reset;
  logic [31:0]          response_data;
  logic [31:0]          holding;
  logic                 request;
  logic                 command_top;
  logic                 command_write;
  logic [8:0]           command_address;
  logic [3:0]           command_taps;
  logic [31:0]          command_data;
  logic [31:0]          command_staging;
  logic                 acknowledge;
  logic [63:0]          response;

  logic [3:0][3:0]      tap_scan_out;

  wdet_reset_sync u_reset (
    .pix_clk(pix_clk),
    .pix_rst_n(pix_rst_n),
    .scan_mode(scan_mode),
    .pix_sync_rst_n(pix_sync_rst_n),
    .pix_memory_enable(pix_memory_enable),
    .pix_logic_rst_n(pix_rst_logic_n),
    .pix_ready(pix_ready)
  );

  // pixel path
  wdet_input_capture u_capture (
    .clk(pix_clk),
    .rst_n(pix_rst_logic_n),
    .test_pix(test_pix),
    .test_valid(test_valid),
    .test_line_start(test_line_start),
    .ref_pix(ref_pix),
    .ref_valid(ref_valid),
    .ref_line_start(ref_line_start),
    .enable_shadow(enable_shadow),
    .enable_active(enable_active),
    .line_start(line_start),
    .framing_error(framing_error),
    .line_number(line_number),
    .group_valid(group_valid),
    .group_first(group_first),
    .group_last(group_last),
    .group_index(group_index),
    .group_tag(group_tag),
    .group_rows_valid(group_rows_valid),
    .group_test(group_test),
    .group_ref(group_ref)
  );

  wdet_distributor u_distributor (
    .clk(pix_clk),
    .rst_n(pix_rst_logic_n),
    .group_valid(group_valid),
    .group_first(group_first),
    .group_last(group_last),
    .group_index(group_index),
    .group_tag(group_tag),
    .group_rows_valid(group_rows_valid),
    .group_test(group_test),
    .group_ref(group_ref),
    .bound_active(bound_active),
    .out_prev(out_prev),
    .in_valid(in_valid),
    .in_line_start(in_line_start),
    .in_group(in_group),
    .in_line_tag(in_line_tag),
    .in_rows_valid(in_rows_valid),
    .in_test0(in_test0),
    .in_test1(in_test1),
    .in_ref0(in_ref0),
    .in_ref1(in_ref1),
    .in_region(in_region),
    .in_cur_left(in_cur_left),
    .in_cur_right(in_cur_right),
    .in_prev_left(in_prev_left),
    .in_prev_right(in_prev_right)
  );

  // partitions
  wdet_tap u_tap0 (
    .pix_clk(pix_clk),
    .pix_rst_n(pix_sync_rst_n),
    .in_valid(in_valid),
    .in_line_start(in_line_start),
    .in_test0(in_test0[0]),
    .in_test1(in_test1[0]),
    .in_ref0(in_ref0[0]),
    .in_ref1(in_ref1[0]),
    .in_region(in_region[0]),
    .in_group(in_group),
    .in_line_tag(in_line_tag),
    .in_rows_valid(in_rows_valid),
    .in_cur_left(in_cur_left[0]),
    .in_cur_right(in_cur_right[0]),
    .out_prev(out_prev[0]),
    .in_prev_left(in_prev_left[0]),
    .in_prev_right(in_prev_right[0]),
    .event_valid(event_valid[0]),
    .event_score(event_score[0]),
    .event_class(event_class[0]),
    .event_region(event_region[0]),
    .event_flags(event_flags[0]),
    .event_group(event_group[0]),
    .event_line_tag(event_line_tag[0]),
    .cfg_req(cfg_req[0]),
    .cfg_write(cfg_write[0]),
    .cfg_addr(cfg_addr[0]),
    .cfg_wdata(cfg_wdata[0]),
    .cfg_ack(cfg_ack[0]),
    .cfg_rdata(cfg_rdata[0]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(tap_scan_out[0])
  );

  wdet_tap u_tap1 (
    .pix_clk(pix_clk),
    .pix_rst_n(pix_sync_rst_n),
    .in_valid(in_valid),
    .in_line_start(in_line_start),
    .in_test0(in_test0[1]),
    .in_test1(in_test1[1]),
    .in_ref0(in_ref0[1]),
    .in_ref1(in_ref1[1]),
    .in_region(in_region[1]),
    .in_group(in_group),
    .in_line_tag(in_line_tag),
    .in_rows_valid(in_rows_valid),
    .in_cur_left(in_cur_left[1]),
    .in_cur_right(in_cur_right[1]),
    .out_prev(out_prev[1]),
    .in_prev_left(in_prev_left[1]),
    .in_prev_right(in_prev_right[1]),
    .event_valid(event_valid[1]),
    .event_score(event_score[1]),
    .event_class(event_class[1]),
    .event_region(event_region[1]),
    .event_flags(event_flags[1]),
    .event_group(event_group[1]),
    .event_line_tag(event_line_tag[1]),
    .cfg_req(cfg_req[1]),
    .cfg_write(cfg_write[1]),
    .cfg_addr(cfg_addr[1]),
    .cfg_wdata(cfg_wdata[1]),
    .cfg_ack(cfg_ack[1]),
    .cfg_rdata(cfg_rdata[1]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(tap_scan_out[1])
  );

  wdet_tap u_tap2 (
    .pix_clk(pix_clk),
    .pix_rst_n(pix_sync_rst_n),
    .in_valid(in_valid),
    .in_line_start(in_line_start),
    .in_test0(in_test0[2]),
    .in_test1(in_test1[2]),
    .in_ref0(in_ref0[2]),
    .in_ref1(in_ref1[2]),
    .in_region(in_region[2]),
    .in_group(in_group),
    .in_line_tag(in_line_tag),
    .in_rows_valid(in_rows_valid),
    .in_cur_left(in_cur_left[2]),
    .in_cur_right(in_cur_right[2]),
    .out_prev(out_prev[2]),
    .in_prev_left(in_prev_left[2]),
    .in_prev_right(in_prev_right[2]),
    .event_valid(event_valid[2]),
    .event_score(event_score[2]),
    .event_class(event_class[2]),
    .event_region(event_region[2]),
    .event_flags(event_flags[2]),
    .event_group(event_group[2]),
    .event_line_tag(event_line_tag[2]),
    .cfg_req(cfg_req[2]),
    .cfg_write(cfg_write[2]),
    .cfg_addr(cfg_addr[2]),
    .cfg_wdata(cfg_wdata[2]),
    .cfg_ack(cfg_ack[2]),
    .cfg_rdata(cfg_rdata[2]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(tap_scan_out[2])
  );

  wdet_tap u_tap3 (
    .pix_clk(pix_clk),
    .pix_rst_n(pix_sync_rst_n),
    .in_valid(in_valid),
    .in_line_start(in_line_start),
    .in_test0(in_test0[3]),
    .in_test1(in_test1[3]),
    .in_ref0(in_ref0[3]),
    .in_ref1(in_ref1[3]),
    .in_region(in_region[3]),
    .in_group(in_group),
    .in_line_tag(in_line_tag),
    .in_rows_valid(in_rows_valid),
    .in_cur_left(in_cur_left[3]),
    .in_cur_right(in_cur_right[3]),
    .out_prev(out_prev[3]),
    .in_prev_left(in_prev_left[3]),
    .in_prev_right(in_prev_right[3]),
    .event_valid(event_valid[3]),
    .event_score(event_score[3]),
    .event_class(event_class[3]),
    .event_region(event_region[3]),
    .event_flags(event_flags[3]),
    .event_group(event_group[3]),
    .event_line_tag(event_line_tag[3]),
    .cfg_req(cfg_req[3]),
    .cfg_write(cfg_write[3]),
    .cfg_addr(cfg_addr[3]),
    .cfg_wdata(cfg_wdata[3]),
    .cfg_ack(cfg_ack[3]),
    .cfg_rdata(cfg_rdata[3]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(tap_scan_out[3])
  );

  // the top's own chains are stitched after placement
  assign scan_out = {4'd0, tap_scan_out};

  // events
  wdet_merger u_merger (
    .clk(pix_clk),
    .rst_n(pix_rst_logic_n),
    .test_enable(scan_en),
    .event_valid(event_valid),
    .event_score(event_score),
    .event_class(event_class),
    .event_region(event_region),
    .event_flags(event_flags),
    .event_group(event_group),
    .event_line_tag(event_line_tag),
    .line_start(line_start),
    .out_valid(merged_valid),
    .out_event(merged_event),
    .drops(merge_drops)
  );

  wdet_event_fifo u_fifo (
    .clk(pix_clk),
    .rst_n(pix_rst_logic_n),
    .memory_enable(pix_memory_enable),
    .in_valid(merged_valid),
    .in_event(merged_event),
    .written(fifo_write),
    .dropped(fifo_drop),
    .evt_valid(evt_valid),
    .evt_data(evt_data),
    .evt_ready(evt_ready)
  );

  // settings and counters
  wdet_top_settings u_settings (
    .clk(pix_clk),
    .rst_n(pix_rst_logic_n),
    .test_enable(scan_en),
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

  // configuration
  // hresetn needs no synchronizer, because AHB-Lite releases it on an hclk
  // edge, and taken directly it lets a transfer start in the next cycle
  wdet_ahb_regs u_ahb (
    .hclk(hclk),
    .rst_n(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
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
    .test_enable(scan_en),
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
    .rst_n(pix_rst_logic_n),
    .test_enable(scan_en),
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
    .ack_in(ack_answer),
    .read_in(read_answer),
    .settings_write(settings_write),
    .settings_index(settings_index),
    .settings_data(settings_data),
    .settings_read_data(settings_read_data)
  );

  // configuration: one station beside each partition's configuration pins,
  // on a 32-bit shared bus from the loader. The answers come back on two
  // chains, from tap 0 through tap 1 and from tap 3 through tap 2, which meet
  // at the loader between them.
  assign ack_answer = ack_chain[1] | ack_chain[2];
  assign read_answer = read_chain[1] | read_chain[2];

  for (genvar tap = 0; tap < 4; tap++) begin : cfg_station_gen
    wdet_cfg_station #(
      .TAP(tap)
    ) u_station (
      .clk(pix_clk),
      .rst_n(pix_rst_logic_n),
      .test_enable(scan_en),
      .bus_beat(bus_beat),
      .bus_high(bus_high),
      .bus_taps(bus_taps),
      .bus_write(bus_write),
      .bus_addr(bus_addr),
      .bus_data(bus_data),
      .cfg_req(cfg_req[tap]),
      .cfg_write(cfg_write[tap]),
      .cfg_addr(cfg_addr[tap]),
      .cfg_wdata(cfg_wdata[tap]),
      .cfg_ack(cfg_ack[tap]),
      .cfg_rdata(cfg_rdata[tap]),
      .ack_in(tap == 1 ? ack_chain[0] : tap == 2 ? ack_chain[3] : 4'd0),
      .read_in(tap == 1 ? read_chain[0] : tap == 2 ? read_chain[3] : 32'd0),
      .ack_out(ack_chain[tap]),
      .read_out(read_chain[tap])
    );
  end

endmodule
