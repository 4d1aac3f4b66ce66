`timescale 1ns/1ps

module tb_class_loop;

  parameter int UPDATE_INTERVAL = 1;

  localparam int CLASSES_USED = 8;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               mem_enable = 1'b0;
  logic               lp_valid = 1'b0;
  logic [7:0]         lp_class = '0;
  logic signed [10:0] lp_d0 = '0;
  logic signed [10:0] lp_d1 = '0;
  logic [3:0]         lp_k = 4'd4;
  logic [15:0]        lp_train = '0;
  logic               score_valid;
  logic [15:0]        score;
  logic [3:0]         score_flags;
  logic [7:0]         score_class;
  logic               cfg_req = 1'b0;
  logic               cfg_write = 1'b0;
  logic [7:0]         cfg_class = '0;
  logic [63:0]        cfg_wdata = '0;
  logic               cfg_ack;
  logic [63:0]        cfg_rdata;

  always #3.7035 clk = !clk;

  wdet_class_loop #(.UPDATE_INTERVAL(UPDATE_INTERVAL)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .mem_enable(mem_enable),
    .test_enable(1'b0),
    .lp_valid(lp_valid),
    .lp_class(lp_class),
    .lp_d0(lp_d0),
    .lp_d1(lp_d1),
    .lp_k(lp_k),
    .lp_train(lp_train),
    .score_valid(score_valid),
    .score(score),
    .score_flags(score_flags),
    .score_class(score_class),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_class(cfg_class),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata)
  );

  // behavioural model of the class loop, one call per rising edge
  typedef struct {
    bit          valid;
    bit          update;
    bit [7:0]    class_id;
    longint      d0;
    longint      d1;
    int          k;
    longint      train;
    bit          in_flight;
    bit          select_wb;
    bit          select_copy;
    bit [63:0]   memory_word;
    bit [63:0]   old_word;
    longint      g0;
    longint      g1;
    longint      s;
    bit [15:0]   score;
    bit          negative;
    bit          saturated;
    bit          pass;
    bit [63:0]   new_word;
  } entry_t;

  entry_t    stage [0:17];
  bit [63:0] memory [256];
  bit        memory_known [256];
  bit        wb_update;
  bit        wb_read;
  bit [7:0]  wb_class;
  bit [63:0] wb_data;
  bit [63:0] copy_data;
  bit [15:0] lfsr;
  bit        cfg_pending;
  bit [2:1]  cfg_answer;
  bit        port_b_valid;
  bit [63:0] port_b_data;
  bit        read_capture;

  bit        model_score_valid;
  bit [15:0] model_score;
  bit [3:0]  model_flags;
  bit [7:0]  model_class;
  bit        model_ack;
  bit [63:0] model_rdata;

  int errors = 0;
  bit pixels_only = 1'b0;
  int trace = 0;
  int scored = 0;
  int updates_started = 0;
  int updates_written = 0;
  int updates_dropped = 0;
  int forwarded_17 = 0;
  int forwarded_18 = 0;
  int blocked_count = 0;
  int clamped = 0;
  int config_in_traffic = 0;
  int updates_apart [1:2] = '{0, 0};
  int last_update = -100;
  int distance_seen [15:19];
  int last_seen [256];
  int cycle = 0;

  function automatic longint saturate(longint value, int bits);
    longint high = (64'sd1 <<< (bits - 1)) - 1;
    longint low = -(64'sd1 <<< (bits - 1));
    return (value > high) ? high : (value < low) ? low : value;
  endfunction

  function automatic longint field(bit [63:0] word, int index);
    return longint'($signed(word[16*index +: 16]));
  endfunction

  function automatic longint scale(longint p, int k);
    longint e = p * 256;
    longint t1 = e >>> k;
    longint t2 = t1 + (t1 >>> k);
    longint t3 = t2 + (t2 >>> (2 * k));
    longint t4 = t3 + (t3 >>> (4 * k));
    return e + t4;
  endfunction

  task automatic whiten(inout entry_t entry);
    longint p00 = field(entry.old_word, 0);
    longint p01 = field(entry.old_word, 1);
    longint p11 = field(entry.old_word, 2);
    entry.g0 = p00 * entry.d0 + p01 * entry.d1;
    entry.g1 = p01 * entry.d0 + p11 * entry.d1;
    entry.s = entry.d0 * entry.g0 + entry.d1 * entry.g1;
    entry.negative = entry.s < 0;
    entry.saturated = !entry.negative && (entry.s >>> 8) > 65535;
    entry.score = entry.negative ? 16'd0 : entry.saturated ? 16'hFFFF : 16'(entry.s >>> 8);
  endtask

  task automatic update_math(inout entry_t entry, input bit [15:0] dither_source);
    longint q = ((64'sd1 <<< entry.k) - 1) * 4096 + entry.s;
    longint ql = q - (q >>> entry.k);
    int lead = 0;
    longint qm;
    longint r;
    longint gs [2];
    longint a [3];
    longint c [3];
    longint old [3];
    longint u [3];
    longint rounded [3];
    for (int bit_index = 0; bit_index < 63; bit_index++) begin
      if (ql[bit_index]) lead = bit_index;
    end
    qm = (lead >= 15) ? (ql >>> (lead - 15)) : (ql <<< (15 - lead));
    r = (64'sd1 <<< 31) / qm;
    gs[0] = saturate(entry.g0, 22);
    gs[1] = saturate(entry.g1, 22);
    a[0] = gs[0] * gs[0];
    a[1] = gs[0] * gs[1];
    a[2] = gs[1] * gs[1];
    u[0] = longint'(dither_source[7:0]);
    u[1] = longint'(dither_source[11:4]);
    u[2] = longint'(dither_source[15:8]);
    for (int index = 0; index < 3; index++) begin
      c[index] = (saturate(a[index] >>> (lead - 6), 23) * r) >>> 14;
      old[index] = field(entry.old_word, index);
      rounded[index] = (scale(old[index], entry.k) - c[index] + u[index]) >>> 8;
      if (rounded[index] > 32767 || rounded[index] < -32767) clamped++;
      rounded[index] = (rounded[index] > 32767) ? 32767 : (rounded[index] < -32767) ? -32767 : rounded[index];
    end
    entry.pass = rounded[0] > 0 && rounded[2] > 0 && rounded[0] * rounded[2] > rounded[1] * rounded[1];
    entry.new_word = {(entry.old_word[63:48] == 16'hFFFF) ? 16'hFFFF : entry.old_word[63:48] + 16'd1,
                      16'(rounded[2]), 16'(rounded[1]), 16'(rounded[0])};
  endtask

  task automatic model_reset();
    for (int index = 0; index <= 17; index++) begin
      stage[index].valid = 1'b0;
      stage[index].update = 1'b0;
    end
    wb_update = 1'b0;
    wb_read = 1'b0;
    lfsr = 16'hACE1;
    cfg_pending = 1'b0;
    cfg_answer = '0;
    read_capture = 1'b0;
    model_score_valid = 1'b0;
    model_ack = 1'b0;
  endtask

  task automatic model_edge();
    entry_t next [0:17];
    bit commit;
    bit commit_write;
    bit commit_read;
    bit busy;
    bit blocked;
    bit forward_17;
    bit forward_18;
    bit decision;
    bit [63:0] stage1_word;
    bit        next_wb_update;
    bit        next_wb_read;
    bit [7:0]  next_wb_class;
    bit [63:0] next_wb_data;

    commit = cfg_pending && !stage[17].update;
    commit_write = commit && cfg_write;
    commit_read = commit && !cfg_write;
    busy = (cfg_pending && stage[17].update) || (UPDATE_INTERVAL == 2 && stage[6].update);
    if (commit && (stage[1].valid || stage[5].valid || stage[10].update)) config_in_traffic++;

    // stage 0
    blocked = 1'b0;
    for (int index = 1; index <= 16; index++) begin
      if (stage[index].update && stage[index].class_id == stage[0].class_id) blocked = 1'b1;
    end
    forward_17 = (stage[17].update && stage[17].class_id == stage[0].class_id)
              || (commit_write && cfg_class == stage[0].class_id);
    forward_18 = wb_update && wb_class == stage[0].class_id;

    // stage 1
    stage1_word = stage[1].select_wb ? wb_data : stage[1].select_copy ? copy_data : stage[1].memory_word;

    // stage 5
    decision = stage[5].update && !(commit_write && cfg_class == stage[5].class_id)
            && !stage[5].negative && longint'(stage[5].score) < stage[5].train && !busy;

    // stage 15
    if (stage[15].update) begin
      update_math(stage[15], lfsr);
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end

    // write-back register
    next_wb_update = stage[17].update || commit_write;
    next_wb_read = commit_read;
    next_wb_class = wb_class;
    next_wb_data = wb_data;
    if (stage[17].update) begin
      next_wb_class = stage[17].class_id;
      next_wb_data = stage[17].pass ? stage[17].new_word : stage[17].old_word;
      updates_written += stage[17].pass;
      updates_dropped += !stage[17].pass;
    end else if (commit) begin
      next_wb_class = cfg_class;
      if (commit_write) next_wb_data = cfg_wdata;
    end

    // the memories at this edge
    port_b_valid = 1'b0;
    if (mem_enable && wb_read) begin
      port_b_data = memory[wb_class];
    end
    model_rdata = read_capture ? port_b_data : model_rdata;
    read_capture = wb_read;
    if (mem_enable && wb_update) begin
      memory[wb_class] = wb_data;
      memory_known[wb_class] = 1'b1;
    end

    // outputs
    model_score_valid = stage[5].valid;
    model_score = stage[5].score;
    model_flags = {stage[5].saturated, stage[5].negative, decision, stage[5].in_flight};
    model_class = stage[5].class_id;
    model_ack = cfg_answer[2];
    cfg_answer = {cfg_answer[1], commit};
    cfg_pending = cfg_req || (cfg_pending && !commit);

    // advance
    for (int index = 2; index <= 17; index++) begin
      next[index] = stage[index-1];
      next[index].update = stage[index-1].update && !(commit_write && cfg_class == stage[index-1].class_id);
    end
    next[2].old_word = stage1_word;
    whiten(next[2]);
    next[6].update = decision;
    next[1] = stage[0];
    next[1].update = stage[0].valid && !blocked;
    next[1].in_flight = blocked || forward_17 || forward_18;
    next[1].select_wb = forward_17;
    next[1].select_copy = forward_18;
    next[1].memory_word = memory[stage[0].class_id];
    if (stage[0].valid) begin
      if (blocked) blocked_count++;
      if (forward_17) forwarded_17++;
      if (forward_18) forwarded_18++;
    end
    if (decision) begin
      updates_started++;
      if (cycle - last_update <= 2) updates_apart[cycle - last_update]++;
      last_update = cycle;
    end
    for (int index = 1; index <= 17; index++) stage[index] = next[index];
    wb_update = next_wb_update;
    wb_read = next_wb_read;
    copy_data = wb_data;
    wb_class = next_wb_class;
    wb_data = next_wb_data;

    stage[0].valid = lp_valid;
    stage[0].class_id = lp_class;
    stage[0].d0 = longint'(lp_d0);
    stage[0].d1 = longint'(lp_d1);
    stage[0].k = int'(lp_k);
    stage[0].train = longint'(lp_train);
    stage[0].update = 1'b0;
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      model_reset();
    end else begin
      model_edge();
    end
  end

  // compare after every edge
  always @(negedge clk) begin
    if (rst_n) begin
      if (score_valid !== model_score_valid) begin
        errors++;
        $error("cycle %0d: score_valid %b, model %b", cycle, score_valid, model_score_valid);
      end else if (score_valid && {score, score_flags, score_class} !== {model_score, model_flags, model_class}) begin
        errors++;
        $error("cycle %0d: class %02x score %04x flags %b, model class %02x score %04x flags %b",
               cycle, score_class, score, score_flags, model_class, model_score, model_flags);
      end
      if (score_valid) scored++;
      if (score_valid && trace != 0) $fdisplay(trace, "score %0d %0d %0d", score_class, score, score_flags);
      if (cfg_ack !== model_ack) begin
        errors++;
        $error("cycle %0d: cfg_ack %b, model %b", cycle, cfg_ack, model_ack);
      end else if (cfg_ack && !cfg_write && cfg_rdata !== model_rdata) begin
        errors++;
        $error("cycle %0d: cfg_rdata %016x, model %016x", cycle, cfg_rdata, model_rdata);
      end
    end
    cycle++;
  end

  // stimulus
  int random_state = 1;
  int config_gap = 0;
  int forced_k = 0;

  function automatic int next_random(int range);
    random_state = random_state * 1103515245 + 12345;
    return int'((unsigned'(random_state) >> 8) % unsigned'(range));
  endfunction

  function automatic bit [63:0] random_entry();
    int p00 = 1024 + next_random(8192);
    int p11 = 1024 + next_random(8192);
    int p01 = next_random(2 * 900) - 900;
    return {16'(next_random(65536)), 16'(p11), 16'(p01), 16'(p00)};
  endfunction

  task automatic idle();
    @(negedge clk);
    lp_valid = 1'b0;
    cfg_req = 1'b0;
  endtask

  task automatic start_config(input bit write, input bit [7:0] class_id, input bit [63:0] data);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_class = class_id;
    cfg_wdata = data;
  endtask

  // one pixel per call; config requests start in traffic when none is outstanding
  task automatic pixel(input bit [7:0] class_id, input int d_range, input bit [15:0] train);
    @(negedge clk);
    cfg_req = 1'b0;
    if (config_gap > 0) begin
      config_gap--;
    end else if (!pixels_only && next_random(40) == 0) begin
      start_config(next_random(2) == 0, 8'(next_random(CLASSES_USED)), random_entry());
      config_gap = 20;
    end
    lp_valid = 1'b1;
    lp_class = class_id;
    lp_d0 = 11'(next_random(2 * d_range + 1) - d_range);
    lp_d1 = 11'(next_random(2 * d_range + 1) - d_range);
    lp_k = (forced_k != 0) ? 4'(forced_k) : 4'(3 + next_random(6));
    lp_train = train;
    if (trace != 0) $fdisplay(trace, "pixel %0d %0d %0d %0d %0d %0d", cycle, class_id, lp_k, lp_train, lp_d0, lp_d1);
    if (last_seen[class_id] >= 0 && cycle - last_seen[class_id] >= 15 && cycle - last_seen[class_id] <= 19) begin
      distance_seen[cycle - last_seen[class_id]]++;
    end
    last_seen[class_id] = cycle;
  endtask

  task automatic gap(input int cycles);
    repeat (cycles) idle();
  endtask

  task automatic config_access(input bit write, input bit [7:0] class_id, input bit [63:0] data);
    @(negedge clk);
    lp_valid = 1'b0;
    start_config(write, class_id, data);
    @(negedge clk);
    cfg_req = 1'b0;
    while (!cfg_ack) @(negedge clk);
  endtask

  task automatic pixel_reset();
    @(negedge clk);
    lp_valid = 1'b0;
    mem_enable = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    mem_enable = 1'b1;
    config_gap = 0;
  endtask

  // the shared units at UPDATE_INTERVAL = 2 assume that no two neighbouring stages hold an update
  always @(posedge clk) begin
    if (UPDATE_INTERVAL == 2 && rst_n) begin
      assert (!(|(dut.update[16:7] & dut.update[15:6])))
        else $error("updates in neighbouring stages share a unit");
    end
  end

  function automatic bit [15:0] random_train();
    case (next_random(4))
      0: return 16'h00C0;
      1: return 16'hFFFF;
      2: return 16'(next_random(65536));
      default: return 16'h4000;
    endcase
  endfunction

  initial begin
    for (int index = 0; index < 256; index++) last_seen[index] = -100;
    for (int index = 15; index <= 19; index++) distance_seen[index] = 0;
    void'($value$plusargs("seed=%d", random_state));
    pixels_only = $test$plusargs("pixels_only");
    if ($test$plusargs("trace")) trace = $fopen("class_loop_trace.txt", "w");
    model_reset();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    mem_enable = 1'b1;

    // load the classes
    for (int index = 0; index < CLASSES_USED; index++) begin
      config_access(1'b1, 8'(index), random_entry());
    end
    config_access(1'b1, 8'd7, {16'hFFFE, 16'd4096, 16'd0, 16'd4096});
    config_access(1'b1, 8'd6, {16'd0, 16'd100, 16'sd2000, 16'd100});
    for (int index = 0; index < CLASSES_USED; index++) begin
      config_access(1'b0, 8'(index), '0);
    end
    config_gap = 1000000;
    if (trace != 0) begin
      for (int index = 0; index < CLASSES_USED; index++) $fdisplay(trace, "entry %0d %0d", index, memory[index]);
    end

    // one class in a run
    repeat (60) pixel(8'd0, 3, 16'hFFFF);
    gap(20);

    // recurrence at distances 15 to 19, fillers of other classes
    for (int round = 0; round < 6; round++) begin
      for (int distance = 15; distance <= 19; distance++) begin
        pixel(8'd1, 4, 16'hFFFF);
        for (int filler = 1; filler < distance; filler++) pixel(8'(2 + filler % 3), 4, 16'h00C0);
      end
      for (int distance = 15; distance <= 19; distance++) begin
        pixel(8'd1, 4, 16'hFFFF);
        gap(distance - 1);
      end
    end

    // alternating classes, then zero differences until the entries clamp
    repeat (80) begin
      pixel(8'd2, 2, 16'hFFFF);
      pixel(8'd3, 2, 16'hFFFF);
    end
    forced_k = 3;
    repeat (400) pixel(8'd7, 0, 16'hFFFF);
    forced_k = 0;

    // an indefinite entry scores negative and never trains
    repeat (40) pixel(8'd6, 200, 16'hFFFF);
    repeat (40) pixel(8'(next_random(CLASSES_USED)), 1023, 16'hFFFF);

    // random traffic with configuration accesses
    config_gap = 0;
    for (int index = 0; index < 3000; index++) begin
      if (next_random(10) == 0) begin
        idle();
      end else if (next_random(3) == 0) begin
        pixel(8'(next_random(2)), 1 + next_random(6), random_train());
      end else begin
        pixel(8'(next_random(CLASSES_USED)), 1 + next_random(next_random(4) == 0 ? 1023 : 12), random_train());
      end
      if (index == 1500 && !pixels_only) pixel_reset();
    end
    config_gap = 1000000;
    gap(40);

    // read back every class
    for (int index = 0; index < CLASSES_USED; index++) begin
      config_access(1'b0, 8'(index), '0);
      if (cfg_rdata !== memory[index]) begin
        errors++;
        $error("class %02x reads %016x, model %016x", index, cfg_rdata, memory[index]);
      end
    end
    gap(4);

    $display("pixels scored %0d, updates started %0d, written %0d, dropped %0d, clamped values %0d",
             scored, updates_started, updates_written, updates_dropped, clamped);
    $display("blocked %0d, forwarded from stage 17 %0d, from stage 18 %0d, configuration commits in traffic %0d",
             blocked_count, forwarded_17, forwarded_18, config_in_traffic);
    $display("recurrences at distance 15..19: %0d %0d %0d %0d %0d",
             distance_seen[15], distance_seen[16], distance_seen[17], distance_seen[18], distance_seen[19]);
    $display("updates started one cycle apart %0d, two cycles apart %0d", updates_apart[1], updates_apart[2]);

    // the shared datapath passes a unit from one update to the next when they start two cycles apart
    if (UPDATE_INTERVAL == 2 && updates_apart[2] == 0) begin
      errors++;
      $error("no two updates started two cycles apart");
    end

    if (errors == 0) begin
      $display("class loop bench passed, UPDATE_INTERVAL %0d", UPDATE_INTERVAL);
    end else begin
      $fatal(1, "class loop bench failed with %0d errors", errors);
    end
    $finish;
  end

endmodule
