module wdet_loader_bus (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [31:0] write_data,
  input  logic        stage_write,
  input  logic        access,
  input  logic        access_top,
  input  logic        access_write,
  input  logic [8:0]  access_address,
  input  logic [3:0]  access_taps,
  input  logic        access_fetch,
  output logic        access_done,
  output logic        pixel_in_reset,
  output logic [31:0] response_data,
  output logic [31:0] holding,
  output logic        request,
  output logic        command_top,
  output logic        command_write,
  output logic [8:0]  command_address,
  output logic [3:0]  command_taps,
  output logic [31:0] command_data,
  output logic [31:0] command_staging,
  input  logic        acknowledge,
  input  logic [63:0] response,
  input  logic        pixel_ready
);

  logic acknowledge_sync;
  logic ready_sync;
  logic issued;
  logic start;
  logic command_clk;
  logic staging_clk;
  logic response_clk;
  logic holding_clk;

  wdet_sync acknowledge_synchronizer (
    .clk(clk),
    .rst_n(1'b1),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  wdet_sync ready_synchronizer (
    .clk(clk),
    .rst_n(1'b1),
    .d(pixel_ready),
    .q(ready_sync)
  );

  assign pixel_in_reset = !ready_sync;

  // the request ignores the bus reset, so that an access already handed over finishes its handshake;
  // the pixel reset clears it
  assign start = access && !issued && !request && !acknowledge_sync && ready_sync;
  assign access_done = issued && request && acknowledge_sync;

  always_ff @(posedge clk) begin
    if (!ready_sync) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= 1'b0;
    end else if (!access || access_done) begin
      issued <= 1'b0;
    end else if (start) begin
      issued <= 1'b1;
    end
  end

  // command registers load only while the handshake is idle
  wdet_clock_gate command_gate (
    .clk(clk),
    .enable(start),
    .test_enable(test_enable),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_top <= access_top;
    command_write <= access_write;
    command_address <= access_address;
    command_taps <= access_taps;
    command_data <= write_data;
  end

  wdet_clock_gate staging_gate (
    .clk(clk),
    .enable(stage_write),
    .test_enable(test_enable),
    .gated_clk(staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    command_staging <= write_data;
  end

  // answer
  wdet_clock_gate response_gate (
    .clk(clk),
    .enable(access_done),
    .test_enable(test_enable),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= response[31:0];
  end

  wdet_clock_gate holding_gate (
    .clk(clk),
    .enable(access_done & access_fetch),
    .test_enable(test_enable),
    .gated_clk(holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    holding <= response[63:32];
  end

endmodule
