module wdet_top_settings (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic              write,
  input  logic [5:0]        index,
  input  logic [11:0]       write_data,
  output logic [31:0]       read_data,
  input  logic              line_start,
  input  logic              framing_error,
  input  logic              fifo_write,
  input  logic              fifo_drop,
  input  logic [2:0]        merge_drops,
  output logic              enable_shadow,
  output logic              enable_active,
  output logic [15:0][11:0] bound_active
);

  localparam logic [5:0] ENABLE_INDEX = 6'd16;
  localparam logic [5:0] EVENTS_INDEX = 6'd32;
  localparam logic [5:0] MERGE_DROPS_INDEX = 6'd33;
  localparam logic [5:0] FIFO_DROPS_INDEX = 6'd34;
  localparam logic [5:0] FRAMING_INDEX = 6'd35;
  localparam logic [5:0] LINES_INDEX = 6'd36;
  localparam logic [5:0] CLEAR_INDEX = 6'd63;

  logic [15:0][11:0] bound_shadow;
  logic              clear;
  logic              active_clk;
  logic [31:0]       events;
  logic [31:0]       fifo_drops;
  logic [31:0]       framing;
  logic [31:0]       lines;
  logic [31:0]       merge_drop_count;
  logic [32:0]       merge_drop_sum;

  // shadow registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 16; n++) begin
        bound_shadow[n] <= 12'(256 * n);
      end
      enable_shadow <= 1'b0;
    end else if (write) begin
      for (int n = 0; n < 16; n++) begin
        if (index == 6'(n)) begin
          bound_shadow[n] <= write_data[11:0];
        end
      end
      if (index == ENABLE_INDEX) begin
        enable_shadow <= write_data[0];
      end
    end
  end

  // active registers need no reset, since every line start loads them before its first group
  wdet_clock_gate active_gate (
    .clk(clk),
    .enable(line_start),
    .test_enable(test_enable),
    .gated_clk(active_clk)
  );

  always_ff @(posedge active_clk) begin
    bound_active <= bound_shadow;
    enable_active <= enable_shadow;
  end

  // counters
  assign clear = write && index == CLEAR_INDEX && write_data[0];
  assign merge_drop_sum = {1'b0, merge_drop_count} + {30'd0, merge_drops};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events <= '0;
      merge_drop_count <= '0;
      fifo_drops <= '0;
      framing <= '0;
      lines <= '0;
    end else if (clear) begin
      events <= '0;
      merge_drop_count <= '0;
      fifo_drops <= '0;
      framing <= '0;
      lines <= '0;
    end else begin
      if (fifo_write && events != '1) begin
        events <= events + 32'd1;
      end
      merge_drop_count <= merge_drop_sum[32] ? '1 : merge_drop_sum[31:0];
      if (fifo_drop && fifo_drops != '1) begin
        fifo_drops <= fifo_drops + 32'd1;
      end
      if (framing_error && framing != '1) begin
        framing <= framing + 32'd1;
      end
      if (line_start && lines != '1) begin
        lines <= lines + 32'd1;
      end
    end
  end

  // read selection
  always_comb begin
    read_data = '0;
    for (int n = 0; n < 16; n++) begin
      if (index == 6'(n)) begin
        read_data = {20'd0, bound_shadow[n]};
      end
    end
    case (index)
      ENABLE_INDEX: read_data = {31'd0, enable_shadow};
      EVENTS_INDEX: read_data = events;
      MERGE_DROPS_INDEX: read_data = merge_drop_count;
      FIFO_DROPS_INDEX: read_data = fifo_drops;
      FRAMING_INDEX: read_data = framing;
      LINES_INDEX: read_data = lines;
      default: ;
    endcase
  end

endmodule
