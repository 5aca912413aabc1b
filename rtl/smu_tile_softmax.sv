module smu_tile_softmax (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               score_valid,
  input  logic               score_walk,
  input  logic               score_masked,
  input  logic [6:0]         score_pos,
  input  logic               score_last,
  input  logic signed [19:0] score,
  input  logic [7:0]         score_temp,
  output logic               res_valid,
  output logic               res_walk,
  output logic [61:0]        res_data
);

  localparam logic signed [19:0] EMPTY_MAX = -20'sd524288;
  localparam logic [17:0] ONE = 18'd16384;

  // running maximum, one state per walk
  logic signed [19:0] maximum [2];
  logic signed [19:0] current_max;
  logic               score_update;
  logic               score_larger;
  logic [19:0]        score_difference;

  assign current_max = maximum[score_walk];
  assign score_update = score_valid && !score_masked;
  assign score_larger = score > current_max;
  assign score_difference = score_larger ? 20'(score - current_max) : 20'(current_max - score);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      maximum[0] <= EMPTY_MAX;
      maximum[1] <= EMPTY_MAX;
    end else if (score_valid && score_last) begin
      maximum[score_walk] <= EMPTY_MAX;
    end else if (score_update && score_larger) begin
      maximum[score_walk] <= score;
    end
  end

  // compare stage
  logic               compare_valid;
  logic               compare_update;
  logic               compare_larger;
  logic               compare_walk;
  logic               compare_last;
  logic [6:0]         compare_pos;
  logic [7:0]         compare_temp;
  logic [19:0]        compare_difference;
  logic signed [19:0] compare_max;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= score_valid;
    end
    compare_update <= score_update;
    compare_larger <= score_larger;
    compare_walk <= score_walk;
    compare_last <= score_last;
    compare_pos <= score_pos;
    compare_temp <= score_temp;
    compare_difference <= score_difference;
    compare_max <= (score_update && score_larger) ? score : current_max;
  end

  // weight stage
  logic [14:0]        weight_next;
  logic               weight_valid;
  logic               weight_update;
  logic               weight_larger;
  logic               weight_walk;
  logic               weight_last;
  logic [6:0]         weight_pos;
  logic [14:0]        weight;
  logic signed [19:0] weight_max;

  smu_weight u_weight (
    .diff   (compare_difference),
    .temp   (compare_temp),
    .weight (weight_next)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      weight_valid <= 1'b0;
    end else begin
      weight_valid <= compare_valid;
    end
    weight_update <= compare_update;
    weight_larger <= compare_larger;
    weight_walk <= compare_walk;
    weight_last <= compare_last;
    weight_pos <= compare_pos;
    weight <= weight_next;
    weight_max <= compare_max;
  end

  // rescale partial products
  logic [17:0]        sum [2];
  logic [23:0]        position_sum [2];
  logic [17:0]        weight_sum;
  logic [23:0]        weight_position_sum;
  logic               scale_valid;
  logic               scale_update;
  logic               scale_larger;
  logic               scale_walk;
  logic               scale_last;
  logic [6:0]         scale_pos;
  logic [14:0]        scale_weight;
  logic signed [19:0] scale_max;
  logic [25:0]        scale_sum_low;
  logic [24:0]        scale_sum_high;
  logic [31:0]        scale_position_low;
  logic [30:0]        scale_position_high;
  logic [20:0]        weight_position;
  logic [20:0]        scale_weight_position;

  assign weight_sum = sum[weight_walk];
  assign weight_position_sum = position_sum[weight_walk];
  assign weight_position = weight * weight_pos;

  // each rescale product is split at bit 8 of the weight and the halves are
  // added in the next cycle, so the multiply spreads over the two-cycle loop
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= weight_valid;
    end
    scale_update <= weight_update;
    scale_larger <= weight_larger;
    scale_walk <= weight_walk;
    scale_last <= weight_last;
    scale_pos <= weight_pos;
    scale_weight <= weight;
    scale_max <= weight_max;
    scale_sum_low <= weight_sum * weight[7:0];
    scale_sum_high <= weight_sum * weight[14:8];
    scale_position_low <= weight_position_sum * weight[7:0];
    scale_position_high <= weight_position_sum * weight[14:8];
    scale_weight_position <= weight_position;
  end

  // sum update
  logic [32:0] sum_product;
  logic [38:0] position_product;
  logic [17:0] current_sum;
  logic [23:0] current_position_sum;
  logic [17:0] next_sum;
  logic [23:0] next_position_sum;

  // the rescaled sums fit their widths because a weight is at most 2**14
  assign sum_product = {scale_sum_high, 8'b0} + 33'(scale_sum_low);
  assign position_product = {scale_position_high, 8'b0} + 39'(scale_position_low);
  assign current_sum = sum[scale_walk];
  assign current_position_sum = position_sum[scale_walk];

  always_comb begin
    if (!scale_update) begin
      next_sum = current_sum;
      next_position_sum = current_position_sum;
    end else if (scale_larger) begin
      next_sum = 18'(sum_product >> 14) + ONE;
      next_position_sum = 24'(position_product >> 14) + {3'b0, scale_pos, 14'b0};
    end else begin
      next_sum = current_sum + 18'(scale_weight);
      next_position_sum = current_position_sum + 24'(scale_weight_position);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sum[0] <= '0;
      sum[1] <= '0;
      position_sum[0] <= '0;
      position_sum[1] <= '0;
    end else if (scale_valid && scale_last) begin
      sum[scale_walk] <= '0;
      position_sum[scale_walk] <= '0;
    end else if (scale_valid) begin
      sum[scale_walk] <= next_sum;
      position_sum[scale_walk] <= next_position_sum;
    end
  end

  // result
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= scale_valid && scale_last;
    end
    res_walk <= scale_walk;
    res_data <= {scale_max, next_sum, next_position_sum};
  end

endmodule
