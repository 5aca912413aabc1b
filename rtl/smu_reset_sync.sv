module smu_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_ports_n,
  output logic rst_core_n
);

  smu_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (rst_async_n),
    .q   (rst_ports_n)
  );

  always_ff @(posedge clk) begin
    rst_core_n <= rst_ports_n;
  end

endmodule
