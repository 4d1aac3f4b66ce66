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
  output logic             bus_beat,
  output logic             bus_high,
  output logic [3:0]       bus_taps,
  output logic             bus_write,
  output logic [8:0]       bus_addr,
  output logic [31:0]      bus_data,
  input  logic [3:0]       ack_in,
  input  logic [31:0]      read_in,
  output logic             settings_write,
  output logic [5:0]       settings_index,
  output logic [11:0]      settings_data,
  input  logic [31:0]      settings_read_data
);

  typedef enum logic [2:0] {
    IDLE,
    ISSUE,
    SEND_HIGH,
    WAIT,
    TOP_READ,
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
  logic        read_low;
  logic        read_high;
  logic        load_low;
  logic        load_high;
  logic        low_clk;
  logic        high_clk;
  logic [3:0]  answer_ack;
  logic [31:0] answer_data;
  logic        settings_clk;
  logic [31:0] settings_answer;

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
  assign pending_next = pending & ~answer_ack;
  // the read tap's answer arrives on the chain as its low half, with its acknowledge, then its high half
  assign read_low = state == WAIT && !write && pending[read_tap] && answer_ack[read_tap];

  // the chains end in registers here, and a top read takes the settings' answer into one, since
  // each crosses much of the strip within its cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_ack <= '0;
    end else begin
      answer_ack <= ack_in;
    end
  end

  always_ff @(posedge clk) begin
    answer_data <= read_in;
  end

  wdet_clock_gate settings_gate (
    .clk(clk),
    .enable(state == ISSUE && top && !write),
    .test_enable(test_enable),
    .gated_clk(settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    settings_answer <= settings_read_data;
  end

  // handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      pending <= '0;
      read_high <= 1'b0;
    end else begin
      read_high <= read_low;
      case (state)
        IDLE: begin
          if (capture) begin
            state <= ISSUE;
          end
        end
        ISSUE: begin
          if (top && write) begin
            state <= ANSWER;
            acknowledge <= 1'b1;
          end else if (top) begin
            state <= TOP_READ;
          end else begin
            state <= SEND_HIGH;
          end
        end
        TOP_READ: begin
          state <= ANSWER;
          acknowledge <= 1'b1;
        end
        SEND_HIGH: begin
          state <= WAIT;
          pending <= taps;
        end
        WAIT: begin
          pending <= pending_next;
          if (pending_next == '0 && !read_low) begin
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
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // beats, decoded from the state and the command registers: the low half
  // while the command is issued, the high half with the request after it
  assign bus_beat = (state == ISSUE && !top) || state == SEND_HIGH;
  assign bus_high = state == SEND_HIGH;
  assign bus_data = (bus_high || address[8]) ? data : staging;

  // answer, held until the next access
  assign load_low = !write && (state == TOP_READ || read_low);
  assign load_high = !write && (state == TOP_READ || read_high);

  wdet_clock_gate response_low_gate (
    .clk(clk),
    .enable(load_low),
    .test_enable(test_enable),
    .gated_clk(low_clk)
  );

  wdet_clock_gate response_high_gate (
    .clk(clk),
    .enable(load_high),
    .test_enable(test_enable),
    .gated_clk(high_clk)
  );

  always_ff @(posedge low_clk) begin
    response[31:0] <= top ? settings_answer : answer_data;
  end

  always_ff @(posedge high_clk) begin
    response[63:32] <= top ? 32'd0 : answer_data;
  end

  // partition and top settings ports
  assign bus_taps = taps;
  assign bus_write = write;
  assign bus_addr = address;
  assign settings_write = state == ISSUE && top && write;
  assign settings_index = address[5:0];
  assign settings_data = data[11:0];

endmodule
