module smu_match_out (
  input  logic        clk,
  input  logic        rst_ports_n,
  input  logic        rst_core_n,
  input  logic        mo_valid,
  input  logic [63:0] mo_data,
  input  logic        mo_last,
  output logic        mo_sent,
  output logic        match_tvalid,
  input  logic        match_tready,
  output logic [63:0] match_tdata,
  output logic        match_tlast,
  output logic [31:0] kp_count,
  output logic [31:0] kept_count
);

  localparam int DEPTH = 8;

  logic [64:0] entry [DEPTH];
  logic [2:0]  write_index;
  logic [2:0]  read_index;
  logic [3:0]  count;
  logic        empty;
  logic        port_free;
  logic        pop;
  logic        transfer;
  logic        kept;

  assign empty = (count == 4'd0);
  assign port_free = !match_tvalid || match_tready;
  assign pop = port_free && !empty && rst_ports_n;
  assign transfer = match_tvalid && match_tready;

  // beat fifo
  // The walker admits a keypoint only while fewer than eight beats are
  // outstanding, so a write never finds the fifo full.
  always_ff @(posedge clk) begin
    if (mo_valid) begin
      entry[write_index] <= {mo_last, mo_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      write_index <= 3'd0;
      read_index <= 3'd0;
      count <= 4'd0;
    end else begin
      if (mo_valid) begin
        write_index <= write_index + 3'd1;
      end
      if (pop) begin
        read_index <= read_index + 3'd1;
      end
      count <= count + 4'(mo_valid) - 4'(pop);
    end
  end

  // port register
  always_ff @(posedge clk) begin
    if (!rst_ports_n) begin
      match_tvalid <= 1'b0;
    end else if (port_free) begin
      match_tvalid <= !empty;
    end
  end

  // tlast is a control output, so it leaves reset low; the data need no reset
  always_ff @(posedge clk) begin
    if (!rst_ports_n) begin
      match_tlast <= 1'b0;
    end else if (pop) begin
      match_tlast <= entry[read_index][64];
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      match_tdata <= entry[read_index][63:0];
    end
  end

  // sent pulse and counters
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      mo_sent <= 1'b0;
      kept <= 1'b0;
      kp_count <= 32'd0;
      kept_count <= 32'd0;
    end else begin
      mo_sent <= transfer;
      kept <= transfer && match_tdata[51];
      kp_count <= kp_count + 32'(mo_sent);
      kept_count <= kept_count + 32'(kept);
    end
  end

endmodule
