module wdet_tap_config #(
  parameter int FLAT_STAGE = 8,
  parameter int LOOP_STAGE = 9,
  parameter int THRESH_STAGE = 15
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,
  input  logic                    request,
  input  logic                    write,
  input  logic [8:0]              address,
  input  logic [63:0]             write_data,
  input  logic [THRESH_STAGE-1:1] line_start_stage,
  output logic                    loop_request,
  output logic                    loop_write,
  output logic [7:0]              loop_class,
  output logic [63:0]             loop_write_data,
  input  logic                    loop_ack,
  input  logic [63:0]             loop_read_data,
  output logic                    cfg_ack,
  output logic [63:0]             cfg_rdata,
  output logic [7:0]              flat,
  output logic [3:0]              k,
  output logic [15:0]             train,
  output logic [15:0][15:0]       thresholds
);

  localparam logic [4:0] K_INDEX = 5'd16;
  localparam logic [4:0] TRAIN_INDEX = 5'd17;
  localparam logic [4:0] FLAT_INDEX = 5'd18;
  localparam int FLAT_DELAY = FLAT_STAGE - 3;
  localparam int LOOP_DELAY = LOOP_STAGE - 3;
  localparam int THRESH_DELAY = THRESH_STAGE - 3;
  localparam int AGE_BITS = $clog2(THRESH_DELAY + 1);

  logic                setting_write;
  logic                setting_read;
  logic                write_active;
  logic [AGE_BITS-1:0] write_age;
  logic [AGE_BITS-1:0] write_delay;
  logic                land;
  logic [15:0]         setting_value;
  logic [15:0][15:0]   thresh_shadow;
  logic [15:0]         thresh_clk;
  logic [3:0]          k_shadow;
  logic [15:0]         train_shadow;
  logic                train_shadow_clk;
  logic [7:0]          flat_shadow;
  logic                train_clk;
  logic                thresholds_clk;
  logic                reset_load;

  // class entries go to the loop
  assign loop_request = request && !address[8];
  assign loop_write = write;
  assign loop_class = address[7:0];
  assign loop_write_data = write_data;

  // A setting write lands in its shadow one edge before a line start that came to the pins with
  // cfg_req would load it into the in-effect copy, which that line start does on leaving the stage
  // before the setting's own (it stands at stage 1 in the request's cycle). That line start and
  // every later one take the whole write, every earlier one none of it, however close they come.
  assign setting_write = request && address[8] && write;
  assign setting_read = request && address[8] && !write;

  always_comb begin
    case (address[4:0])
      K_INDEX, TRAIN_INDEX: write_delay = AGE_BITS'(LOOP_DELAY);
      FLAT_INDEX: write_delay = AGE_BITS'(FLAT_DELAY);
      default: write_delay = address[4] ? AGE_BITS'(FLAT_DELAY) : AGE_BITS'(THRESH_DELAY);
    endcase
  end

  assign write_active = setting_write || write_age != '0;
  assign land = write_active && write_age == write_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_age <= '0;
    end else if (write_active && !land) begin
      write_age <= write_age + 1'b1;
    end else begin
      write_age <= '0;
    end
  end

  // the gated clocks also run in reset, because a two-state simulation that starts in reset sees no reset edge
  assign reset_load = !rst_n;

  // shadow registers
  for (genvar index = 0; index < 16; index++) begin : thresh_gen
    wdet_clock_gate u_thresh_gate (
      .clk(clk),
      .enable(reset_load || land && address[4:0] == index),
      .test_enable(test_enable),
      .gated_clk(thresh_clk[index])
    );

    logic [15:0] shadow;

    always_ff @(posedge thresh_clk[index] or negedge rst_n) begin
      if (!rst_n) begin
        shadow <= 16'hFFFF;
      end else begin
        shadow <= write_data[15:0];
      end
    end

    assign thresh_shadow[index] = shadow;
  end

  wdet_clock_gate u_train_shadow_gate (
    .clk(clk),
    .enable(reset_load || land && address[4:0] == TRAIN_INDEX),
    .test_enable(test_enable),
    .gated_clk(train_shadow_clk)
  );

  always_ff @(posedge train_shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      train_shadow <= 16'h00C0;
    end else begin
      train_shadow <= write_data[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      k_shadow <= 4'd4;
      flat_shadow <= 8'h08;
    end else begin
      if (land && address[4:0] == K_INDEX) begin
        k_shadow <= write_data[3:0];
      end
      if (land && address[4:0] == FLAT_INDEX) begin
        flat_shadow <= write_data[7:0];
      end
    end
  end

  // settings in effect, taken as the line start reaches the stage that uses each
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flat <= 8'h08;
      k <= 4'd4;
    end else begin
      if (line_start_stage[FLAT_STAGE-1]) begin
        flat <= flat_shadow;
      end
      if (line_start_stage[LOOP_STAGE-1]) begin
        k <= k_shadow;
      end
    end
  end

  wdet_clock_gate u_train_gate (
    .clk(clk),
    .enable(reset_load || line_start_stage[LOOP_STAGE-1]),
    .test_enable(test_enable),
    .gated_clk(train_clk)
  );

  always_ff @(posedge train_clk or negedge rst_n) begin
    if (!rst_n) begin
      train <= 16'h00C0;
    end else begin
      train <= train_shadow;
    end
  end

  wdet_clock_gate u_thresholds_gate (
    .clk(clk),
    .enable(reset_load || line_start_stage[THRESH_STAGE-1]),
    .test_enable(test_enable),
    .gated_clk(thresholds_clk)
  );

  always_ff @(posedge thresholds_clk or negedge rst_n) begin
    if (!rst_n) begin
      thresholds <= {16{16'hFFFF}};
    end else begin
      thresholds <= thresh_shadow;
    end
  end

  // read back and answer
  always_comb begin
    case (address[4:0])
      K_INDEX: setting_value = {12'd0, k_shadow};
      TRAIN_INDEX: setting_value = train_shadow;
      FLAT_INDEX: setting_value = {8'd0, flat_shadow};
      default: setting_value = address[4] ? 16'd0 : thresh_shadow[address[3:0]];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= loop_ack || land || setting_read;
      cfg_rdata <= loop_ack ? loop_read_data : {48'd0, setting_value};
    end
  end

endmodule
