`timescale 1ns/1ps

// The kit's behavioural model ORs a write into the old word and drives X on
// rd_out after an edge with ce_in low. The macro itself overwrites the word,
// and the design never samples rd_out after an idle edge, so this model
// overwrites and holds rd_out instead.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [0:255];

  // read during write returns the old word
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule
