module smu_line_divider #(
  parameter int STEPS = 12
) (
  input  logic                 clk,
  input  logic                 load,
  input  logic                 advance,
  input  logic                 check,
  input  logic [40:0]          divisor,
  input  logic [42:0]          divisor_triple,
  input  logic [40:0]          remainder_init,
  input  logic [2*STEPS-1:0]   dividend_init,
  output logic [2*STEPS-1:0]   quotient,
  output logic                 overflow
);

  logic [40:0]        remainder;
  logic [2*STEPS-1:0] dividend;
  logic [42:0]        partial;
  // bits 42 and 41 of a difference are zero whenever its digit is taken
  /* verilator lint_off UNUSEDSIGNAL */
  logic [43:0]        diff_one;
  logic [43:0]        diff_two;
  logic [43:0]        diff_three;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]         digit;
  logic [40:0]        remainder_next;

  // radix-4 digit from three parallel trial subtractions
  assign partial = {remainder, dividend[2*STEPS-1 -: 2]};
  assign diff_one = {1'b0, partial} - {3'b000, divisor};
  assign diff_two = {1'b0, partial} - {2'b00, divisor, 1'b0};
  assign diff_three = {1'b0, partial} - {1'b0, divisor_triple};

  always_comb begin
    if (!diff_three[43]) begin
      digit = 2'd3;
      remainder_next = diff_three[40:0];
    end else if (!diff_two[43]) begin
      digit = 2'd2;
      remainder_next = diff_two[40:0];
    end else if (!diff_one[43]) begin
      digit = 2'd1;
      remainder_next = diff_one[40:0];
    end else begin
      digit = 2'd0;
      remainder_next = partial[40:0];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      remainder <= remainder_init;
      dividend <= dividend_init;
    end else if (advance) begin
      remainder <= remainder_next;
      dividend <= dividend << 2;
      quotient <= {quotient[2*STEPS-3:0], digit};
    end
  end

  // a first remainder at or above the divisor means the quotient does not fit
  always_ff @(posedge clk) begin
    if (check) begin
      overflow <= remainder >= divisor;
    end
  end

endmodule
