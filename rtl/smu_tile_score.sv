module smu_tile_score #(
  parameter int PRODUCTS = 16
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   sample_valid,
  input  logic [127:0]           sample_data,
  input  logic                   sample_half,
  input  logic                   sample_walk,
  input  logic                   sample_masked,
  input  logic [6:0]             sample_pos,
  input  logic                   sample_last,
  input  logic [1:0][1:0][127:0] query,
  input  logic [1:0][7:0]        temp,
  output logic                   score_valid,
  output logic                   score_walk,
  output logic                   score_masked,
  output logic [6:0]             score_pos,
  output logic                   score_last,
  output logic [7:0]             score_temp,
  output logic signed [19:0]     score
);

  localparam int PHASES = 16 / PRODUCTS;
  localparam int GROUPS = PRODUCTS / 4;
  localparam int LANE_BITS = 8 * PRODUCTS;
  localparam logic signed [20:0] SCORE_MAX = 21'sd524287;

  // operand stage
  logic         operand_valid;
  logic         operand_phase;
  logic         operand_final;
  logic [127:0] operand_data;
  logic [127:0] operand_query;
  logic [7:0]   operand_temp;
  logic [127:0] sample_query;
  logic         operand_half;
  logic         operand_walk;
  logic         operand_masked;
  logic [6:0]   operand_pos;
  logic         operand_last;

  assign operand_final = operand_phase == 1'(PHASES - 1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      operand_valid <= 1'b0;
    end else if (sample_valid) begin
      operand_valid <= 1'b1;
    end else if (operand_final) begin
      operand_valid <= 1'b0;
    end
  end

  // at 8 products a word is taken in two cycles, lanes 0 to 7 then 8 to 15
  if (PHASES == 1) begin : g_one_phase
    assign operand_phase = 1'b0;
  end else begin : g_two_phases
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        operand_phase <= 1'b0;
      end else if (sample_valid) begin
        operand_phase <= 1'b0;
      end else if (operand_valid) begin
        operand_phase <= ~operand_phase;
      end
    end
  end

  always_comb begin
    case ({sample_walk, sample_half})
      2'b00: sample_query = query[0][0];
      2'b01: sample_query = query[0][1];
      2'b10: sample_query = query[1][0];
      2'b11: sample_query = query[1][1];
    endcase
  end

  // the query half and temperature are taken with the sample, so a query
  // word may load one cycle ahead of a sample that uses it, and the next
  // query of a walk may load before the last sample is weighted
  always_ff @(posedge clk) begin
    if (sample_valid) begin
      operand_data <= sample_data;
      operand_query <= sample_query;
      operand_temp <= sample_walk ? temp[1] : temp[0];
      operand_half <= sample_half;
      operand_walk <= sample_walk;
      operand_masked <= sample_masked;
      operand_pos <= sample_pos;
      operand_last <= sample_last;
    end
  end

  // lane select
  logic [LANE_BITS-1:0] sample_lanes;
  logic [LANE_BITS-1:0] query_lanes;

  assign sample_lanes = LANE_BITS'(operand_data >> (LANE_BITS * operand_phase));
  assign query_lanes = LANE_BITS'(operand_query >> (LANE_BITS * operand_phase));

  // products
  logic signed [15:0] product [PRODUCTS];
  logic               product_valid;
  logic               product_first;
  logic               product_final;
  logic               product_walk;
  logic               product_masked;
  logic [6:0]         product_pos;
  logic               product_last;
  logic [7:0]         product_temp;

  always_ff @(posedge clk) begin
    for (int i = 0; i < PRODUCTS; i++) begin
      product[i] <= signed'(sample_lanes[8 * i +: 8]) * signed'(query_lanes[8 * i +: 8]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
    product_first <= !operand_half && operand_phase == 1'b0;
    product_final <= operand_half && operand_final;
    product_walk <= operand_walk;
    product_masked <= operand_masked;
    product_pos <= operand_pos;
    product_last <= operand_last;
    product_temp <= operand_temp;
  end

  // adder tree, first level: sums of four products
  logic signed [17:0] group_sum [GROUPS];
  logic               group_valid;
  logic               group_first;
  logic               group_final;
  logic               group_walk;
  logic               group_masked;
  logic [6:0]         group_pos;
  logic               group_last;
  logic [7:0]         group_temp;

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_sum[g] <= 18'(product[4 * g]) + 18'(product[4 * g + 1]) + 18'(product[4 * g + 2]) + 18'(product[4 * g + 3]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= product_valid;
    end
    group_first <= product_first;
    group_final <= product_final;
    group_walk <= product_walk;
    group_masked <= product_masked;
    group_pos <= product_pos;
    group_last <= product_last;
    group_temp <= product_temp;
  end

  // adder tree, second level: sum of the word
  logic signed [19:0] word_sum_next;
  logic signed [19:0] word_sum;
  logic               word_valid;
  logic               word_first;
  logic               word_final;
  logic               word_walk;
  logic               word_masked;
  logic [6:0]         word_pos;
  logic               word_last;
  logic [7:0]         word_temp;

  always_comb begin
    word_sum_next = '0;
    for (int g = 0; g < GROUPS; g++) begin
      word_sum_next = word_sum_next + 20'(group_sum[g]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= group_valid;
    end
    word_sum <= word_sum_next;
    word_first <= group_first;
    word_final <= group_final;
    word_walk <= group_walk;
    word_masked <= group_masked;
    word_pos <= group_pos;
    word_last <= group_last;
    word_temp <= group_temp;
  end

  // half accumulation and saturation
  logic signed [19:0] partial;
  logic signed [20:0] total;

  assign total = 21'(word_first ? 20'sd0 : partial) + 21'(word_sum);

  always_ff @(posedge clk) begin
    if (word_valid) begin
      partial <= total[19:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      score_valid <= 1'b0;
    end else begin
      score_valid <= word_valid && word_final;
    end
    score <= (total > SCORE_MAX) ? SCORE_MAX[19:0] : total[19:0];
    score_walk <= word_walk;
    score_masked <= word_masked;
    score_pos <= word_pos;
    score_last <= word_last;
    score_temp <= word_temp;
  end

endmodule
