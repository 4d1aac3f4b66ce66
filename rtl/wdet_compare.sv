module wdet_compare (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [15:0][15:0] thresholds,
  input  logic [3:0]        select_region,
  input  logic [9:0]        group,
  input  logic [1:0]        line_tag,
  input  logic              score_valid,
  input  logic [15:0]       score,
  input  logic [3:0]        score_flags,
  input  logic [7:0]        score_class,
  output logic              event_valid,
  output logic [15:0]       event_score,
  output logic [7:0]        event_class,
  output logic [3:0]        event_region,
  output logic [3:0]        event_flags,
  output logic [9:0]        event_group,
  output logic [1:0]        event_line_tag
);

  logic [15:0] threshold;
  logic [3:0]  region;

  // region threshold
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= '0;
      region <= '0;
    end else begin
      threshold <= thresholds[select_region];
      region <= select_region;
    end
  end

  // event pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      event_score <= '0;
      event_class <= '0;
      event_region <= '0;
      event_flags <= '0;
      event_group <= '0;
      event_line_tag <= '0;
    end else begin
      event_valid <= score_valid && score > threshold;
      event_score <= score;
      event_class <= score_class;
      event_region <= region;
      event_flags <= score_flags;
      event_group <= group;
      event_line_tag <= line_tag;
    end
  end

endmodule
