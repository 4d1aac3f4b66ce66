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
  logic        taken;
  logic [1:0]  stage_count;
  logic        load_output;
  logic        read;
  logic        write;
  logic [63:0] read_data;
  logic        valid_low;
  logic        drop_mark;

  // The level counts the memory's words, the word waiting at the memory
  // output and the output stage's entries. evt_ready reaches only the output
  // stage's select and valid registers, its entry count and the registered
  // take: the level counts a take one cycle late, and full allows for the
  // take that it has not counted yet.
  assign full = held[8] & !taken;
  assign unread = write_pointer != read_pointer;
  assign take = evt_valid & evt_ready;
  assign load_output = read_waiting & stage_count != 2'd2;
  assign write = memory_enable & in_valid & !full;
  assign read = memory_enable & unread & (!read_waiting | load_output);
  assign written = write;
  assign dropped = in_valid & full;

  // the memory output holds its word until the next read. a drop at the full
  // FIFO marks the next stored event in bit 5, which the merger leaves at zero
  wdet_sram_2p low_memory (
    .clk(clk),
    .a_en(read),
    .a_addr(read_pointer[7:0]),
    .a_rdata(read_data[31:0]),
    .b_en(write),
    .b_write(1'b1),
    .b_addr(write_pointer[7:0]),
    .b_wdata({in_event[31:6], drop_mark, in_event[4:0]}),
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
      taken <= 1'b0;
      stage_count <= '0;
      drop_mark <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 9'(write);
      read_pointer <= read_pointer + 9'(read);
      held <= held + 9'(write) - 9'(taken);
      read_waiting <= read | (read_waiting & !load_output);
      taken <= take;
      stage_count <= stage_count + 2'(load_output) - 2'(take);
      drop_mark <= dropped | (drop_mark & !write);
    end
  end

  // output stage: each half beside its own event data pins, with its own
  // copy of the select and valid registers
  wdet_event_output #(
    .WIDTH(32)
  ) u_output_low (
    .clk(clk),
    .rst_n(rst_n),
    .load(load_output),
    .load_data(read_data[31:0]),
    .ready(evt_ready),
    .valid(valid_low),
    .data(evt_data[31:0])
  );

  wdet_event_output #(
    .WIDTH(32)
  ) u_output_high (
    .clk(clk),
    .rst_n(rst_n),
    .load(load_output),
    .load_data(read_data[63:32]),
    .ready(evt_ready),
    .valid(),
    .data(evt_data[63:32])
  );

  assign evt_valid = valid_low;

endmodule
