module smu_tile_query (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  load_valid,
  input  logic                  load_walk,
  input  logic                  load_half,
  input  logic [127:0]          load_data,
  input  logic [7:0]            load_temp,
  output logic [1:0][1:0][127:0] query,
  output logic [1:0][7:0]       temp
);

  for (genvar walk = 0; walk < 2; walk++) begin : g_walk
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic         enable;
      logic         gated_clk;
      logic [127:0] data;

      assign enable = load_valid && load_walk == 1'(walk) && load_half == 1'(half);

      smu_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gclk        (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        data <= load_data;
      end

      assign query[walk][half] = data;

      // the walk keeps the temperature of its query, so a configuration
      // change never splits a walk
      if (half == 0) begin : g_temp
        logic [7:0] walk_temp;

        always_ff @(posedge gated_clk) begin
          walk_temp <= load_temp;
        end

        assign temp[walk] = walk_temp;
      end
    end
  end

endmodule
