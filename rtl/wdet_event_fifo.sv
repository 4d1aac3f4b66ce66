module wdet_event_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        memory_enable,
  input  logic        in_valid,
  input  logic [63:0] in_event,
  output logic        written,
  output logic        dropped,
  output logic        evt_valid,
  output logic [63:0] evt_data,
  input  logic        evt_ready
);

  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic [8:0]  held;
  logic        full;
  logic        unread;
  logic        read_waiting;
  logic        take;
  logic        load_output;
  logic        read;
  logic        write;
  logic [63:0] read_data;

  // the count takes in the word waiting at the memory output and the one on evt_data
  assign full = held[8];
  assign unread = write_pointer != read_pointer;
  assign take = evt_valid & evt_ready;
  assign load_output = read_waiting & (!evt_valid | evt_ready);
  assign write = memory_enable & in_valid & !full;
  assign read = memory_enable & unread & (!read_waiting | load_output);
  assign written = write;
  assign dropped = in_valid & full;

  // memory output holds its word until the next read, so it serves as the second output stage
  wdet_sram_2p low_memory (
    .clk(clk),
    .a_en(read),
    .a_addr(read_pointer[7:0]),
    .a_rdata(read_data[31:0]),
    .b_en(write),
    .b_write(1'b1),
    .b_addr(write_pointer[7:0]),
    .b_wdata(in_event[31:0]),
    .b_rdata()
  );

  wdet_sram_2p high_memory (
    .clk(clk),
    .a_en(read),
    .a_addr(read_pointer[7:0]),
    .a_rdata(read_data[63:32]),
    .b_en(write),
    .b_write(1'b1),
    .b_addr(write_pointer[7:0]),
    .b_wdata(in_event[63:32]),
    .b_rdata()
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      held <= '0;
      read_waiting <= 1'b0;
      evt_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 9'(write);
      read_pointer <= read_pointer + 9'(read);
      held <= held + 9'(write) - 9'(take);
      read_waiting <= read | (read_waiting & !load_output);
      evt_valid <= load_output | (evt_valid & !evt_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (load_output) begin
      evt_data <= read_data;
    end
  end

endmodule
