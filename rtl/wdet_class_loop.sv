module wdet_class_loop #(
  parameter int UPDATE_INTERVAL = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               mem_enable,
  input  logic               test_enable,
  input  logic               lp_valid,
  input  logic [7:0]         lp_class,
  input  logic signed [10:0] lp_d0,
  input  logic signed [10:0] lp_d1,
  input  logic [3:0]         lp_k,
  input  logic [15:0]        lp_train,
  output logic               score_valid,
  output logic [15:0]        score,
  output logic [3:0]         score_flags,
  output logic [7:0]         score_class,
  input  logic               cfg_req,
  input  logic               cfg_write,
  input  logic [7:0]         cfg_class,
  input  logic [63:0]        cfg_wdata,
  output logic               cfg_ack,
  output logic [63:0]        cfg_rdata
);

  logic [5:0]         valid;
  logic [17:1]        update;
  logic [7:0]         class_id [0:17];
  logic [3:0]         k [0:5];
  logic [15:0]        train [0:5];
  logic signed [10:0] d0 [0:2];
  logic signed [10:0] d1 [0:2];
  logic [5:1]         in_flight;
  logic [17:6]        stage_clk;
  logic [17:6]        stage_enable;

  // stage 0 registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid[0] <= 1'b0;
    end else begin
      valid[0] <= lp_valid;
    end
  end

  always_ff @(posedge clk) begin
    class_id[0] <= lp_class;
    d0[0] <= lp_d0;
    d1[0] <= lp_d1;
    k[0] <= lp_k;
    train[0] <= lp_train;
  end

  // configuration access
  logic cfg_pending;
  logic commit;
  logic commit_write;
  logic commit_read;
  logic cfg_waiting;
  logic [2:1] cfg_answer;
  logic [16:1] cleared;

  assign commit = cfg_pending && !update[17];
  assign commit_write = commit && cfg_write;
  assign commit_read = commit && !cfg_write;
  assign cfg_waiting = cfg_pending && update[17];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_pending <= 1'b0;
      cfg_answer <= '0;
      cfg_ack <= 1'b0;
    end else begin
      cfg_pending <= cfg_req || (cfg_pending && !commit);
      cfg_answer <= {cfg_answer[1], commit};
      cfg_ack <= cfg_answer[2];
    end
  end

  // a configuration write cancels every update of its class in the loop
  for (genvar stage = 1; stage <= 16; stage++) begin : clear_gen
    assign cleared[stage] = commit_write && (cfg_class == class_id[stage]);
  end

  // write-back register and its one-cycle copy
  logic        wb_update;
  logic        wb_write;
  logic        wb_read;
  logic [7:0]  wb_class;
  logic [63:0] wb_data;
  logic [63:0] copy_data;
  logic        read_capture;
  logic [63:0] stage17_entry;
  logic        stage17_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_update <= 1'b0;
      wb_write <= 1'b0;
      wb_read <= 1'b0;
      read_capture <= 1'b0;
    end else begin
      wb_update <= update[17] || commit_write;
      wb_write <= (update[17] && stage17_pass) || commit_write;
      wb_read <= commit_read;
      read_capture <= wb_read;
    end
  end

  always_ff @(posedge clk) begin
    if (update[17] || commit) begin
      wb_class <= commit ? cfg_class : class_id[17];
    end
    if (update[17] || commit_write) begin
      wb_data <= commit_write ? cfg_wdata : stage17_entry;
    end
    if (wb_write) begin
      copy_data <= wb_data;
    end
  end

  // class memories, word {p01, p00} and word {count, p11}
  logic        read_enable;
  logic        suppress;
  logic        port_b_enable;
  logic [31:0] read_low;
  logic [31:0] read_high;
  logic [31:0] port_b_low;
  logic [31:0] port_b_high;

  // a read on the edge that writes the same class returns undefined data, so it takes the copy instead
  assign suppress = wb_write && (wb_class == class_id[0]);
  assign read_enable = mem_enable && valid[0] && !suppress;
  assign port_b_enable = mem_enable && (wb_write || wb_read);

  wdet_sram_2p u_store_low (
    .clk(clk),
    .a_en(read_enable),
    .a_addr(class_id[0]),
    .a_rdata(read_low),
    .b_en(port_b_enable),
    .b_write(wb_write),
    .b_addr(wb_class),
    .b_wdata(wb_data[31:0]),
    .b_rdata(port_b_low)
  );

  wdet_sram_2p u_store_high (
    .clk(clk),
    .a_en(read_enable),
    .a_addr(class_id[0]),
    .a_rdata(read_high),
    .b_en(port_b_enable),
    .b_write(wb_write),
    .b_addr(wb_class),
    .b_wdata(wb_data[63:32]),
    .b_rdata(port_b_high)
  );

  always_ff @(posedge clk) begin
    if (read_capture) begin
      cfg_rdata <= {port_b_high, port_b_low};
    end
  end

  // stage 0: tag compare against stages 1 to 18
  logic [16:1] blocking;
  logic        blocked;
  logic        forward_wb;
  logic        forward_copy;
  logic        forwarded;
  logic        select_wb;
  logic        select_copy;

  for (genvar stage = 1; stage <= 16; stage++) begin : tag_gen
    assign blocking[stage] = update[stage] && (class_id[stage] == class_id[0]);
  end

  assign blocked = |blocking;
  assign forward_wb = (update[17] && (class_id[17] == class_id[0])) || (commit_write && (cfg_class == class_id[0]));
  assign forward_copy = wb_update && (wb_class == class_id[0]);
  assign forwarded = forward_wb || forward_copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid[1] <= 1'b0;
      update[1] <= 1'b0;
    end else begin
      valid[1] <= valid[0];
      update[1] <= valid[0] && !blocked;
    end
  end

  always_ff @(posedge clk) begin
    class_id[1] <= class_id[0];
    k[1] <= k[0];
    train[1] <= train[0];
    d0[1] <= d0[0];
    d1[1] <= d1[0];
    in_flight[1] <= blocked || forwarded;
    select_wb <= forward_wb;
    select_copy <= suppress;
  end

  // stage 1: bypass multiplexer ahead of the memory word, newer source first
  logic        use_wb;
  logic        use_copy;
  logic [63:0] entry;
  logic signed [15:0] p00 [2:5];
  logic signed [15:0] p01 [2:5];
  logic signed [15:0] p11 [2:5];
  logic [15:0]        count [2:5];

  // a forwarded update that failed the positive-definite test was not written, so the memory still holds it
  assign use_wb = select_wb && wb_write;
  assign use_copy = select_copy && !use_wb;
  assign entry = use_wb ? wb_data : use_copy ? copy_data : {read_high, read_low};

  always_ff @(posedge clk) begin
    p00[2] <= entry[15:0];
    p01[2] <= entry[31:16];
    p11[2] <= entry[47:32];
    count[2] <= entry[63:48];
    d0[2] <= d0[1];
    d1[2] <= d1[1];
  end

  // stages 1 to 5: control and old entries
  for (genvar stage = 2; stage <= 5; stage++) begin : score_stage_gen
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid[stage] <= 1'b0;
        update[stage] <= 1'b0;
      end else begin
        valid[stage] <= valid[stage-1];
        update[stage] <= update[stage-1] && !cleared[stage-1];
      end
    end

    always_ff @(posedge clk) begin
      class_id[stage] <= class_id[stage-1];
      k[stage] <= k[stage-1];
      train[stage] <= train[stage-1];
      in_flight[stage] <= in_flight[stage-1];
    end

    if (stage >= 3) begin : entry_gen
      always_ff @(posedge clk) begin
        p00[stage] <= p00[stage-1];
        p01[stage] <= p01[stage-1];
        p11[stage] <= p11[stage-1];
        count[stage] <= count[stage-1];
      end
    end
  end

  // stages 2 to 5: g, S and score
  logic [15:0]        stage5_score;
  logic               stage5_negative;
  logic               stage5_saturated;
  logic               stage5_below_train;
  logic [23:0]        stage5_s_low;
  logic signed [21:0] stage5_gs0;
  logic signed [21:0] stage5_gs1;

  wdet_whiten_score u_score (
    .clk(clk),
    .stage2_p00(p00[2]),
    .stage2_p01(p01[2]),
    .stage2_p11(p11[2]),
    .stage2_d0(d0[2]),
    .stage2_d1(d1[2]),
    .stage5_train(train[5]),
    .stage5_score(stage5_score),
    .stage5_negative(stage5_negative),
    .stage5_saturated(stage5_saturated),
    .stage5_below_train(stage5_below_train),
    .stage5_s_low(stage5_s_low),
    .stage5_gs0(stage5_gs0),
    .stage5_gs1(stage5_gs1)
  );

  // end of stage 5: update decision
  logic busy;
  logic decision;

  if (UPDATE_INTERVAL == 2) begin : interval2_gen
    assign busy = cfg_waiting || update[6];
  end else begin : interval1_gen
    assign busy = cfg_waiting;
  end

  assign decision = update[5] && !cleared[5] && stage5_below_train && !busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_valid <= 1'b0;
    end else begin
      score_valid <= valid[5];
    end
  end

  always_ff @(posedge clk) begin
    score <= stage5_score;
    score_flags <= {stage5_saturated, stage5_negative, decision, in_flight[5]};
    score_class <= class_id[5];
  end

  // stages 6 to 17 hold data only while an update is in flight
  assign stage_enable[6] = decision;
  assign stage_enable[17:7] = update[16:6];

  for (genvar stage = 6; stage <= 17; stage++) begin : gate_gen
    wdet_clock_gate u_gate (
      .clk(clk),
      .enable(stage_enable[stage]),
      .test_enable(test_enable),
      .gated_clk(stage_clk[stage])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update[6] <= 1'b0;
    end else begin
      update[6] <= decision;
    end
  end

  for (genvar stage = 7; stage <= 17; stage++) begin : update_stage_gen
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        update[stage] <= 1'b0;
      end else begin
        update[stage] <= update[stage-1] && !cleared[stage-1];
      end
    end
  end

  // classes of the updates in flight, for the tag compare
  for (genvar stage = 6; stage <= 17; stage++) begin : class_gen
    logic [7:0] class_held;

    always_ff @(posedge stage_clk[stage]) begin
      class_held <= class_id[stage-1];
    end

    assign class_id[stage] = class_held;
  end

  // stages 6 to 17: Sherman-Morrison update
  wdet_update #(
    .UPDATE_INTERVAL(UPDATE_INTERVAL)
  ) u_update (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .stage_clk(stage_clk),
    .stage_update(update[16:6]),
    .stage5_s_low(stage5_s_low),
    .stage5_gs0(stage5_gs0),
    .stage5_gs1(stage5_gs1),
    .stage5_k(k[5]),
    .stage5_p00(p00[5]),
    .stage5_p01(p01[5]),
    .stage5_p11(p11[5]),
    .stage5_count(count[5]),
    .stage17_entry(stage17_entry),
    .stage17_pass(stage17_pass)
  );

endmodule
