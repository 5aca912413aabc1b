module smu_weight (
  input  logic [19:0] diff,
  input  logic [7:0]  temp,
  output logic [14:0] weight
);

  logic [27:0] product;
  logic [23:0] exponent;

  assign product = diff * temp;
  assign exponent = 24'(product >> 4);

  smu_weight_table u_table (
    .exponent (exponent),
    .weight   (weight)
  );

endmodule
