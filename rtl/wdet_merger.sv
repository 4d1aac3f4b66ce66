module wdet_merger (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic [3:0]       event_valid,
  input  logic [3:0][15:0] event_score,
  input  logic [3:0][7:0]  event_class,
  input  logic [3:0][3:0]  event_region,
  input  logic [3:0][3:0]  event_flags,
  input  logic [3:0][9:0]  event_group,
  input  logic [3:0][1:0]  event_line_tag,
  input  logic             line_start,
  output logic             out_valid,
  output logic [63:0]      out_event,
  output logic [2:0]       drops
);

  localparam int DEPTH = 8;
  localparam int LINE_BITS = 6;
  localparam int LINE_DELAY = 19;
  localparam int WIDTH = LINE_BITS + 43;

  logic [3:0][DEPTH-1:0][WIDTH-1:0] entry;
  logic [3:0][WIDTH-1:0]            arriving;
  logic [3:0][3:0]                  count;
  logic [3:0]                       sticky;
  logic [3:0]                       full;
  logic [3:0]                       push;
  logic [3:0]                       drop;
  logic [3:0]                       pop;
  logic [3:0]                       head_valid;
  logic [3:0][LINE_BITS-1:0]        head_line;
  logic [3:0][9:0]                  head_group;
  logic [3:0][DEPTH-1:0]            load_new;
  logic [3:0][DEPTH-1:0]            shift;
  logic [3:0][DEPTH-1:0]            take_arriving;
  logic [3:0][DEPTH-1:0]            entry_clk;
  logic [3:0][3:0][LINE_BITS-1:0]   line_difference;
  logic [3:0][3:0]                  earlier;
  logic [15:LINE_BITS]              line_below;
  logic [3:0][15:LINE_BITS]         head_upper;
  logic [WIDTH-1:0]                 winner;
  logic [1:0]                       winner_tap;
  logic [15:LINE_BITS]              winner_upper;
  logic [LINE_DELAY-1:0]            start_delay;
  logic [15:0]                      event_line;

  // line of the events arriving now: a line start at the capture reaches the merger with its group 0 twenty cycles
  // later (3 in the capture and distributor, 17 in the partition), the last of them in event_line itself
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay <= '0;
      event_line <= '1;
    end else begin
      start_delay <= {start_delay[LINE_DELAY-2:0], line_start};
      event_line <= event_line + 16'(start_delay[LINE_DELAY-1]);
    end
  end

  // arrivals: an event that finds its queue full at the start of the cycle is dropped
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      full[t] = count[t] == 4'(DEPTH);
      push[t] = event_valid[t] & !full[t];
      drop[t] = event_valid[t] & full[t];
      arriving[t] = {event_line[LINE_BITS-1:0], event_group[t], event_score[t], event_class[t], event_region[t], sticky[t], event_flags[t]};
    end
  end

  // the partition's line tag must agree with event_line, or the line start delay no longer matches its latency.
  // The check starts with the first reset that lasts 8 cycles, because from a random start state the reset
  // synchronizers pass a few cycles of their own contents, and the partitions may hold any events meanwhile.
  int unsigned reset_length = 0;
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_length <= rst_n ? 0 : reset_length + 1;
    if (!rst_n && reset_length >= 7) begin
      reset_seen <= 1'b1;
    end
    for (int t = 0; t < 4; t++) begin
      assert (!reset_seen || !rst_n || $isunknown({event_valid[t], event_line_tag[t]}) || !event_valid[t] || event_line_tag[t] == event_line[1:0])
        else $error("wdet_merger: tap %0d event with line tag %0d, expected %0d", t, event_line_tag[t], event_line[1:0]);
    end
  end

  // queue storage shifts towards the head; each word has its own clock gate
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      for (int i = 0; i < DEPTH; i++) begin
        load_new[t][i] = push[t] & (pop[t] ? count[t] == 4'(i + 1) : count[t] == 4'(i));
        shift[t][i] = (i < DEPTH - 1) && pop[t] && count[t] > 4'(i + 1);
      end
    end
  end

  // a written word takes the arriving event when it is at or past the tail, so that its data
  // select does not wait for the head order
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      for (int i = 0; i < DEPTH; i++) begin
        take_arriving[t][i] = count[t] <= 4'(i + 1);
      end
    end
  end

  for (genvar t = 0; t < 4; t++) begin : g_queue
    for (genvar i = 0; i < DEPTH; i++) begin : g_word
      logic [WIDTH-1:0] word;

      wdet_clock_gate word_gate (
        .clk(clk),
        .enable(load_new[t][i] | shift[t][i]),
        .test_enable(test_enable),
        .gated_clk(entry_clk[t][i])
      );

      if (i == DEPTH - 1) begin : g_last
        always_ff @(posedge entry_clk[t][i]) begin
          word <= arriving[t];
        end
      end else begin : g_inner
        always_ff @(posedge entry_clk[t][i]) begin
          word <= take_arriving[t][i] ? arriving[t] : entry[t][i + 1];
        end
      end

      assign entry[t][i] = word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      sticky <= '0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        count[t] <= count[t] + 4'(push[t]) - 4'(pop[t]);
        sticky[t] <= drop[t] | (sticky[t] & !push[t]);
      end
    end
  end

  // head order: line modulo 2^6 (queued events are at most 31 lines apart), then group, then tap
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      head_valid[t] = count[t] != 4'd0;
      head_line[t] = entry[t][0][WIDTH-1:WIDTH-LINE_BITS];
      head_group[t] = entry[t][0][WIDTH-LINE_BITS-1:WIDTH-LINE_BITS-10];
    end
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        line_difference[a][b] = head_line[a] - head_line[b];
        earlier[a][b] = line_difference[a][b][LINE_BITS-1] | (head_line[a] == head_line[b] && head_group[a] < head_group[b]);
      end
    end
    for (int t = 0; t < 4; t++) begin
      pop[t] = head_valid[t];
      for (int u = 0; u < 4; u++) begin
        if (u < t) begin
          pop[t] = pop[t] & (!head_valid[u] | earlier[t][u]);
        end else if (u > t) begin
          pop[t] = pop[t] & (!head_valid[u] | !earlier[u][t]);
        end
      end
    end
  end

  // each head's upper line bits come from the count, at most 31 lines on, and are formed ahead of the
  // choice so that only the select follows the head order
  assign line_below = event_line[15:LINE_BITS] - 1'b1;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      head_upper[t] = head_line[t] > event_line[LINE_BITS-1:0] ? line_below : event_line[15:LINE_BITS];
    end
  end

  always_comb begin
    winner = '0;
    winner_tap = 2'd0;
    winner_upper = '0;
    for (int t = 0; t < 4; t++) begin
      if (pop[t]) begin
        winner = winner | entry[t][0];
        winner_tap = winner_tap | 2'(t);
        winner_upper = winner_upper | head_upper[t];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      drops <= '0;
    end else begin
      out_valid <= |pop;
      drops <= 3'(drop[0]) + 3'(drop[1]) + 3'(drop[2]) + 3'(drop[3]);
    end
  end

  always_ff @(posedge clk) begin
    out_event <= {winner_upper, winner[WIDTH-1:33], winner_tap, winner[32:17], winner[16:9], winner[8:5], 3'd0, winner[4:0]};
  end

endmodule
