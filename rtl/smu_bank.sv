module smu_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         en,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic         wsel,
  input  logic [255:0] wdata,
  output logic [127:0] rdata
);

  logic         sram_enable;
  logic         sram_write;
  logic [7:0]   sram_address;
  logic [127:0] sram_wdata;
  logic [127:0] sram_rdata;
  logic         read_done;

  // input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
    end else begin
      sram_enable <= en;
      sram_write <= we;
    end
  end

  always_ff @(posedge clk) begin
    sram_address <= addr;
    sram_wdata <= wsel ? wdata[255:128] : wdata[127:0];
  end

  fakeram_256x128 u_sram (
    .rd_out  (sram_rdata),
    .addr_in (sram_address),
    .we_in   (sram_write),
    .wd_in   (sram_wdata),
    .clk     (clk),
    .ce_in   (sram_enable)
  );

  // read register
  // rd_out is unknown after an edge without a read, so it is sampled only
  // in the cycle after a read edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= sram_enable && !sram_write;
    end
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      rdata <= sram_rdata;
    end
  end

endmodule
