module smu_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   res_valid,
  input  logic [7:0]   res_walk,
  input  logic [495:0] res_data,
  input  logic [7:0]   cfg_temp,
  input  logic [19:0]  cfg_score_min,
  output logic         mrg_valid,
  output logic         mrg_walk,
  output logic         mrg_found,
  output logic [12:0]  mrg_pos
);

  localparam int TILES = 8;
  localparam int PAIRS = 4;
  localparam logic [19:0] EMPTY_MAX = 20'h80000;

  logic        take;
  logic        capture_valid;
  logic        capture_walk;
  logic [7:0]  capture_part;
  logic [19:0] capture_max [TILES];
  logic [17:0] capture_sum [TILES];
  logic [23:0] capture_pos [TILES];

  logic        pair_valid;
  logic [19:0] pair_max [PAIRS];
  logic        top_valid;
  logic        top_any;
  logic [19:0] top_max;
  logic [3:0]  top_select;

  logic        pair_active;
  logic [1:0]  pair_index;
  logic        issue;
  logic [1:0]  issue_pair;

  logic        a_valid;
  logic        a_first;
  logic        a_last;
  logic        a_walk;
  logic        a_found;
  logic [19:0] a_diff [2];
  logic [17:0] a_sum [2];
  logic [23:0] a_pos [2];

  logic [7:0]  local_temp;
  logic [27:0] x_product [2];
  logic        x_valid;
  logic        x_first;
  logic        x_last;
  logic        x_walk;
  logic        x_found;
  logic [23:0] x_exponent [2];
  logic [17:0] x_sum [2];
  logic [23:0] x_pos [2];

  logic [14:0] weight [2];
  logic        b_valid;
  logic        b_first;
  logic        b_last;
  logic        b_walk;
  logic        b_found;
  logic [14:0] b_weight [2];
  logic [17:0] b_sum [2];
  logic [23:0] b_pos [2];

  logic        h_valid;
  logic        h_first;
  logic        h_last;
  logic        h_walk;
  logic        h_found;
  logic [22:0] h_sum_part [2][3];
  logic [28:0] h_pos_part [2][3];

  logic        g_valid;
  logic        g_first;
  logic        g_last;
  logic        g_walk;
  logic        g_found;
  logic [27:0] g_sum_high [2];
  logic [22:0] g_sum_low [2];
  logic [33:0] g_pos_high [2];
  logic [28:0] g_pos_low [2];

  logic [32:0] sum_product [2];
  logic [38:0] pos_product [2];
  logic        c_valid;
  logic        c_first;
  logic        c_last;
  logic        c_walk;
  logic        c_found;
  logic [17:0] c_sum [2];
  logic [23:0] c_pos [2];

  logic        p_valid;
  logic        p_first;
  logic        p_last;
  logic        p_walk;
  logic        p_found;
  logic [18:0] p_sum;
  logic [24:0] p_pos;

  logic        total_ready;
  logic        total_walk;
  logic        total_found;
  logic [20:0] total_sum;
  logic [26:0] total_pos;

  logic        divide_turn;
  logic [2:0]  divide_remaining [2];
  logic        divide_walk [2];
  logic        divide_found [2];
  logic        divide_overflow [2];
  logic [20:0] divisor [2];
  logic [22:0] divisor_triple [2];
  logic [20:0] remainder [2];
  logic [13:0] dividend_low [2];
  logic [12:0] quotient [2];
  logic [22:0] partial [2];
  logic [23:0] difference [2][4];
  logic [20:0] remainder_next [2];
  logic [1:0]  digit [2];
  logic        round_ready;
  logic        round_unit;
  logic        round_up;
  logic [13:0] rounded;

  // capture the eight tile states
  assign take = |res_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= take;
    end
  end

  // A tile without samples sends S = 0. Its maximum is forced to the
  // empty value so that it never wins the maximum.
  always_ff @(posedge clk) begin
    if (take) begin
      capture_walk <= |(res_walk & res_valid);
      for (int k = 0; k < TILES; k++) begin
        capture_part[k] <= res_valid[k] && (res_data[62*k+24 +: 18] != 18'd0);
        capture_max[k] <= (res_valid[k] && (res_data[62*k+24 +: 18] != 18'd0)) ? res_data[62*k+42 +: 20] : EMPTY_MAX;
        capture_sum[k] <= res_data[62*k+24 +: 18];
        capture_pos[k] <= res_data[62*k +: 24];
      end
    end
  end

  // maximum, pairs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      for (int i = 0; i < PAIRS; i++) begin
        pair_max[i] <= ($signed(capture_max[2*i+1]) > $signed(capture_max[2*i])) ? capture_max[2*i+1] : capture_max[2*i];
      end
    end
  end

  // maximum of four by parallel comparison
  always_comb begin
    for (int i = 0; i < PAIRS; i++) begin
      top_select[i] = 1'b1;
      for (int j = 0; j < PAIRS; j++) begin
        if (j < i) begin
          top_select[i] = top_select[i] && ($signed(pair_max[i]) > $signed(pair_max[j]));
        end else if (j > i) begin
          top_select[i] = top_select[i] && ($signed(pair_max[i]) >= $signed(pair_max[j]));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_valid <= 1'b0;
    end else begin
      top_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      top_any <= |capture_part;
      top_max <= ({20{top_select[0]}} & pair_max[0]) | ({20{top_select[1]}} & pair_max[1]) | ({20{top_select[2]}} & pair_max[2]) | ({20{top_select[3]}} & pair_max[3]);
    end
  end

  // pair sequencer
  // Pairs 0 to 3 issue in the four cycles after the maximum is known. The
  // capture registers are reloaded six cycles after a walk at the earliest,
  // which is after pair 3 has read them.
  assign issue = top_valid || pair_active;
  assign issue_pair = top_valid ? 2'd0 : pair_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_active <= 1'b0;
      pair_index <= 2'd0;
    end else if (top_valid) begin
      pair_active <= 1'b1;
      pair_index <= 2'd1;
    end else if (pair_active) begin
      pair_active <= (pair_index != 2'd3);
      pair_index <= pair_index + 2'd1;
    end
  end

  // stage a: differences to the maximum
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      a_first <= (issue_pair == 2'd0);
      a_last <= (issue_pair == 2'd3);
      a_walk <= capture_walk;
      a_found <= top_any && ($signed(top_max) >= $signed(cfg_score_min));
      for (int i = 0; i < 2; i++) begin
        a_diff[i] <= top_max - capture_max[2*issue_pair+i];
        a_sum[i] <= capture_part[2*issue_pair+i] ? capture_sum[2*issue_pair+i] : 18'd0;
        a_pos[i] <= capture_part[2*issue_pair+i] ? capture_pos[2*issue_pair+i] : 24'd0;
      end
    end
  end

  // stage x: weight exponents
  // The temperature register feeds all eight tiles across the die, so the
  // merge keeps a local copy next to its weight multipliers. The temperature
  // changes only at a frame start, long after the last merge of a frame.
  always_ff @(posedge clk) begin
    local_temp <= cfg_temp;
  end

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      x_product[i] = a_diff[i] * local_temp;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid) begin
      x_first <= a_first;
      x_last <= a_last;
      x_walk <= a_walk;
      x_found <= a_found;
      for (int i = 0; i < 2; i++) begin
        x_exponent[i] <= x_product[i][27:4];
        x_sum[i] <= a_sum[i];
        x_pos[i] <= a_pos[i];
      end
    end
  end

  // stage b: weights
  smu_weight_table u_table0 (
    .exponent (x_exponent[0]),
    .weight   (weight[0])
  );

  smu_weight_table u_table1 (
    .exponent (x_exponent[1]),
    .weight   (weight[1])
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= x_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (x_valid) begin
      b_first <= x_first;
      b_last <= x_last;
      b_walk <= x_walk;
      b_found <= x_found;
      for (int i = 0; i < 2; i++) begin
        b_weight[i] <= weight[i];
        b_sum[i] <= x_sum[i];
        b_pos[i] <= x_pos[i];
      end
    end
  end

  // stage h: partial products over three 5-bit weight slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h_valid <= 1'b0;
    end else begin
      h_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid) begin
      h_first <= b_first;
      h_last <= b_last;
      h_walk <= b_walk;
      h_found <= b_found;
      for (int i = 0; i < 2; i++) begin
        for (int j = 0; j < 3; j++) begin
          h_sum_part[i][j] <= b_sum[i] * b_weight[i][5*j +: 5];
          h_pos_part[i][j] <= b_pos[i] * b_weight[i][5*j +: 5];
        end
      end
    end
  end

  // stage g: upper two slices joined
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g_valid <= 1'b0;
    end else begin
      g_valid <= h_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (h_valid) begin
      g_first <= h_first;
      g_last <= h_last;
      g_walk <= h_walk;
      g_found <= h_found;
      for (int i = 0; i < 2; i++) begin
        g_sum_high[i] <= {h_sum_part[i][2], 5'd0} + 28'(h_sum_part[i][1]);
        g_sum_low[i] <= h_sum_part[i][0];
        g_pos_high[i] <= {h_pos_part[i][2], 5'd0} + 34'(h_pos_part[i][1]);
        g_pos_low[i] <= h_pos_part[i][0];
      end
    end
  end

  // stage c: rescaled terms, truncated
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      sum_product[i] = {g_sum_high[i], 5'd0} + 33'(g_sum_low[i]);
      pos_product[i] = {g_pos_high[i], 5'd0} + 39'(g_pos_low[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= g_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (g_valid) begin
      c_first <= g_first;
      c_last <= g_last;
      c_walk <= g_walk;
      c_found <= g_found;
      for (int i = 0; i < 2; i++) begin
        c_sum[i] <= sum_product[i][31:14];
        c_pos[i] <= pos_product[i][37:14];
      end
    end
  end

  // stage p: sums of a pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
    end else begin
      p_valid <= c_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (c_valid) begin
      p_first <= c_first;
      p_last <= c_last;
      p_walk <= c_walk;
      p_found <= c_found;
      p_sum <= 19'(c_sum[0]) + 19'(c_sum[1]);
      p_pos <= 25'(c_pos[0]) + 25'(c_pos[1]);
    end
  end

  // stage d: sums over the tiles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_ready <= 1'b0;
    end else begin
      total_ready <= p_valid && p_last;
    end
  end

  always_ff @(posedge clk) begin
    if (p_valid) begin
      total_walk <= p_walk;
      total_found <= p_found;
      total_sum <= (p_first ? 21'd0 : total_sum) + 21'(p_sum);
      total_pos <= (p_first ? 27'd0 : total_pos) + 27'(p_pos);
    end
  end

  // dividers
  // Two radix-4 dividers take walks in turn, so each has twelve cycles for
  // its load and seven digit cycles. The quotient P * 64 / S is checked
  // against 8192 at the load. Below that bound the dividend's top 19 bits are
  // less than S / 2 and start the remainder, and quotient bit 13 is zero.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divide_turn <= 1'b0;
    end else if (total_ready) begin
      divide_turn <= !divide_turn;
    end
  end

  always_comb begin
    for (int u = 0; u < 2; u++) begin
      partial[u] = {remainder[u], dividend_low[u][13:12]};
      difference[u][1] = {1'b0, partial[u]} - 24'(divisor[u]);
      difference[u][2] = {1'b0, partial[u]} - {2'd0, divisor[u], 1'b0};
      difference[u][3] = {1'b0, partial[u]} - {1'b0, divisor_triple[u]};
      difference[u][0] = {1'b0, partial[u]};
      digit[u] = 2'd0;
      remainder_next[u] = partial[u][20:0];
      for (int m = 1; m < 4; m++) begin
        if (!difference[u][m][23]) begin
          digit[u] = 2'(m);
          remainder_next[u] = difference[u][m][20:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < 2; u++) begin
      if (!rst_n) begin
        divide_remaining[u] <= 3'd0;
      end else if (total_ready && (divide_turn == 1'(u))) begin
        divide_remaining[u] <= 3'd7;
      end else if (divide_remaining[u] != 3'd0) begin
        divide_remaining[u] <= divide_remaining[u] - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < 2; u++) begin
      if (total_ready && (divide_turn == 1'(u))) begin
        divide_walk[u] <= total_walk;
        divide_found[u] <= total_found;
        divide_overflow[u] <= (28'(total_pos) >= {total_sum, 7'd0});
        divisor[u] <= total_sum;
        divisor_triple[u] <= 23'(total_sum) + {1'b0, total_sum, 1'b0};
        remainder[u] <= 21'(total_pos[26:8]);
        dividend_low[u] <= {total_pos[7:0], 6'd0};
        quotient[u] <= 13'd0;
      end else if (divide_remaining[u] != 3'd0) begin
        remainder[u] <= remainder_next[u];
        dividend_low[u] <= {dividend_low[u][11:0], 2'd0};
        quotient[u] <= {quotient[u][10:0], digit[u]};
      end
    end
  end

  // rounding, half to even
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_ready <= 1'b0;
      round_unit <= 1'b0;
    end else begin
      round_ready <= (divide_remaining[0] == 3'd1) || (divide_remaining[1] == 3'd1);
      round_unit <= (divide_remaining[1] == 3'd1);
    end
  end

  assign round_up = ({remainder[round_unit], 1'b0} > 22'(divisor[round_unit])) || (({remainder[round_unit], 1'b0} == 22'(divisor[round_unit])) && quotient[round_unit][0]);
  assign rounded = 14'(quotient[round_unit]) + 14'(round_up);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mrg_valid <= 1'b0;
    end else begin
      mrg_valid <= round_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (round_ready) begin
      mrg_walk <= divide_walk[round_unit];
      mrg_found <= divide_found[round_unit];
      if (!divide_found[round_unit]) begin
        mrg_pos <= 13'd0;
      end else if (divide_overflow[round_unit] || rounded[13]) begin
        mrg_pos <= 13'h1fff;
      end else begin
        mrg_pos <= rounded[12:0];
      end
    end
  end

endmodule
