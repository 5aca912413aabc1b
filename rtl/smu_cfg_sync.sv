module smu_cfg_sync (
  input  logic         scan_en,
  input  logic         pclk,
  input  logic         prst_core_n,
  input  logic         rst_n,
  input  logic         commit,
  input  logic [647:0] reg_f,
  input  logic [7:0]   reg_temp,
  input  logic [7:0]   reg_fwd_offset,
  input  logic [7:0]   reg_rows,
  input  logic [19:0]  reg_score_min,
  output logic         commit_busy,
  output logic         core_in_reset,
  output logic         core_has_cfg,
  output logic         committed_exists,
  output logic [31:0]  stat_kp_count,
  output logic [31:0]  stat_kept_count,
  input  logic         clk,
  input  logic         rst_core_n,
  input  logic         presetn,
  input  logic         frame_start,
  output logic         cfg_valid,
  output logic [647:0] cfg_f,
  output logic [7:0]   cfg_temp,
  output logic [7:0]   cfg_fwd_offset,
  output logic [7:0]   cfg_rows,
  output logic [19:0]  cfg_score_min,
  input  logic [31:0]  kp_count,
  input  logic [31:0]  kept_count
);

  localparam int CONFIG_BITS = 692;
  localparam int STATUS_BITS = 65;
  localparam logic [CONFIG_BITS-1:0] CONFIG_RESET = {648'd0, 8'd16, 8'he0, 8'd96, 20'h80000};

  logic                   rst_n_pclk;
  logic                   rst_n_pclk_last;
  logic                   presetn_clk;
  logic                   prst_core_n_clk;
  logic                   config_request;
  logic                   config_request_clk;
  logic                   config_ack;
  logic                   config_ack_pclk;
  logic                   status_request;
  logic                   status_request_pclk;
  logic                   status_ack;
  logic                   status_ack_clk;
  logic                   resend;
  logic                   committed_enable;
  logic                   committed_clk;
  logic [CONFIG_BITS-1:0] committed;
  logic                   status_copy;
  logic                   status_clear;
  logic                   status_enable;
  logic                   status_clk;
  logic                   load;
  logic                   pending_clk;
  logic [CONFIG_BITS-1:0] pending;
  logic                   pending_valid;
  logic                   apply;
  logic                   active_clk;
  logic [CONFIG_BITS-1:0] active;
  logic                   snapshot_start;
  logic                   snapshot_clk;
  logic [STATUS_BITS-1:0] snapshot;

  // synchronizers
  smu_sync #(
    .WIDTH (1)
  ) u_rst_n_sync (
    .clk (pclk),
    .d   (rst_n),
    .q   (rst_n_pclk)
  );

  smu_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (pclk),
    .d   (config_ack),
    .q   (config_ack_pclk)
  );

  smu_sync #(
    .WIDTH (1)
  ) u_status_request_sync (
    .clk (pclk),
    .d   (status_request),
    .q   (status_request_pclk)
  );

  smu_sync #(
    .WIDTH (1)
  ) u_presetn_sync (
    .clk (clk),
    .d   (presetn),
    .q   (presetn_clk)
  );

  smu_sync #(
    .WIDTH (1)
  ) u_prst_core_sync (
    .clk (clk),
    .d   (prst_core_n),
    .q   (prst_core_n_clk)
  );

  smu_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (config_request),
    .q   (config_request_clk)
  );

  smu_sync #(
    .WIDTH (1)
  ) u_status_ack_sync (
    .clk (clk),
    .d   (status_ack),
    .q   (status_ack_clk)
  );

  // committed copy
  smu_clock_gate u_committed_gate (
    .clk         (pclk),
    .enable      (committed_enable),
    .test_enable (scan_en),
    .gclk        (committed_clk)
  );

  assign committed_enable = commit || !prst_core_n;

  always_ff @(posedge committed_clk) begin
    if (!prst_core_n) begin
      committed <= CONFIG_RESET;
    end else begin
      committed <= {reg_f, reg_temp, reg_fwd_offset, reg_rows, reg_score_min};
    end
  end

  always_ff @(posedge pclk) begin
    if (!prst_core_n) begin
      committed_exists <= 1'b0;
    end else if (commit) begin
      committed_exists <= 1'b1;
    end
  end

  // configuration request
  // While either reset is asserted only the acknowledge registers follow the
  // other side. The request is cleared instead of following, because a
  // toggle in flight when both follow bounces between the domains until the
  // reset ends and is then taken as a request. The core side has already
  // seen either reset when the clear takes effect, so it absorbs the change.
  always_ff @(posedge pclk) begin
    rst_n_pclk_last <= rst_n_pclk;
  end

  assign resend = rst_n_pclk && !rst_n_pclk_last && committed_exists;
  assign commit_busy = config_request ^ config_ack_pclk;
  assign core_in_reset = !rst_n_pclk;

  always_ff @(posedge pclk) begin
    if (!prst_core_n || !rst_n_pclk) begin
      config_request <= 1'b0;
    end else if (commit || resend) begin
      config_request <= !config_request;
    end
  end

  // status copy
  always_ff @(posedge pclk) begin
    status_ack <= status_request_pclk;
  end

  assign status_copy = (status_request_pclk != status_ack) && prst_core_n && rst_n_pclk;
  assign status_clear = !prst_core_n || !rst_n_pclk;
  assign status_enable = status_copy || status_clear;

  smu_clock_gate u_status_gate (
    .clk         (pclk),
    .enable      (status_enable),
    .test_enable (scan_en),
    .gclk        (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (status_clear) begin
      {stat_kp_count, stat_kept_count, core_has_cfg} <= '0;
    end else begin
      {stat_kp_count, stat_kept_count, core_has_cfg} <= snapshot;
    end
  end

  // pending set
  // The committed copy is stable from its request toggle until the
  // acknowledge returns, so it is sampled here without a synchronizer.
  // The APB side clears its request and copy up to four pclk edges after
  // presetn falls, which can be after a short presetn has ended, so a
  // request is taken only once the APB side's own reset has ended too.
  always_ff @(posedge clk) begin
    config_ack <= config_request_clk;
  end

  assign load = (config_request_clk != config_ack) && rst_core_n && presetn_clk && prst_core_n_clk;

  smu_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending <= committed;
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      pending_valid <= 1'b0;
    end else if (load) begin
      pending_valid <= 1'b1;
    end else if (apply) begin
      pending_valid <= 1'b0;
    end
  end

  // active set
  assign apply = pending_valid && (frame_start || !cfg_valid);

  smu_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (apply),
    .test_enable (scan_en),
    .gclk        (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active <= pending;
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      cfg_valid <= 1'b0;
    end else if (apply) begin
      cfg_valid <= 1'b1;
    end
  end

  assign {cfg_f, cfg_temp, cfg_fwd_offset, cfg_rows, cfg_score_min} = active;

  // status snapshot
  // The status request holds through a reset of either domain. The APB side
  // may not have seen rst_n yet when the core's own reset starts, so the
  // request is cleared only while both resets are asserted.
  assign snapshot_start = (status_request == status_ack_clk) && rst_core_n && presetn_clk;

  always_ff @(posedge clk) begin
    if (!rst_core_n && !presetn_clk) begin
      status_request <= 1'b0;
    end else if (snapshot_start) begin
      status_request <= !status_request;
    end
  end

  smu_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_start),
    .test_enable (scan_en),
    .gclk        (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= {kp_count, kept_count, cfg_valid};
  end

endmodule
