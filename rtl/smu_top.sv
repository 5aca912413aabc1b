module smu_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         map_tvalid,
  output logic         map_tready,
  input  logic [255:0] map_tdata,
  input  logic [15:0]  map_tuser,
  input  logic         map_tlast,
  input  logic         kp_tvalid,
  output logic         kp_tready,
  input  logic [255:0] kp_tdata,
  input  logic [47:0]  kp_tuser,
  input  logic [3:0]   kp_tid,
  input  logic         kp_tlast,
  output logic         match_tvalid,
  input  logic         match_tready,
  output logic [63:0]  match_tdata,
  output logic         match_tlast,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  // chain 16 is stitched by the flow
  // verilator lint_off UNUSEDSIGNAL
  input  logic [16:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [16:0]  scan_out
);

  // resets
  logic          rst_ports_n;
  logic          rst_core_n;
  logic          prst_ports_n;
  logic          prst_core_n;

  // configuration and status
  logic          commit;
  logic [647:0]  reg_f;
  logic [7:0]    reg_temp;
  logic [7:0]    reg_fwd_offset;
  logic [7:0]    reg_rows;
  logic [19:0]   reg_score_min;
  logic          commit_busy;
  logic          core_in_reset;
  logic          core_has_cfg;
  logic          committed_exists;
  logic [31:0]   stat_kp_count;
  logic [31:0]   stat_kept_count;
  logic          cfg_valid;
  logic [647:0]  cfg_f;
  logic [7:0]    cfg_temp;
  logic [7:0]    cfg_fwd_offset;
  logic [7:0]    cfg_rows;
  logic [19:0]   cfg_score_min;
  logic [7:0]    tile_temp;
  logic [31:0]   kp_count;
  logic [31:0]   kept_count;
  logic          frame_start;

  // map beat
  logic          beat_valid;
  logic [255:0]  beat_data;
  logic [6:0]    beat_col;
  logic          beat_view;
  logic [6:0]    beat_row;
  logic          beat_start;
  logic [3:0]    beat_frame;
  logic [1:0]    beat_pair;
  logic          beat_last;
  logic          next_valid;
  logic [255:0]  next_data;
  logic [6:0]    next_col;
  logic          next_last;
  logic          row_valid;
  logic          row_view;
  logic [6:0]    row_number;
  logic          beat_take;
  logic          next_take;
  logic          seen_frame_valid;
  logic [3:0]    seen_frame;
  logic [7:0]    seen_row0;
  logic [7:0]    seen_row1;
  logic [3:0]    prior_frame;
  logic [7:0]    prior_row0;
  logic [7:0]    prior_row1;
  logic          start_held;
  logic          frame_closed;

  // keypoint
  logic          kp_valid;
  logic [255:0]  kp_desc;
  logic [15:0]   kp_x;
  logic [15:0]   kp_y;
  logic [15:0]   kp_id;
  logic [3:0]    kp_frame;
  logic          kp_last;
  logic          kp_wait;
  logic [7:0]    kp_seen0;
  logic [7:0]    kp_seen1;
  logic          kp_take;
  logic          kp_take_next;

  // banks
  logic [7:0]    bank_en;
  logic [7:0]    bank_we;
  logic [63:0]   bank_addr;
  logic [7:0]    bank_wsel;
  logic [511:0]  bank_wdata;
  logic [1023:0] bank_rdata;

  // crossbar
  logic [31:0]   xsel;
  logic [7:0]    xctl_valid;
  logic [7:0]    xctl_half;
  logic [7:0]    xctl_query;
  logic [7:0]    xctl_walk;
  logic [7:0]    xctl_masked;
  logic [55:0]   xctl_pos;
  logic [7:0]    xctl_last;
  logic          qry_load;
  logic [255:0]  qry_desc;

  // tile operands and results
  logic [1023:0] op_data;
  logic [7:0]    op_valid;
  logic [7:0]    op_half;
  logic [7:0]    op_query;
  logic [7:0]    op_walk;
  logic [7:0]    op_masked;
  logic [55:0]   op_pos;
  logic [7:0]    op_last;
  logic [7:0]    res_valid;
  logic [7:0]    res_walk;
  logic [495:0]  res_data;

  // merge and match output
  logic          mrg_valid;
  logic          mrg_walk;
  logic          mrg_found;
  logic [12:0]   mrg_pos;
  logic          mo_valid;
  logic [63:0]   mo_data;
  logic          mo_last;
  logic          mo_sent;

  smu_reset_sync u_rst_core (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_ports_n (rst_ports_n),
    .rst_core_n  (rst_core_n)
  );

  smu_reset_sync u_rst_apb (
    .clk         (pclk),
    .rst_async_n (presetn),
    .rst_ports_n (prst_ports_n),
    .rst_core_n  (prst_core_n)
  );

  smu_apb_regs u_apb_regs (
    .pclk             (pclk),
    .prst_ports_n     (prst_ports_n),
    .prst_core_n      (prst_core_n),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .commit           (commit),
    .reg_f            (reg_f),
    .reg_temp         (reg_temp),
    .reg_fwd_offset   (reg_fwd_offset),
    .reg_rows         (reg_rows),
    .reg_score_min    (reg_score_min),
    .commit_busy      (commit_busy),
    .core_in_reset    (core_in_reset),
    .core_has_cfg     (core_has_cfg),
    .committed_exists (committed_exists),
    .stat_kp_count    (stat_kp_count),
    .stat_kept_count  (stat_kept_count)
  );

  smu_cfg_sync u_cfg_sync (
    .scan_en          (scan_en),
    .pclk             (pclk),
    .prst_core_n      (prst_core_n),
    .rst_n            (rst_n),
    .commit           (commit),
    .reg_f            (reg_f),
    .reg_temp         (reg_temp),
    .reg_fwd_offset   (reg_fwd_offset),
    .reg_rows         (reg_rows),
    .reg_score_min    (reg_score_min),
    .commit_busy      (commit_busy),
    .core_in_reset    (core_in_reset),
    .core_has_cfg     (core_has_cfg),
    .committed_exists (committed_exists),
    .stat_kp_count    (stat_kp_count),
    .stat_kept_count  (stat_kept_count),
    .clk              (clk),
    .rst_core_n       (rst_core_n),
    .presetn          (presetn),
    .frame_start      (frame_start),
    .cfg_valid        (cfg_valid),
    .cfg_f            (cfg_f),
    .cfg_temp         (cfg_temp),
    .cfg_fwd_offset   (cfg_fwd_offset),
    .cfg_rows         (cfg_rows),
    .cfg_score_min    (cfg_score_min),
    .kp_count         (kp_count),
    .kept_count       (kept_count)
  );

  // temperature for the tiles and the merge, one register beside the crossbar
  always_ff @(posedge clk) begin
    tile_temp <= cfg_temp;
  end

  smu_map_in u_map_in (
    .clk              (clk),
    .rst_ports_n      (rst_ports_n),
    .rst_core_n       (rst_core_n),
    .cfg_valid        (cfg_valid),
    .map_tvalid       (map_tvalid),
    .map_tready       (map_tready),
    .map_tdata        (map_tdata),
    .map_tuser        (map_tuser),
    .map_tlast        (map_tlast),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_col         (beat_col),
    .beat_view        (beat_view),
    .beat_row         (beat_row),
    .beat_start       (beat_start),
    .beat_frame       (beat_frame),
    .beat_pair        (beat_pair),
    .beat_last        (beat_last),
    .next_valid       (next_valid),
    .next_data        (next_data),
    .next_col         (next_col),
    .next_last        (next_last),
    .row_valid        (row_valid),
    .row_view         (row_view),
    .row_number       (row_number),
    .beat_take        (beat_take),
    .next_take        (next_take),
    .seen_frame_valid (seen_frame_valid),
    .seen_frame       (seen_frame),
    .seen_row0        (seen_row0),
    .seen_row1        (seen_row1),
    .prior_frame      (prior_frame),
    .prior_row0       (prior_row0),
    .prior_row1       (prior_row1),
    .start_held       (start_held)
  );

  smu_kp_in u_kp_in (
    .clk              (clk),
    .rst_ports_n      (rst_ports_n),
    .rst_core_n       (rst_core_n),
    .cfg_valid        (cfg_valid),
    .kp_tvalid        (kp_tvalid),
    .kp_tready        (kp_tready),
    .kp_tdata         (kp_tdata),
    .kp_tuser         (kp_tuser),
    .kp_tid           (kp_tid),
    .kp_tlast         (kp_tlast),
    .seen_frame_valid (seen_frame_valid),
    .seen_frame       (seen_frame),
    .seen_row0        (seen_row0),
    .seen_row1        (seen_row1),
    .prior_frame      (prior_frame),
    .prior_row0       (prior_row0),
    .prior_row1       (prior_row1),
    .start_held       (start_held),
    .frame_start      (frame_start),
    .frame_closed     (frame_closed),
    .kp_valid         (kp_valid),
    .kp_desc          (kp_desc),
    .kp_x             (kp_x),
    .kp_y             (kp_y),
    .kp_id            (kp_id),
    .kp_frame         (kp_frame),
    .kp_last          (kp_last),
    .kp_wait          (kp_wait),
    .kp_seen0         (kp_seen0),
    .kp_seen1         (kp_seen1),
    .kp_take          (kp_take),
    .kp_take_next     (kp_take_next)
  );

  smu_walker u_walker (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .cfg_f          (cfg_f),
    .cfg_fwd_offset (cfg_fwd_offset),
    .cfg_rows       (cfg_rows),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_col       (beat_col),
    .beat_view      (beat_view),
    .beat_row       (beat_row),
    .beat_start     (beat_start),
    .beat_frame     (beat_frame),
    .beat_pair      (beat_pair),
    .beat_last      (beat_last),
    .next_valid     (next_valid),
    .next_data      (next_data),
    .next_col       (next_col),
    .next_last      (next_last),
    .row_valid      (row_valid),
    .row_view       (row_view),
    .row_number     (row_number),
    .beat_take      (beat_take),
    .next_take      (next_take),
    .frame_start    (frame_start),
    .frame_closed   (frame_closed),
    .kp_valid       (kp_valid),
    .kp_desc        (kp_desc),
    .kp_x           (kp_x),
    .kp_y           (kp_y),
    .kp_id          (kp_id),
    .kp_frame       (kp_frame),
    .kp_last        (kp_last),
    .kp_wait        (kp_wait),
    .kp_seen0       (kp_seen0),
    .kp_seen1       (kp_seen1),
    .kp_take        (kp_take),
    .kp_take_next   (kp_take_next),
    .bank_en        (bank_en),
    .bank_we        (bank_we),
    .bank_addr      (bank_addr),
    .bank_wsel      (bank_wsel),
    .bank_wdata     (bank_wdata),
    .xsel           (xsel),
    .xctl_valid     (xctl_valid),
    .xctl_half      (xctl_half),
    .xctl_query     (xctl_query),
    .xctl_walk      (xctl_walk),
    .xctl_masked    (xctl_masked),
    .xctl_pos       (xctl_pos),
    .xctl_last      (xctl_last),
    .qry_load       (qry_load),
    .qry_desc       (qry_desc),
    .mrg_valid      (mrg_valid),
    .mrg_walk       (mrg_walk),
    .mrg_found      (mrg_found),
    .mrg_pos        (mrg_pos),
    .mo_valid       (mo_valid),
    .mo_data        (mo_data),
    .mo_last        (mo_last),
    .mo_sent        (mo_sent)
  );

  smu_bank u_bank0 (
    .clk   (clk),
    .rst_n (rst_core_n),
    .en    (bank_en[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[7:0]),
    .wsel  (bank_wsel[0]),
    .wdata (bank_wdata[255:0]),
    .rdata (bank_rdata[127:0])
  );

  smu_bank u_bank1 (
    .clk   (clk),
    .rst_n (rst_core_n),
    .en    (bank_en[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[15:8]),
    .wsel  (bank_wsel[1]),
    .wdata (bank_wdata[511:256]),
    .rdata (bank_rdata[255:128])
  );

  smu_bank u_bank2 (
    .clk   (clk),
    .rst_n (rst_core_n),
    .en    (bank_en[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[23:16]),
    .wsel  (bank_wsel[2]),
    .wdata (bank_wdata[255:0]),
    .rdata (bank_rdata[383:256])
  );

  smu_bank u_bank3 (
    .clk   (clk),
    .rst_n (rst_core_n),
    .en    (bank_en[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[31:24]),
    .wsel  (bank_wsel[3]),
    .wdata (bank_wdata[511:256]),
    .rdata (bank_rdata[511:384])
  );

  smu_bank u_bank4 (
    .clk   (clk),
    .rst_n (rst_core_n),
    .en    (bank_en[4]),
    .we    (bank_we[4]),
    .addr  (bank_addr[39:32]),
    .wsel  (bank_wsel[4]),
    .wdata (bank_wdata[255:0]),
    .rdata (bank_rdata[639:512])
  );

  smu_bank u_bank5 (
    .clk   (clk),
    .rst_n (rst_core_n),
    .en    (bank_en[5]),
    .we    (bank_we[5]),
    .addr  (bank_addr[47:40]),
    .wsel  (bank_wsel[5]),
    .wdata (bank_wdata[511:256]),
    .rdata (bank_rdata[767:640])
  );

  smu_bank u_bank6 (
    .clk   (clk),
    .rst_n (rst_core_n),
    .en    (bank_en[6]),
    .we    (bank_we[6]),
    .addr  (bank_addr[55:48]),
    .wsel  (bank_wsel[6]),
    .wdata (bank_wdata[255:0]),
    .rdata (bank_rdata[895:768])
  );

  smu_bank u_bank7 (
    .clk   (clk),
    .rst_n (rst_core_n),
    .en    (bank_en[7]),
    .we    (bank_we[7]),
    .addr  (bank_addr[63:56]),
    .wsel  (bank_wsel[7]),
    .wdata (bank_wdata[511:256]),
    .rdata (bank_rdata[1023:896])
  );

  smu_xbar u_xbar (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .bank_rdata  (bank_rdata),
    .xsel        (xsel),
    .xctl_valid  (xctl_valid),
    .xctl_half   (xctl_half),
    .xctl_query  (xctl_query),
    .xctl_walk   (xctl_walk),
    .xctl_masked (xctl_masked),
    .xctl_pos    (xctl_pos),
    .xctl_last   (xctl_last),
    .qry_load    (qry_load),
    .qry_desc    (qry_desc),
    .op_data     (op_data),
    .op_valid    (op_valid),
    .op_half     (op_half),
    .op_query    (op_query),
    .op_walk     (op_walk),
    .op_masked   (op_masked),
    .op_pos      (op_pos),
    .op_last     (op_last)
  );

  smu_tile u_tile0 (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .op_valid  (op_valid[0]),
    .op_data   (op_data[127:0]),
    .op_half   (op_half[0]),
    .op_query  (op_query[0]),
    .op_walk   (op_walk[0]),
    .op_masked (op_masked[0]),
    .op_pos    (op_pos[6:0]),
    .op_last   (op_last[0]),
    .cfg_temp  (tile_temp),
    .res_valid (res_valid[0]),
    .res_walk  (res_walk[0]),
    .res_data  (res_data[61:0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[1:0]),
    .scan_out  (scan_out[1:0])
  );

  smu_tile u_tile1 (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .op_valid  (op_valid[1]),
    .op_data   (op_data[255:128]),
    .op_half   (op_half[1]),
    .op_query  (op_query[1]),
    .op_walk   (op_walk[1]),
    .op_masked (op_masked[1]),
    .op_pos    (op_pos[13:7]),
    .op_last   (op_last[1]),
    .cfg_temp  (tile_temp),
    .res_valid (res_valid[1]),
    .res_walk  (res_walk[1]),
    .res_data  (res_data[123:62]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:2]),
    .scan_out  (scan_out[3:2])
  );

  smu_tile u_tile2 (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .op_valid  (op_valid[2]),
    .op_data   (op_data[383:256]),
    .op_half   (op_half[2]),
    .op_query  (op_query[2]),
    .op_walk   (op_walk[2]),
    .op_masked (op_masked[2]),
    .op_pos    (op_pos[20:14]),
    .op_last   (op_last[2]),
    .cfg_temp  (tile_temp),
    .res_valid (res_valid[2]),
    .res_walk  (res_walk[2]),
    .res_data  (res_data[185:124]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[5:4]),
    .scan_out  (scan_out[5:4])
  );

  smu_tile u_tile3 (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .op_valid  (op_valid[3]),
    .op_data   (op_data[511:384]),
    .op_half   (op_half[3]),
    .op_query  (op_query[3]),
    .op_walk   (op_walk[3]),
    .op_masked (op_masked[3]),
    .op_pos    (op_pos[27:21]),
    .op_last   (op_last[3]),
    .cfg_temp  (tile_temp),
    .res_valid (res_valid[3]),
    .res_walk  (res_walk[3]),
    .res_data  (res_data[247:186]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:6]),
    .scan_out  (scan_out[7:6])
  );

  smu_tile u_tile4 (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .op_valid  (op_valid[4]),
    .op_data   (op_data[639:512]),
    .op_half   (op_half[4]),
    .op_query  (op_query[4]),
    .op_walk   (op_walk[4]),
    .op_masked (op_masked[4]),
    .op_pos    (op_pos[34:28]),
    .op_last   (op_last[4]),
    .cfg_temp  (tile_temp),
    .res_valid (res_valid[4]),
    .res_walk  (res_walk[4]),
    .res_data  (res_data[309:248]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[9:8]),
    .scan_out  (scan_out[9:8])
  );

  smu_tile u_tile5 (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .op_valid  (op_valid[5]),
    .op_data   (op_data[767:640]),
    .op_half   (op_half[5]),
    .op_query  (op_query[5]),
    .op_walk   (op_walk[5]),
    .op_masked (op_masked[5]),
    .op_pos    (op_pos[41:35]),
    .op_last   (op_last[5]),
    .cfg_temp  (tile_temp),
    .res_valid (res_valid[5]),
    .res_walk  (res_walk[5]),
    .res_data  (res_data[371:310]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:10]),
    .scan_out  (scan_out[11:10])
  );

  smu_tile u_tile6 (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .op_valid  (op_valid[6]),
    .op_data   (op_data[895:768]),
    .op_half   (op_half[6]),
    .op_query  (op_query[6]),
    .op_walk   (op_walk[6]),
    .op_masked (op_masked[6]),
    .op_pos    (op_pos[48:42]),
    .op_last   (op_last[6]),
    .cfg_temp  (tile_temp),
    .res_valid (res_valid[6]),
    .res_walk  (res_walk[6]),
    .res_data  (res_data[433:372]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[13:12]),
    .scan_out  (scan_out[13:12])
  );

  smu_tile u_tile7 (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .op_valid  (op_valid[7]),
    .op_data   (op_data[1023:896]),
    .op_half   (op_half[7]),
    .op_query  (op_query[7]),
    .op_walk   (op_walk[7]),
    .op_masked (op_masked[7]),
    .op_pos    (op_pos[55:49]),
    .op_last   (op_last[7]),
    .cfg_temp  (tile_temp),
    .res_valid (res_valid[7]),
    .res_walk  (res_walk[7]),
    .res_data  (res_data[495:434]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:14]),
    .scan_out  (scan_out[15:14])
  );

  smu_merge u_merge (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .res_valid     (res_valid),
    .res_walk      (res_walk),
    .res_data      (res_data),
    .cfg_temp      (tile_temp),
    .cfg_score_min (cfg_score_min),
    .mrg_valid     (mrg_valid),
    .mrg_walk      (mrg_walk),
    .mrg_found     (mrg_found),
    .mrg_pos       (mrg_pos)
  );

  smu_match_out u_match_out (
    .clk          (clk),
    .rst_ports_n  (rst_ports_n),
    .rst_core_n   (rst_core_n),
    .mo_valid     (mo_valid),
    .mo_data      (mo_data),
    .mo_last      (mo_last),
    .mo_sent      (mo_sent),
    .match_tvalid (match_tvalid),
    .match_tready (match_tready),
    .match_tdata  (match_tdata),
    .match_tlast  (match_tlast),
    .kp_count     (kp_count),
    .kept_count   (kept_count)
  );

  assign scan_out[16] = 1'b0;

`ifndef SYNTHESIS
  // Gate-level runs start from random register values, so the assertions below
  // are armed only once the core reset has been seen.
  logic assertions_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      assertions_armed <= 1'b1;
    end
  end

  // every word issued to a tile in E0 must reach the tile's input port three
  // edges later, so that its input register (E4) feeds the operand stage in E5.
  operand_delay0 : assert property (@(posedge clk) disable iff (!rst_core_n || !assertions_armed)
    op_valid[0] == $past(xctl_valid[0], 3)
    && (!op_valid[0] || (op_half[0] == $past(xctl_half[0], 3)
      && op_query[0] == $past(xctl_query[0], 3)
      && op_walk[0] == $past(xctl_walk[0], 3)
      && op_masked[0] == $past(xctl_masked[0], 3)
      && op_pos[6:0] == $past(xctl_pos[6:0], 3)
      && op_last[0] == $past(xctl_last[0], 3))));

  operand_delay1 : assert property (@(posedge clk) disable iff (!rst_core_n || !assertions_armed)
    op_valid[1] == $past(xctl_valid[1], 3)
    && (!op_valid[1] || (op_half[1] == $past(xctl_half[1], 3)
      && op_query[1] == $past(xctl_query[1], 3)
      && op_walk[1] == $past(xctl_walk[1], 3)
      && op_masked[1] == $past(xctl_masked[1], 3)
      && op_pos[13:7] == $past(xctl_pos[13:7], 3)
      && op_last[1] == $past(xctl_last[1], 3))));

  operand_delay2 : assert property (@(posedge clk) disable iff (!rst_core_n || !assertions_armed)
    op_valid[2] == $past(xctl_valid[2], 3)
    && (!op_valid[2] || (op_half[2] == $past(xctl_half[2], 3)
      && op_query[2] == $past(xctl_query[2], 3)
      && op_walk[2] == $past(xctl_walk[2], 3)
      && op_masked[2] == $past(xctl_masked[2], 3)
      && op_pos[20:14] == $past(xctl_pos[20:14], 3)
      && op_last[2] == $past(xctl_last[2], 3))));

  operand_delay3 : assert property (@(posedge clk) disable iff (!rst_core_n || !assertions_armed)
    op_valid[3] == $past(xctl_valid[3], 3)
    && (!op_valid[3] || (op_half[3] == $past(xctl_half[3], 3)
      && op_query[3] == $past(xctl_query[3], 3)
      && op_walk[3] == $past(xctl_walk[3], 3)
      && op_masked[3] == $past(xctl_masked[3], 3)
      && op_pos[27:21] == $past(xctl_pos[27:21], 3)
      && op_last[3] == $past(xctl_last[3], 3))));

  operand_delay4 : assert property (@(posedge clk) disable iff (!rst_core_n || !assertions_armed)
    op_valid[4] == $past(xctl_valid[4], 3)
    && (!op_valid[4] || (op_half[4] == $past(xctl_half[4], 3)
      && op_query[4] == $past(xctl_query[4], 3)
      && op_walk[4] == $past(xctl_walk[4], 3)
      && op_masked[4] == $past(xctl_masked[4], 3)
      && op_pos[34:28] == $past(xctl_pos[34:28], 3)
      && op_last[4] == $past(xctl_last[4], 3))));

  operand_delay5 : assert property (@(posedge clk) disable iff (!rst_core_n || !assertions_armed)
    op_valid[5] == $past(xctl_valid[5], 3)
    && (!op_valid[5] || (op_half[5] == $past(xctl_half[5], 3)
      && op_query[5] == $past(xctl_query[5], 3)
      && op_walk[5] == $past(xctl_walk[5], 3)
      && op_masked[5] == $past(xctl_masked[5], 3)
      && op_pos[41:35] == $past(xctl_pos[41:35], 3)
      && op_last[5] == $past(xctl_last[5], 3))));

  operand_delay6 : assert property (@(posedge clk) disable iff (!rst_core_n || !assertions_armed)
    op_valid[6] == $past(xctl_valid[6], 3)
    && (!op_valid[6] || (op_half[6] == $past(xctl_half[6], 3)
      && op_query[6] == $past(xctl_query[6], 3)
      && op_walk[6] == $past(xctl_walk[6], 3)
      && op_masked[6] == $past(xctl_masked[6], 3)
      && op_pos[48:42] == $past(xctl_pos[48:42], 3)
      && op_last[6] == $past(xctl_last[6], 3))));

  operand_delay7 : assert property (@(posedge clk) disable iff (!rst_core_n || !assertions_armed)
    op_valid[7] == $past(xctl_valid[7], 3)
    && (!op_valid[7] || (op_half[7] == $past(xctl_half[7], 3)
      && op_query[7] == $past(xctl_query[7], 3)
      && op_walk[7] == $past(xctl_walk[7], 3)
      && op_masked[7] == $past(xctl_masked[7], 3)
      && op_pos[55:49] == $past(xctl_pos[55:49], 3)
      && op_last[7] == $past(xctl_last[7], 3))));
`endif

endmodule
