module wdet_loader_pix (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             request,
  input  logic             command_top,
  input  logic             command_write,
  input  logic [8:0]       command_address,
  input  logic [3:0]       command_taps,
  input  logic [31:0]      command_data,
  input  logic [31:0]      command_staging,
  output logic             acknowledge,
  output logic [63:0]      response,
  output logic [3:0]       cfg_req,
  output logic             cfg_write,
  output logic [8:0]       cfg_addr,
  output logic [63:0]      cfg_wdata,
  input  logic [3:0]       cfg_ack,
  input  logic [3:0][63:0] cfg_rdata,
  output logic             settings_write,
  output logic [5:0]       settings_index,
  output logic [11:0]      settings_data,
  input  logic [31:0]      settings_read_data
);

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    WAIT,
    ANSWER
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        seen_low;
  logic        capture;
  logic        capture_clk;
  logic        top;
  logic        write;
  logic [8:0]  address;
  logic [3:0]  taps;
  logic [31:0] data;
  logic [31:0] staging;
  logic [1:0]  read_tap;
  logic [3:0]  pending;
  logic [3:0]  pending_next;
  logic        load_response;
  logic        response_clk;
  logic [63:0] response_next;

  wdet_sync request_synchronizer (
    .clk(clk),
    .rst_n(1'b1),
    .d(request),
    .q(request_sync)
  );

  // a request still high from before the reset is not served again
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_low <= 1'b0;
    end else if (!request_sync) begin
      seen_low <= 1'b1;
    end
  end

  assign capture = state == IDLE && request_sync && seen_low;

  // command capture
  wdet_clock_gate capture_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(test_enable),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    top <= command_top;
    write <= command_write;
    address <= command_address;
    taps <= command_taps;
    data <= command_data;
    staging <= command_staging;
  end

  assign read_tap = {taps[2] | taps[3], taps[1] | taps[3]};
  assign pending_next = pending & ~cfg_ack;

  // handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      cfg_req <= '0;
      pending <= '0;
    end else begin
      cfg_req <= '0;
      case (state)
        IDLE: begin
          if (capture) begin
            state <= ISSUE;
          end
        end
        ISSUE: begin
          if (top) begin
            state <= ANSWER;
            acknowledge <= 1'b1;
          end else begin
            state <= WAIT;
            cfg_req <= taps;
            pending <= taps;
          end
        end
        WAIT: begin
          pending <= pending_next;
          if (pending_next == '0) begin
            state <= ANSWER;
            acknowledge <= 1'b1;
          end
        end
        ANSWER: begin
          if (!request_sync) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // answer, held until the next access
  assign load_response = !write && ((state == ISSUE && top) || (state == WAIT && cfg_ack[read_tap]));
  assign response_next = top ? {32'd0, settings_read_data} : cfg_rdata[read_tap];

  wdet_clock_gate response_gate (
    .clk(clk),
    .enable(load_response),
    .test_enable(test_enable),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    response <= response_next;
  end

  // partition and top settings ports
  assign cfg_write = write;
  assign cfg_addr = address;
  assign cfg_wdata = {data, address[8] ? data : staging};
  assign settings_write = state == ISSUE && top && write;
  assign settings_index = address[5:0];
  assign settings_data = data[11:0];

endmodule
