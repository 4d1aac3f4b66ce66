`timescale 1ns / 1ps

module tb_events;

  localparam int LATENCY = 20;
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
  logic             merged_valid;
  logic [63:0]      merged_event;
  logic [2:0]       drops;
  logic             written;
  logic             dropped;
  logic             evt_valid;
  logic [63:0]      evt_data;
  logic             evt_ready = 1'b1;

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
    .line_number(line_number),
    .out_valid(merged_valid),
    .out_event(merged_event),
    .drops(drops)
  );

  wdet_event_fifo u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .memory_enable(rst_n),
    .in_valid(merged_valid),
    .in_event(merged_event),
    .written(written),
    .dropped(dropped),
    .evt_valid(evt_valid),
    .evt_data(evt_data),
    .evt_ready(evt_ready)
  );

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

  function automatic logic [15:0] full_line(logic [1:0] tag);
    logic [15:0] line;
    line = line_number;
    while (line[1:0] != tag) begin
      line = line - 16'd1;
    end
    return line;
  endfunction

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
            queue[t].push_back({full_line(event_line_tag[t]), event_group[t], 2'(t), event_score[t], event_class[t],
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
  logic [1:0]       delay_tag [LATENCY];

  task automatic cycle(input logic [3:0] defects, input logic [9:0] group);
    @(posedge clk);
    #1;
    for (int i = LATENCY - 1; i > 0; i--) begin
      delay_valid[i] = delay_valid[i - 1];
      delay_group[i] = delay_group[i - 1];
      delay_tag[i] = delay_tag[i - 1];
    end
    delay_valid[0] = defects;
    delay_group[0] = group;
    delay_tag[0] = line_number[1:0];
    event_valid <= delay_valid[LATENCY - 1];
    for (int t = 0; t < 4; t++) begin
      event_group[t] <= delay_group[LATENCY - 1];
      event_line_tag[t] <= delay_tag[LATENCY - 1];
      event_score[t] <= 16'(random_number(65536));
      event_class[t] <= 8'(random_number(256));
      event_region[t] <= 4'(random_number(16));
      event_flags[t] <= 4'(random_number(16));
    end
  endtask

  task automatic line(input int groups, input int pattern, input int first_burst, input int burst_length, input int gap = GAP);
    logic [3:0] defects;
    @(posedge clk);
    #1;
    line_number <= line_number + 16'd1;
    for (int i = 0; i < groups; i++) begin
      case (pattern)
        0: defects = 4'(random_number(16)) & 4'(random_number(16)) & 4'(random_number(16));
        1: defects = (i >= first_burst && i < first_burst + burst_length) ? 4'b1111 : 4'b0000;
        2: defects = (i >= first_burst && i < first_burst + burst_length) ? 4'b0100 : 4'b0000;
        default: defects = (i >= first_burst && i < first_burst + burst_length) ? 4'(random_number(16)) : 4'b0001;
      endcase
      cycle(defects, 10'(i));
    end
    repeat (gap - 1) cycle(4'b0000, '0);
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
      delay_tag[i] = '0;
    end
    line_number = 16'hFFFB;
    repeat (10) @(posedge clk);
    #1;
    rst_n <= 1'b1;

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

    $display("%0d events received, %0d errors", received, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
