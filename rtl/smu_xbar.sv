module smu_xbar (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [1023:0] bank_rdata,
  input  logic [31:0]   xsel,
  input  logic [7:0]    xctl_valid,
  input  logic [7:0]    xctl_half,
  input  logic [7:0]    xctl_query,
  input  logic [7:0]    xctl_walk,
  input  logic [7:0]    xctl_masked,
  input  logic [55:0]   xctl_pos,
  input  logic [7:0]    xctl_last,
  input  logic          qry_load,
  input  logic [255:0]  qry_desc,
  output logic [1023:0] op_data,
  output logic [7:0]    op_valid,
  output logic [7:0]    op_half,
  output logic [7:0]    op_query,
  output logic [7:0]    op_walk,
  output logic [7:0]    op_masked,
  output logic [55:0]   op_pos,
  output logic [7:0]    op_last
);

  localparam int TILES = 8;
  localparam int BANKS = 8;
  localparam int QUERY_SOURCE = 8;

  logic [7:0]   valid_e1;
  logic [7:0]   valid_e2;
  logic [31:0]  select_e1;
  logic [31:0]  select_e2;
  logic [7:0]   half_e1;
  logic [7:0]   half_e2;
  logic [7:0]   query_e1;
  logic [7:0]   query_e2;
  logic [7:0]   walk_e1;
  logic [7:0]   walk_e2;
  logic [7:0]   masked_e1;
  logic [7:0]   masked_e2;
  logic [55:0]  pos_e1;
  logic [55:0]  pos_e2;
  logic [7:0]   last_e1;
  logic [7:0]   last_e2;
  logic [8:0]   source_e3 [TILES];
  logic [255:0] query_word;
  logic [127:0] query_read;

  // valid delay, E1 to E3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_e1 <= '0;
      valid_e2 <= '0;
      op_valid <= '0;
    end else begin
      valid_e1 <= xctl_valid;
      valid_e2 <= valid_e1;
      op_valid <= valid_e2;
    end
  end

  // select and control delay, E1 to E3
  always_ff @(posedge clk) begin
    select_e1 <= xsel;
    half_e1 <= xctl_half;
    query_e1 <= xctl_query;
    walk_e1 <= xctl_walk;
    masked_e1 <= xctl_masked;
    pos_e1 <= xctl_pos;
    last_e1 <= xctl_last;

    select_e2 <= select_e1;
    half_e2 <= half_e1;
    query_e2 <= query_e1;
    walk_e2 <= walk_e1;
    masked_e2 <= masked_e1;
    pos_e2 <= pos_e1;
    last_e2 <= last_e1;

    op_half <= half_e2;
    op_query <= query_e2;
    op_walk <= walk_e2;
    op_masked <= masked_e2;
    op_pos <= pos_e2;
    op_last <= last_e2;
  end

  // one-hot sources in E3
  // The select is decoded a stage early so that every source passes the
  // same and-or depth in the crossbar cycle.
  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      for (int s = 0; s <= QUERY_SOURCE; s++) begin
        source_e3[t][s] <= (select_e2[4*t +: 4] == 4'(s));
      end
    end
  end

  // query register and query read register
  always_ff @(posedge clk) begin
    if (qry_load) begin
      query_word <= qry_desc;
    end
  end

  always_ff @(posedge clk) begin
    if (select_e2[3:0] == 4'(QUERY_SOURCE)) begin
      query_read <= half_e2[0] ? query_word[255:128] : query_word[127:0];
    end
  end

  // crossbar
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      op_data[128*t +: 128] = {128{source_e3[t][QUERY_SOURCE]}} & query_read;
      for (int b = 0; b < BANKS; b++) begin
        op_data[128*t +: 128] = op_data[128*t +: 128] | ({128{source_e3[t][b]}} & bank_rdata[128*b +: 128]);
      end
    end
  end

endmodule
