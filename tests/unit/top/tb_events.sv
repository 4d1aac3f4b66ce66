`timescale 1ns / 1ps

module tb_events;

  localparam int LATENCY = 21;
  localparam int GAP = 15;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic [3:0]       event_valid = '0;
  logic [3:0][15:0] event_score = '0;
  logic [3:0][7:0]  event_class = '0;
  logic [3:0][3:0]  event_region = '0;
  logic [3:0][3:0]  event_flags = '0;
  logic [3:0][9:0]  event_group = '0;
  logic [3:0][1:0]  event_line_tag = '0;
  logic [15:0]      line_number = 16'hFFFF;
  logic             line_start = 1'b0;
  logic             merged_valid;
  logic [63:0]      merged_event;
  logic [2:0]       drops;
  logic             written;
  logic             dropped;
  logic             evt_valid;
  logic [63:0]      evt_data;
  logic             evt_ready = 1'b1;
  logic             direct = 1'b0;
  logic             direct_valid = 1'b0;
  logic [63:0]      direct_event = '0;
  logic             fifo_valid;
  logic [63:0]      fifo_event;

  int errors = 0;
  int seed = 1;
  int random_state;

  function automatic int unsigned random_number(int unsigned range);
    return int'($unsigned($random(random_state))) % range;
  endfunction

  always #3.7035 clk = !clk;

  wdet_merger u_merger (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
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
    .drops(drops)
  );

  wdet_event_fifo u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .memory_enable(rst_n),
    .in_valid(fifo_valid),
    .in_event(fifo_event),
    .written(written),
    .dropped(dropped),
    .evt_valid(evt_valid),
    .evt_data(evt_data),
    .evt_ready(evt_ready)
  );

  // the FIFO's own tests feed it straight from the bench
  assign fifo_valid = direct ? direct_valid : merged_valid;
  assign fifo_event = direct ? direct_event : merged_event;

  // merger rules, one step a cycle: the best head leaves, then arrivals join queues that held fewer than 8
  logic [63:0] queue [4][$];
  logic [3:0]  sticky = '0;
  logic [63:0] expected [$];
  int          model_drops = 0;
  int          dut_drops = 0;
  int          fifo_writes = 0;
  int          fifo_drops = 0;
  int          received = 0;

  function automatic logic earlier_than(logic [63:0] a, logic [63:0] b);
    logic [15:0] line_difference;
    line_difference = a[63:48] - b[63:48];
    if (line_difference != 0) begin
      return line_difference[15];
    end
    return a[47:36] < b[47:36];
  endfunction

  logic [15:0] arriving_line = '0;

  always @(posedge clk) begin
    int held [4];
    int best;
    if (rst_n) begin
      for (int t = 0; t < 4; t++) begin
        held[t] = queue[t].size();
      end
      best = -1;
      for (int t = 0; t < 4; t++) begin
        if (held[t] != 0 && (best < 0 || earlier_than(queue[t][0], queue[best][0]))) begin
          best = t;
        end
      end
      if (best >= 0) begin
        expected.push_back(queue[best].pop_front());
      end
      for (int t = 0; t < 4; t++) begin
        if (event_valid[t]) begin
          if (held[t] == 8) begin
            model_drops++;
            sticky[t] = 1'b1;
          end else begin
            queue[t].push_back({arriving_line, event_group[t], 2'(t), event_score[t], event_class[t],
                                event_region[t], 3'd0, sticky[t], event_flags[t]});
            sticky[t] = 1'b0;
          end
        end
      end
      dut_drops += int'(drops);
      fifo_writes += int'(written);
      fifo_drops += int'(dropped);
    end
  end

  // level model: an event that finds 256 events accepted and not yet taken is dropped
  int          level = 0;
  int          level_errors = 0;
  logic        drop_mark = 1'b0;
  logic        direct_outcome [$];
  longint      cycle_number = 0;
  int          take_count = 0;
  longint      first_take = 0;
  longint      last_take = 0;

  always @(posedge clk) begin
    logic accept;
    logic take;
    cycle_number++;
    take = evt_valid && evt_ready;
    if (!rst_n) begin
      level = 0;
      drop_mark = 1'b0;
    end else begin
      accept = fifo_valid && level < 256;
      if (written != accept || dropped != (fifo_valid && !accept)) begin
        level_errors++;
        if (level_errors <= 10) begin
          $error("level %0d: written %b dropped %b, expected written %b", level, written, dropped, accept);
        end
        errors++;
      end
      if (direct && fifo_valid) begin
        direct_outcome.push_back(written);
        if (written) begin
          expected.push_back({fifo_event[63:6], drop_mark, fifo_event[4:0]});
        end
      end

      // the first event stored after a drop at the full FIFO carries the mark in bit 5
      if (!direct && accept && drop_mark) begin
        for (int i = expected.size() - 1; i >= 0; i--) begin
          if (expected[i] == fifo_event) begin
            expected[i][5] = 1'b1;
            break;
          end
        end
      end
      if (fifo_valid) begin
        drop_mark = !accept;
      end
      level = level + int'(accept) - int'(take);
    end
    if (take) begin
      if (take_count == 0) begin
        first_take = cycle_number;
      end
      take_count++;
      last_take = cycle_number;
    end
  end

  // output: compare in order, and hold the word while it is not taken
  logic        waiting = 1'b0;
  logic [63:0] waiting_data;

  always @(posedge clk) begin
    if (waiting && (!evt_valid || evt_data != waiting_data)) begin
      $error("evt_data changed before it was taken");
      errors++;
    end
    waiting <= evt_valid && !evt_ready;
    waiting_data <= evt_data;
    if (evt_valid && evt_ready) begin
      received++;
      if (expected.size() == 0) begin
        $error("unexpected event 0x%016h", evt_data);
        errors++;
      end else begin
        if (evt_data != expected[0]) begin
          $error("event 0x%016h, expected 0x%016h", evt_data, expected[0]);
          errors++;
        end
        void'(expected.pop_front());
      end
    end
  end

  // pixels leave the distributor in raster order and come back as events a fixed time later
  logic [3:0]       delay_valid [LATENCY];
  logic [9:0]       delay_group [LATENCY];
  logic [15:0]      delay_line [LATENCY];

  // a line start is driven with group 0, so that the merger sees it one cycle before the line number steps, as from the capture
  task automatic cycle(input logic [3:0] defects, input logic [9:0] group, input logic first = 1'b0);
    logic [15:0] line;
    @(posedge clk);
    #1;
    line = first ? line_number + 16'd1 : line_number;
    line_number <= line;
    line_start <= first;
    for (int i = LATENCY - 1; i > 0; i--) begin
      delay_valid[i] = delay_valid[i - 1];
      delay_group[i] = delay_group[i - 1];
      delay_line[i] = delay_line[i - 1];
    end
    delay_valid[0] = defects;
    delay_group[0] = group;
    delay_line[0] = line;
    arriving_line <= delay_line[LATENCY - 1];
    event_valid <= delay_valid[LATENCY - 1];
    for (int t = 0; t < 4; t++) begin
      event_group[t] <= delay_group[LATENCY - 1];
      event_line_tag[t] <= delay_line[LATENCY - 1][1:0];
      event_score[t] <= 16'(random_number(65536));
      event_class[t] <= 8'(random_number(256));
      event_region[t] <= 4'(random_number(16));
      event_flags[t] <= 4'(random_number(16));
    end
  endtask

  task automatic line(input int groups, input int pattern, input int first_burst, input int burst_length, input int gap = GAP);
    logic [3:0] defects;
    for (int i = 0; i < groups; i++) begin
      case (pattern)
        0: defects = 4'(random_number(16)) & 4'(random_number(16)) & 4'(random_number(16));
        1: defects = (i >= first_burst && i < first_burst + burst_length) ? 4'b1111 : 4'b0000;
        2: defects = (i >= first_burst && i < first_burst + burst_length) ? 4'b0100 : 4'b0000;
        default: defects = (i >= first_burst && i < first_burst + burst_length) ? 4'(random_number(16)) : 4'b0001;
      endcase
      cycle(defects, 10'(i), i == 0);
    end
    repeat (gap) cycle(4'b0000, '0);
  endtask

  // one cycle of the FIFO's own tests
  int direct_number = 0;

  task automatic direct_cycle(input logic valid, input logic ready);
    @(posedge clk);
    #1;
    direct_valid <= valid;
    direct_event <= {32'(random_number(32'hFFFFFFFF)), 32'(direct_number)};
    evt_ready <= ready;
    direct_number += int'(valid);
  endtask

  task automatic drain();
    repeat (LATENCY + 300) cycle(4'b0000, '0);
  endtask

  initial begin
    #20ms;
    $error("watchdog");
    $display("UNIT FAIL");
    $finish;
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    random_state = seed;
    for (int i = 0; i < LATENCY; i++) begin
      delay_valid[i] = '0;
      delay_group[i] = '0;
      delay_line[i] = '0;
    end
    repeat (10) @(posedge clk);
    #1;
    rst_n <= 1'b1;

    // empty one-group lines up to line 0xFFFB, as the merger counts lines from the reset like the capture
    repeat (65532) line(1, 1, 0, 0, 0);

    // order across taps, lines and the line-number wrap; bursts that overflow the queues
    line(64, 0, 0, 0);
    line(1024, 1, 1000, 24);
    line(64, 1, 0, 40);
    line(80, 2, 5, 60);
    line(64, 3, 10, 30);
    line(48, 1, 10, 12);
    line(48, 1, 10, 9);
    for (int n = 0; n < 6; n++) begin
      line(32 + int'(random_number(64)), int'(random_number(4)), int'(random_number(20)), int'(random_number(40)));
    end

    // lines cut short after a few groups, so that queues hold events of four lines at once
    drain();
    for (int n = 0; n < 4; n++) begin
      line(3, 1, 0, 3, 1);
    end
    line(64, 0, 0, 0);
    drain();
    if (expected.size() != 0 || dut_drops != model_drops) begin
      $error("%0d events missing, %0d merger drops counted, %0d expected", expected.size(), dut_drops, model_drops);
      errors++;
    end
    $display("merger: %0d events out, %0d dropped in the merger", received, model_drops);

    // a receiver that stalls now and then
    for (int n = 0; n < 4; n++) begin
      fork
        line(200, 3, 20, 30);
        repeat (200) begin
          @(posedge clk);
          #1;
          evt_ready <= random_number(2) == 0;
        end
      join
      @(posedge clk);
      #1;
      evt_ready <= 1'b1;
      drain();
    end
    if (expected.size() != 0 || fifo_drops != 0) begin
      $error("stalled receiver: %0d events missing, %0d dropped", expected.size(), fifo_drops);
      errors++;
    end

    // capacity: 256 events counting the one on evt_data, the rest dropped and counted
    @(posedge clk);
    #1;
    evt_ready <= 1'b0;
    fifo_writes = 0;
    fifo_drops = 0;
    line(300, 2, 0, 300);
    drain();
    if (fifo_writes != 256 || fifo_drops != 44) begin
      $error("full event FIFO took %0d events and dropped %0d", fifo_writes, fifo_drops);
      errors++;
    end
    while (expected.size() > 256) begin
      void'(expected.pop_back());
    end
    @(posedge clk);
    #1;
    evt_ready <= 1'b1;
    drain();
    drain();
    if (expected.size() != 0) begin
      $error("%0d events of the full FIFO did not come out", expected.size());
      errors++;
    end
    $display("fifo: %0d taken when full, %0d dropped", fifo_writes, fifo_drops);

    // the FIFO's own tests, fed straight from the bench
    @(posedge clk);
    #1;
    direct <= 1'b1;

    // exactly 256 events with evt_ready low, counting the one on evt_data, and the 257th dropped
    direct_outcome.delete();
    fifo_drops = 0;
    for (int i = 0; i < 300; i++) begin
      direct_cycle(1'b1, 1'b0);
    end
    repeat (10) direct_cycle(1'b0, 1'b0);
    begin
      int first_dropped;
      int accepted;
      first_dropped = -1;
      accepted = 0;
      foreach (direct_outcome[i]) begin
        accepted += int'(direct_outcome[i]);
        if (!direct_outcome[i] && first_dropped < 0) begin
          first_dropped = i;
        end
      end
      if (accepted != 256 || first_dropped != 256 || fifo_drops != 44) begin
        $error("full FIFO: %0d accepted, first drop at event %0d, %0d counted by dropped", accepted, first_dropped, fifo_drops);
        errors++;
      end
      if (!evt_valid || evt_data != expected[0] || expected.size() != 256) begin
        $error("full FIFO: evt_valid %b with 0x%016h, %0d events held", evt_valid, evt_data, expected.size());
        errors++;
      end
      $display("capacity: %0d events held with evt_ready low, first drop at event %0d, %0d drops counted", accepted, first_dropped,
               fifo_drops);
    end

    // a take and a write in one cycle at a full FIFO: the write finds it full, one cycle later it fits
    direct_outcome.delete();
    direct_cycle(1'b1, 1'b1);
    direct_cycle(1'b1, 1'b0);
    direct_cycle(1'b1, 1'b0);
    direct_cycle(1'b0, 1'b0);
    if (direct_outcome.size() != 3 || direct_outcome[0] || !direct_outcome[1] || direct_outcome[2]) begin
      $error("take and write at a full FIFO: outcomes %p, expected dropped, written, dropped", direct_outcome);
      errors++;
    end

    // takes and writes in runs of cycles at a full FIFO
    for (int n = 0; n < 64; n++) begin
      direct_cycle(1'b1, random_number(4) != 0);
    end
    for (int n = 0; n < 300; n++) begin
      direct_cycle(1'b1, 1'b0);
    end
    direct_cycle(1'b0, 1'b0);
    if (expected.size() != 256 || level != 256) begin
      $error("after takes at a full FIFO: %0d events held, expected 256", expected.size());
      errors++;
    end

    // one event a cycle with evt_ready held high after filling
    take_count = 0;
    direct_cycle(1'b0, 1'b1);
    while (expected.size() != 0) begin
      direct_cycle(1'b0, 1'b1);
    end
    repeat (10) direct_cycle(1'b0, 1'b1);
    $display("drain after filling: %0d events in %0d cycles", take_count, last_take - first_take + 1);
    if (take_count != 256 || last_take - first_take + 1 != 256) begin
      $error("drain after filling: %0d events in %0d cycles, expected one a cycle", take_count, last_take - first_take + 1);
      errors++;
    end

    // fill again, then write and take every cycle
    for (int i = 0; i < 256; i++) begin
      direct_cycle(1'b1, 1'b0);
    end
    take_count = 0;
    fifo_drops = 0;
    for (int i = 0; i < 2000; i++) begin
      direct_cycle(1'b1, 1'b1);
    end
    direct_cycle(1'b0, 1'b1);
    $display("stream at a full FIFO: %0d events in %0d cycles, %0d dropped", take_count, last_take - first_take + 1, fifo_drops);
    if (take_count != last_take - first_take + 1 || take_count < 2000 || fifo_drops != 1) begin
      $error("stream at a full FIFO: %0d events in %0d cycles, %0d dropped", take_count, last_take - first_take + 1, fifo_drops);
      errors++;
    end
    while (expected.size() != 0) begin
      direct_cycle(1'b0, 1'b1);
    end

    // order under a receiver that stalls at random, at every write rate
    fifo_drops = 0;
    fifo_writes = 0;
    for (int part = 0; part < 12; part++) begin
      int write_percent;
      int ready_percent;
      write_percent = 30 + 10 * (part % 8);
      ready_percent = part < 4 ? 5 + 20 * part : 10 + random_number(90);
      for (int n = 0; n < 800; n++) begin
        direct_cycle(random_number(100) < write_percent, random_number(100) < ready_percent);
      end
    end
    while (expected.size() != 0) begin
      direct_cycle(1'b0, random_number(2) == 0);
    end
    repeat (10) direct_cycle(1'b0, 1'b1);
    $display("random receiver: %0d events written, %0d dropped", fifo_writes, fifo_drops);
    if (level != 0 || evt_valid) begin
      $error("random receiver: FIFO not empty at the end, level %0d", level);
      errors++;
    end

    $display("%0d events received, %0d errors", received, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
