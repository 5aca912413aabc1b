module smu_line (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         transpose,
  input  logic [215:0] f,
  input  logic [15:0]  px,
  input  logic [15:0]  py,
  output logic         busy,
  output logic         done,
  output logic         valid,
  output logic [16:0]  s,
  output logic [24:0]  t
);

  localparam logic [4:0] LAST = 5'd18;

  logic        [4:0]  phase;
  logic signed [23:0] entry [3][3];
  logic signed [23:0] load_x [3];
  logic signed [23:0] load_y [3];
  logic signed [23:0] load_c [3];
  logic signed [23:0] coef_x [3];
  logic signed [23:0] coef_y [3];
  logic signed [23:0] coef_c [3];
  logic        [15:0] point_x;
  logic        [15:0] point_y;
  logic signed [32:0] partial_x_low;
  logic signed [32:0] partial_x_high;
  logic signed [32:0] partial_y_low;
  logic signed [32:0] partial_y_high;
  logic signed [23:0] partial_c;
  logic signed [39:0] product_x;
  logic signed [39:0] product_y;
  logic signed [23:0] product_c;
  logic signed [41:0] line;
  logic               invert;
  logic        [41:0] oriented;
  logic        [40:0] magnitude;
  logic               line_negative;
  logic        [40:0] divisor;
  logic        [42:0] divisor_triple;
  logic               negative_s;
  logic               negative_t;
  logic        [15:0] quotient_s;
  logic        [23:0] quotient_t;
  logic               overflow_s;
  logic               overflow_t;
  logic        [16:0] slope;
  logic        [24:0] intercept;
  logic               line_valid;

  // matrix entries
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        entry[i][j] = f[24*(3*i+j) +: 24];
      end
    end
  end

  // L1 first because both divisions need it, then L2 for the longer division
  always_comb begin
    load_x[0] = transpose ? entry[0][1] : entry[1][0];
    load_y[0] = entry[1][1];
    load_c[0] = transpose ? entry[2][1] : entry[1][2];
    load_x[1] = transpose ? entry[0][2] : entry[2][0];
    load_y[1] = transpose ? entry[1][2] : entry[2][1];
    load_c[1] = entry[2][2];
    load_x[2] = entry[0][0];
    load_y[2] = transpose ? entry[1][0] : entry[0][1];
    load_c[2] = transpose ? entry[2][0] : entry[0][2];
  end

  // coefficient rows, shifted one row a cycle into the multipliers
  always_ff @(posedge clk) begin
    if (start) begin
      coef_x <= load_x;
      coef_y <= load_y;
      coef_c <= load_c;
      point_x <= px;
      point_y <= py;
    end else begin
      coef_x[0] <= coef_x[1];
      coef_x[1] <= coef_x[2];
      coef_y[0] <= coef_y[1];
      coef_y[1] <= coef_y[2];
      coef_c[0] <= coef_c[1];
      coef_c[1] <= coef_c[2];
    end
  end

  // products, split into byte halves of the point over two cycles
  always_ff @(posedge clk) begin
    partial_x_low <= 33'(coef_x[0]) * 33'($signed({1'b0, point_x[7:0]}));
    partial_x_high <= 33'(coef_x[0]) * 33'($signed({1'b0, point_x[15:8]}));
    partial_y_low <= 33'(coef_y[0]) * 33'($signed({1'b0, point_y[7:0]}));
    partial_y_high <= 33'(coef_y[0]) * 33'($signed({1'b0, point_y[15:8]}));
    partial_c <= coef_c[0];
  end

  always_ff @(posedge clk) begin
    product_x <= 40'(partial_x_low) + (40'(partial_x_high) <<< 8);
    product_y <= 40'(partial_y_low) + (40'(partial_y_high) <<< 8);
    product_c <= partial_c;
  end

  // line sum
  always_ff @(posedge clk) begin
    line <= 42'(product_x) + 42'(product_y) + (42'(product_c) <<< 7);
  end

  // Both divisions divide by |L1|, and the dividend is X = -L * sign(L1). A negative
  // quotient is floored as ~floor((|X| * 65536 - 1) / |L1|), so no remainder test is
  // needed, and |X| - 1 of a negative X is ~X.
  assign invert = (phase == 5'd4) ? line[41] : !line_negative;
  assign oriented = (line ^ {42{invert}}) + 42'(invert);
  assign magnitude = oriented[40:0] ^ {41{oriented[41]}};

  always_ff @(posedge clk) begin
    if (phase == 5'd4) begin
      divisor <= magnitude;
      line_negative <= line[41];
    end
    if (phase == 5'd5) begin
      divisor_triple <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
      negative_t <= oriented[41];
    end
    if (phase == 5'd6) begin
      negative_s <= oriented[41];
    end
  end

  // slope division, loaded with L0
  smu_line_divider #(
    .STEPS(8)
  ) u_divider_s (
    .clk            (clk),
    .load           (phase == 5'd6),
    .advance        (phase >= 5'd7 && phase <= 5'd14),
    .check          (phase == 5'd7),
    .divisor        (divisor),
    .divisor_triple (divisor_triple),
    .remainder_init (magnitude),
    .dividend_init  ({16{oriented[41]}}),
    .quotient       (quotient_s),
    .overflow       (overflow_s)
  );

  // intercept division, loaded with L2
  smu_line_divider #(
    .STEPS(12)
  ) u_divider_t (
    .clk            (clk),
    .load           (phase == 5'd5),
    .advance        (phase >= 5'd6 && phase <= 5'd17),
    .check          (phase == 5'd6),
    .divisor        (divisor),
    .divisor_triple (divisor_triple),
    .remainder_init ({8'd0, magnitude[40:8]}),
    .dividend_init  ({magnitude[7:0], {16{oriented[41]}}}),
    .quotient       (quotient_t),
    .overflow       (overflow_t)
  );

  // results
  assign slope = {1'b0, quotient_s} ^ {17{negative_s}};
  assign intercept = {1'b0, quotient_t} ^ {25{negative_t}};
  assign line_valid = !overflow_s && !(negative_s && &quotient_s) && !overflow_t;

  always_ff @(posedge clk) begin
    if (phase == LAST) begin
      s <= line_valid ? slope : '0;
      t <= line_valid ? intercept : '0;
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      valid <= 1'b0;
    end else begin
      if (start) begin
        phase <= 5'd1;
      end else if (phase == LAST) begin
        phase <= '0;
      end else if (phase != '0) begin
        phase <= phase + 5'd1;
      end
      busy <= start || (busy && phase != LAST);
      done <= phase == LAST;
      if (phase == LAST) begin
        valid <= line_valid;
      end
    end
  end

`ifndef SYNTHESIS
  // armed from the first reset on, since gate-level runs start from random values
  logic assertion_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assertion_armed <= 1'b1;
    end
  end

  // the walker waits for busy to fall before it starts a line
  start_when_idle : assert property (@(posedge clk) disable iff (!rst_n || !assertion_armed) !(start && busy));
`endif

endmodule
