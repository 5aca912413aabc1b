module smu_tile #(
  parameter int PRODUCTS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         op_valid,
  input  logic [127:0] op_data,
  input  logic         op_half,
  input  logic         op_query,
  input  logic         op_walk,
  input  logic         op_masked,
  input  logic [6:0]   op_pos,
  input  logic         op_last,
  input  logic [7:0]   cfg_temp,
  output logic         res_valid,
  output logic         res_walk,
  output logic [61:0]  res_data,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  // reset register
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // input register
  logic         input_valid;
  logic [127:0] input_data;
  logic         input_half;
  logic         input_query;
  logic         input_walk;
  logic         input_masked;
  logic [6:0]   input_pos;
  logic         input_last;
  logic [7:0]   input_temp;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= op_valid;
    end
    input_data <= op_data;
    input_half <= op_half;
    input_query <= op_query;
    input_walk <= op_walk;
    input_masked <= op_masked;
    input_pos <= op_pos;
    input_last <= op_last;
    input_temp <= cfg_temp;
  end

  // query registers
  logic [1:0][1:0][127:0] query;
  logic [1:0][7:0]        temp;

  smu_tile_query u_query (
    .clk        (clk),
    .scan_en    (scan_en),
    .load_valid (input_valid && input_query),
    .load_walk  (input_walk),
    .load_half  (input_half),
    .load_data  (input_data),
    .load_temp  (input_temp),
    .query      (query),
    .temp       (temp)
  );

  // products, adder tree and score
  logic               score_valid;
  logic               score_walk;
  logic               score_masked;
  logic [6:0]         score_pos;
  logic               score_last;
  logic [7:0]         score_temp;
  logic signed [19:0] score;

  smu_tile_score #(
    .PRODUCTS (PRODUCTS)
  ) u_score (
    .clk           (clk),
    .reset_n       (reset_n),
    .sample_valid  (input_valid && !input_query),
    .sample_data   (input_data),
    .sample_half   (input_half),
    .sample_walk   (input_walk),
    .sample_masked (input_masked),
    .sample_pos    (input_pos),
    .sample_last   (input_last),
    .query         (query),
    .temp          (temp),
    .score_valid   (score_valid),
    .score_walk    (score_walk),
    .score_masked  (score_masked),
    .score_pos     (score_pos),
    .score_last    (score_last),
    .score_temp    (score_temp),
    .score         (score)
  );

  // online softmax
  smu_tile_softmax u_softmax (
    .clk          (clk),
    .reset_n      (reset_n),
    .score_valid  (score_valid),
    .score_walk   (score_walk),
    .score_masked (score_masked),
    .score_pos    (score_pos),
    .score_last   (score_last),
    .score_temp   (score_temp),
    .score        (score),
    .res_valid    (res_valid),
    .res_walk     (res_walk),
    .res_data     (res_data)
  );

  // the scan chains are stitched in the flow
  assign scan_out = 2'b00;

endmodule
