module smu_apb_regs (
  input  logic         pclk,
  input  logic         prst_ports_n,
  input  logic         prst_core_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  // no register uses address bits 1:0 or write data bits 31:24
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         commit,
  output logic [647:0] reg_f,
  output logic [7:0]   reg_temp,
  output logic [7:0]   reg_fwd_offset,
  output logic [7:0]   reg_rows,
  output logic [19:0]  reg_score_min,
  input  logic         commit_busy,
  input  logic         core_in_reset,
  input  logic         core_has_cfg,
  input  logic         committed_exists,
  input  logic [31:0]  stat_kp_count,
  input  logic [31:0]  stat_kept_count
);

  localparam int ENTRIES = 27;

  logic [9:0]  word;
  logic        access;
  logic        setup;
  logic        waiting;
  logic        is_ctrl;
  logic        is_status;
  logic        is_temp;
  logic        is_fwd_offset;
  logic        is_rows;
  logic        is_score_min;
  logic        is_kp_count;
  logic        is_kept_count;
  logic        is_matrix;
  logic [4:0]  entry;
  logic        read_only;
  logic        error;
  logic        write;
  logic [31:0] read_data;

  // address decode
  // Matrix pair p, entry e is at word 0x40 + 16p + e, for p up to 2 and e up to 8.
  assign word = apb_paddr[11:2];
  assign is_ctrl = (word == 10'h000);
  assign is_status = (word == 10'h001);
  assign is_temp = (word == 10'h002);
  assign is_fwd_offset = (word == 10'h003);
  assign is_rows = (word == 10'h004);
  assign is_score_min = (word == 10'h005);
  assign is_kp_count = (word == 10'h006);
  assign is_kept_count = (word == 10'h007);
  assign is_matrix = (word[9:6] == 4'b0001) && (word[5:4] != 2'd3) && (word[3:0] <= 4'd8);
  assign entry = 5'(9 * word[5:4]) + 5'(word[3:0]);
  assign read_only = is_status || is_kp_count || is_kept_count;

  // access checks
  // The address, direction and write data are stable from the setup phase
  // on, so the response is decided there and drives the access phase from
  // registers. Each APB port then has a whole pclk cycle outside the block.
  // A wait cycle decides it again, so an access that waits out a reset of
  // the APB side completes with the registers as they stand after it.
  assign setup = apb_psel && !apb_penable;
  assign access = apb_psel && apb_penable && apb_pready;
  assign waiting = apb_psel && apb_penable && !apb_pready;

  always_comb begin
    error = 1'b0;
    if (!(is_ctrl || read_only || is_temp || is_fwd_offset || is_rows || is_score_min || is_matrix)) begin
      error = 1'b1;
    end else if (apb_pwrite && read_only) begin
      error = 1'b1;
    end else if (!apb_pwrite && is_ctrl) begin
      error = 1'b1;
    end else if (apb_pwrite && is_ctrl && apb_pwdata[0] && (commit_busy || core_in_reset)) begin
      error = 1'b1;
    end else if (!apb_pwrite && (is_kp_count || is_kept_count) && core_in_reset) begin
      error = 1'b1;
    end
  end

  assign write = access && apb_pwrite && !apb_pslverr;
  assign commit = write && is_ctrl && apb_pwdata[0];

  always_ff @(posedge pclk) begin
    if (!prst_ports_n) begin
      apb_pslverr <= 1'b0;
    end else if (setup || waiting) begin
      apb_pslverr <= error;
    end else if (!waiting) begin
      apb_pslverr <= 1'b0;
    end
  end

  // ready
  always_ff @(posedge pclk) begin
    apb_pready <= prst_ports_n;
  end

  // registers
  always_ff @(posedge pclk) begin
    if (!prst_core_n) begin
      reg_temp <= 8'd16;
      reg_fwd_offset <= 8'he0;
      reg_rows <= 8'd96;
      reg_score_min <= 20'h80000;
      reg_f <= '0;
    end else if (write) begin
      if (is_temp) begin
        reg_temp <= apb_pwdata[7:0];
      end
      if (is_fwd_offset) begin
        reg_fwd_offset <= apb_pwdata[7:0];
      end
      if (is_rows) begin
        if (apb_pwdata[7:0] < 8'd4) begin
          reg_rows <= 8'd4;
        end else if (apb_pwdata[7:0] > 8'd128) begin
          reg_rows <= 8'd128;
        end else begin
          reg_rows <= apb_pwdata[7:0];
        end
      end
      if (is_score_min) begin
        reg_score_min <= apb_pwdata[19:0];
      end
      if (is_matrix) begin
        for (int e = 0; e < ENTRIES; e++) begin
          if (entry == 5'(e)) begin
            reg_f[24*e +: 24] <= apb_pwdata[23:0];
          end
        end
      end
    end
  end

  // read data
  always_comb begin
    read_data = 32'd0;
    if (is_status) begin
      read_data = {28'd0, committed_exists, core_in_reset, core_has_cfg, commit_busy};
    end else if (is_temp) begin
      read_data = {24'd0, reg_temp};
    end else if (is_fwd_offset) begin
      read_data = {24'd0, reg_fwd_offset};
    end else if (is_rows) begin
      read_data = {24'd0, reg_rows};
    end else if (is_score_min) begin
      read_data = {12'd0, reg_score_min};
    end else if (is_kp_count) begin
      read_data = stat_kp_count;
    end else if (is_kept_count) begin
      read_data = stat_kept_count;
    end else if (is_matrix) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry == 5'(e)) begin
          read_data = {{8{reg_f[24*e+23]}}, reg_f[24*e +: 24]};
        end
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (!prst_ports_n) begin
      apb_prdata <= 32'd0;
    end else if (setup || waiting) begin
      apb_prdata <= (apb_pwrite || error) ? 32'd0 : read_data;
    end else if (!waiting) begin
      apb_prdata <= 32'd0;
    end
  end

endmodule
