module smu_walker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [647:0] cfg_f,
  input  logic [7:0]   cfg_fwd_offset,
  input  logic [7:0]   cfg_rows,
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic [6:0]   beat_col,
  input  logic         beat_view,
  input  logic [6:0]   beat_row,
  input  logic         beat_start,
  input  logic [3:0]   beat_frame,
  input  logic [1:0]   beat_pair,
  input  logic         beat_last,
  input  logic         next_valid,
  input  logic [255:0] next_data,
  input  logic [6:0]   next_col,
  input  logic         next_last,
  input  logic         row_valid,
  input  logic         row_view,
  input  logic [6:0]   row_number,
  output logic         beat_take,
  output logic         next_take,
  output logic         frame_start,
  output logic         frame_closed,
  input  logic         kp_valid,
  input  logic [255:0] kp_desc,
  input  logic [15:0]  kp_x,
  input  logic [15:0]  kp_y,
  input  logic [15:0]  kp_id,
  input  logic [3:0]   kp_frame,
  input  logic         kp_last,
  input  logic         kp_wait,
  input  logic [7:0]   kp_seen0,
  input  logic [7:0]   kp_seen1,
  output logic         kp_take,
  output logic         kp_take_next,
  output logic [7:0]   bank_en,
  output logic [7:0]   bank_we,
  output logic [63:0]  bank_addr,
  output logic [7:0]   bank_wsel,
  output logic [511:0] bank_wdata,
  output logic [31:0]  xsel,
  output logic [7:0]   xctl_valid,
  output logic [7:0]   xctl_half,
  output logic [7:0]   xctl_query,
  output logic [7:0]   xctl_walk,
  output logic [7:0]   xctl_masked,
  output logic [55:0]  xctl_pos,
  output logic [7:0]   xctl_last,
  output logic         qry_load,
  output logic [255:0] qry_desc,
  input  logic         mrg_valid,
  input  logic         mrg_walk,
  input  logic         mrg_found,
  input  logic [12:0]  mrg_pos,
  output logic         mo_valid,
  output logic [63:0]  mo_data,
  output logic         mo_last,
  input  logic         mo_sent
);

  localparam logic [2:0] WORD_NONE = 3'd0;
  localparam logic [2:0] WORD_FQ = 3'd1;
  localparam logic [2:0] WORD_FS = 3'd2;
  localparam logic [2:0] WORD_RQ = 3'd3;
  localparam logic [2:0] WORD_RS = 3'd4;

  localparam logic [1:0] SEG_IDLE = 2'd0;
  localparam logic [1:0] SEG_FWD = 2'd1;
  localparam logic [1:0] SEG_REV = 2'd2;

  // frame and row state
  logic              have_frame;
  logic [3:0]        frame_number;
  logic [1:0]        frame_pair;
  logic              last_seen;
  logic signed [7:0] row_done [2];
  logic signed [7:0] row_started [2];
  logic              row_wrote;
  logic [1:0]        pair_select;
  logic [215:0]      pair_f;

  // keypoint in the input register
  logic              kp_ready;
  logic [3:0]        frame_gap;
  logic              kp_current;
  logic              kp_later;
  logic              kp_earlier;
  logic              kp_inside;
  logic              kp_masked_only;
  logic [10:0]       start_sum;
  logic [9:0]        review_sum;
  logic [9:0]        row_sum_y;
  logic [9:0]        lor_raw;
  logic [6:0]        rows_top;
  logic [6:0]        geo_x0;
  logic [6:0]        geo_x32;
  logic [6:0]        geo_x63;
  logic [6:0]        geo_xr;
  logic [6:0]        geo_lor;
  logic [12:0]       geo_kcol;

  // forward line and window
  logic              lf_start;
  logic              lf_started;
  logic              lf_busy;
  logic              lf_done;
  logic              lf_line_ok;
  logic [16:0]       lf_s;
  logic [24:0]       lf_t;
  logic              w1_valid;
  logic              w1_ok;
  logic signed [16:0] w1_s;
  logic signed [24:0] w1_t;
  logic signed [23:0] w1_p0;
  logic signed [23:0] w1_p32;
  logic signed [23:0] w1_p63;
  logic              w2_valid;
  logic              w2_ok;
  logic signed [16:0] w2_s;
  logic signed [25:0] w2_base;
  logic signed [9:0] w2_rf;
  logic signed [9:0] w2_end;
  logic signed [9:0] w2_first;
  logic signed [10:0] lof_raw;
  logic              w3_valid;
  logic              w3_ok;
  logic signed [16:0] w3_s;
  logic signed [25:0] w3_base;
  logic [6:0]        w3_lof;
  logic signed [9:0] w3_low_touch;
  logic signed [9:0] w3_high_touch;
  logic [2:0]        w3_fneed;
  logic [2:0]        w3_favail;
  logic [2:0]        w3_ravail;

  // admission stage
  logic              adm_known;
  logic              adm_go;
  logic              adm_go_next;
  logic              adm_known_next;
  logic              noline_known;
  logic signed [16:0] adm_s;
  logic signed [25:0] adm_base;
  logic [6:0]        adm_x0;
  logic [6:0]        adm_lof;
  logic [2:0]        adm_favail;
  logic [2:0]        adm_fneed;
  logic              adm_mask;
  logic [6:0]        adm_xr;
  logic [6:0]        adm_lor;
  logic [2:0]        adm_ravail;
  logic [12:0]       adm_kcol;

  // keypoint table
  logic [3:0]        adm_ptr;
  logic [3:0]        fwd_ptr;
  logic [3:0]        fres_ptr;
  logic [3:0]        rline_ptr;
  logic [3:0]        rsel_ptr;
  logic [3:0]        rres_ptr;
  logic [3:0]        credit;
  logic [15:0]       e_id [8];
  logic [3:0]        e_frame [8];
  logic [1:0]        e_pair [8];
  logic              e_last [8];
  logic [12:0]       e_kcol [8];
  logic signed [16:0] e_s [8];
  logic signed [25:0] e_base [8];
  logic [6:0]        e_x0 [8];
  logic [6:0]        e_lof [8];
  logic [2:0]        e_favail [8];
  logic [2:0]        e_fneed [8];
  logic [2:0]        e_fpin [8];
  logic [2:0]        e_rpin [8];
  logic              e_mask [8];
  logic [6:0]        e_xr [8];
  logic [6:0]        e_lor [8];
  logic [2:0]        e_ravail [8];
  logic              e_pin [8];
  logic              e_pre [8];
  logic              e_ffound [8];
  logic [12:0]       e_fpos [8];
  logic [6:0]        e_cq [8];
  logic [6:0]        e_rq [8];
  logic              e_need [8];
  logic              e_rdy [8];
  logic signed [16:0] e_rs [8];
  logic signed [25:0] e_rbase [8];
  logic              e_rmask [8];
  logic              e_qdrop [8];

  // descriptor queue
  logic [2:0]        desc_count;
  logic [255:0]      desc0;
  logic [255:0]      desc1;
  logic [255:0]      desc2;
  logic [255:0]      desc3;
  logic [255:0]      desc_next [4];
  logic [3:0]        desc_load;
  logic [3:0]        desc_clk;

  // schedule
  logic              head_ready;
  logic              head_rows;
  logic              rev_rows;
  logic              rev_ready;
  logic [2:0]        head_idx;
  logic [2:0]        rsel_idx;
  logic [1:0]        seg;
  logic [4:0]        seg_count;
  logic              rev_on;
  logic              seg_end;
  logic              fwd_end;
  logic              take_fwd;
  logic              take_rev;
  logic [2:0]        f_tag;
  logic signed [16:0] f_s;
  logic signed [25:0] f_acc;
  logic [6:0]        f_x0;
  logic [6:0]        f_lof;
  logic [2:0]        f_favail;
  logic              f_mask;
  logic signed [19:0] f_mult [8];
  logic [2:0]        r_tag;
  logic signed [16:0] r_s;
  logic signed [25:0] r_acc;
  logic [6:0]        r_xr;
  logic [6:0]        r_lor;
  logic [2:0]        r_ravail;
  logic              r_mask;
  logic [6:0]        r_cq;
  logic [1:0]        r_rq_slot;
  logic signed [19:0] r_mult [8];
  logic [2:0]        s_kind;
  logic [2:0]        s_pair;
  logic              s_half;

  // issue pipeline, stages a and b ahead of the issue register
  logic [2:0]        a_kind;
  logic              a_half;
  logic              a_last;
  logic [2:0]        a_tag;
  logic signed [9:0] a_row [8];
  logic [6:0]        a_col;
  logic [6:0]        a_lo;
  logic [2:0]        a_avail;
  logic              a_mask;
  logic [2:0]        a_rot;
  logic [7:0]        a_qaddr;
  logic signed [10:0] a_offset [8];
  logic [2:0]        b_kind;
  logic              b_half;
  logic              b_last;
  logic [2:0]        b_tag;
  logic [7:0]        b_masked;
  logic [1:0]        b_slot [8];
  logic [6:0]        b_col [8];
  logic [2:0]        b_rot;
  logic [7:0]        b_qaddr;
  logic              b_sample;
  logic              b_view;

  // map writes
  logic              beat_old;
  logic              row_ok;
  logic              row_ok_valid;
  logic              row_ok_view;
  logic [6:0]        row_ok_number;
  logic              row_checked;
  logic              start_ok;
  logic              bank_free;
  logic              next_free;
  logic              gate_ok;
  logic [7:0]        write_head;
  logic [7:0]        write_next;
  logic [6:0]        write_col [8];
  logic [2:0]        bank_tile [8];

  // pins
  logic signed [8:0] pin_target;
  logic [6:0]        pin_low [8];
  logic [2:0]        pin_avail [8];
  logic signed [9:0] pin_offset [8];
  logic [7:0]        pin_hit;
  logic [6:0]        adm_low;
  logic [2:0]        adm_avail;
  logic signed [9:0] adm_offset;
  logic              adm_hit;
  logic              unknown_hit;
  logic              table_empty;
  logic              closing;

  // pin release
  logic [3:0]        table_count;
  logic [3:0]        fwd_count;
  logic [3:0]        rev_count;
  logic              table_full;
  logic [2:0]        age [8];
  logic [7:0]        f_open;
  logic [7:0]        r_open;
  logic [7:0]        f_late;
  logic [7:0]        r_late;
  logic [7:0]        f_wait;
  logic [7:0]        r_wait;
  logic              adm_late;
  logic              adm_wait;
  logic              release_check;
  logic signed [8:0] release_target;
  logic [6:0]        release_low [8];
  logic [2:0]        release_avail [8];
  logic signed [9:0] release_offset [8];
  logic [7:0]        release_pin;
  logic [6:0]        adm_release_low;
  logic [2:0]        adm_release_avail;
  logic signed [9:0] adm_release_offset;
  logic              adm_release_pin;
  logic [7:0]        before_fwd;
  logic [7:0]        before_rev;
  logic [7:0]        release_hit;
  logic [2:0]        fwd_clear [8];
  logic [2:0]        rev_clear [8];
  logic [7:0]        query_clear;
  logic              adm_release;
  logic [2:0]        adm_fclear;
  logic [2:0]        adm_rclear;
  logic [2:0]        adm_favail_kept;
  logic [2:0]        adm_fneed_kept;
  logic [2:0]        adm_ravail_kept;

  // forward results
  logic              p1_valid;
  logic [2:0]        p1_tag;
  logic              p1_found;
  logic [12:0]       p1_pos;
  logic [6:0]        p1_cq;
  logic [7:0]        cq_sum;
  logic              p2_valid;
  logic [2:0]        p2_tag;
  logic              p2_found;
  logic [12:0]       p2_pos;
  logic [6:0]        p2_cq;
  logic signed [16:0] p2_s;
  logic signed [7:0] p2_step;
  logic signed [25:0] p2_base;
  logic              p3_valid;
  logic [2:0]        p3_tag;
  logic              p3_found;
  logic [12:0]       p3_pos;
  logic [6:0]        p3_cq;
  logic signed [24:0] p3_prod;
  logic signed [25:0] p3_base;
  logic              p4_valid;
  logic [2:0]        p4_tag;
  logic              p4_found;
  logic [12:0]       p4_pos;
  logic [6:0]        p4_cq;
  logic signed [9:0] p4_row;
  logic signed [9:0] p4_low;
  logic [6:0]        p4_rq;
  logic [1:0]        p4_offset;
  logic              p4_avail;

  // reverse lines
  logic [2:0]        lr_idx;
  logic              lr_go;
  logic              lr_busy;
  logic              lr_line_busy;
  logic [2:0]        lr_tag;
  logic              lr_start;
  logic [15:0]       lr_px;
  logic [15:0]       lr_py;
  logic [6:0]        lr_xr;
  logic [6:0]        lr_xr15;
  logic              lr_done;
  logic              lr_line_ok;
  logic [16:0]       lr_s;
  logic [24:0]       lr_t;
  logic              lr_skip;
  logic              d1_valid;
  logic [2:0]        d1_tag;
  logic signed [16:0] d1_s;
  logic signed [24:0] d1_t;
  logic signed [23:0] d1_prod;
  logic signed [23:0] d1_prod15;
  logic              d1_ok;
  logic              d2_valid;
  logic [2:0]        d2_tag;
  logic signed [16:0] d2_s;
  logic signed [25:0] d2_base;
  logic signed [9:0] d2_end;
  logic              d2_ok;
  logic signed [9:0] d2_first;
  logic signed [9:0] d2_low_touch;
  logic signed [9:0] d2_high_touch;
  logic [2:0]        d2_rneed;
  logic [2:0]        p4_pin;

  // match beats
  logic              m1_valid;
  logic [15:0]       m1_id;
  logic [3:0]        m1_frame;
  logic [1:0]        m1_pair;
  logic              m1_last;
  logic              m1_ffound;
  logic [12:0]       m1_fpos;
  logic [6:0]        m1_rq;
  logic              m1_rfound;
  logic [12:0]       m1_rpos;
  logic signed [13:0] m1_diff;
  logic              m1_kept;

  // pair matrix

  assign pair_select = (frame_pair == 2'd3) ? 2'd2 : frame_pair;

  always_comb begin
    case (pair_select)
      2'd0: pair_f = cfg_f[215:0];
      2'd1: pair_f = cfg_f[431:216];
      default: pair_f = cfg_f[647:432];
    endcase
  end

  // frame and rows

  assign frame_start = beat_take && beat_start;
  assign frame_closed = last_seen || (adm_go && kp_current && kp_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      have_frame <= 1'b0;
      frame_number <= '0;
      frame_pair <= '0;
      last_seen <= 1'b0;
      row_done[0] <= -8'sd1;
      row_done[1] <= -8'sd1;
      row_started[0] <= -8'sd1;
      row_started[1] <= -8'sd1;
      row_wrote <= 1'b0;
    end else begin
      row_wrote <= beat_take && beat_col == 7'd0;
      if (frame_start) begin
        have_frame <= 1'b1;
        frame_number <= beat_frame;
        frame_pair <= beat_pair;
        last_seen <= 1'b0;
        row_done[0] <= -8'sd1;
        row_done[1] <= -8'sd1;
        row_started[0] <= 8'sd0;
        row_started[1] <= -8'sd1;
      end else begin
        if ((beat_take && beat_last) || (next_take && next_last)) begin
          row_done[beat_view] <= $signed({1'b0, beat_row});
        end
        if (beat_take && beat_col == 7'd0) begin
          row_started[beat_view] <= $signed({1'b0, beat_row});
        end
        if (adm_go && kp_current && kp_last) begin
          last_seen <= 1'b1;
        end
      end
    end
  end

  // keypoint class

  assign kp_ready = kp_valid && !kp_wait && have_frame;
  assign frame_gap = kp_frame - frame_number;
  assign kp_current = kp_ready && (frame_gap == 4'd0);
  assign kp_later = kp_ready && (frame_gap != 4'd0) && !frame_gap[3];
  assign kp_earlier = kp_ready && frame_gap[3];
  assign kp_inside = (kp_x[15:14] == 2'd0) && (kp_y[15:7] < {1'b0, cfg_rows});
  assign kp_masked_only = kp_earlier || (kp_current && !kp_inside);

  // walk geometry of the held keypoint
  assign start_sum = {2'b00, kp_x[15:7]} + {{3{cfg_fwd_offset[7]}}, cfg_fwd_offset};
  assign review_sum = {1'b0, kp_x[15:7]} - 10'd8;
  assign row_sum_y = 10'(({1'b0, kp_y} + 17'd64) >> 7);
  assign lor_raw = row_sum_y - 10'd1;
  assign rows_top = 7'(cfg_rows - 8'd3);

  always_ff @(posedge clk) begin
    if (start_sum[10]) begin
      geo_x0 <= 7'd0;
    end else if (start_sum > 11'd64) begin
      geo_x0 <= 7'd64;
    end else begin
      geo_x0 <= start_sum[6:0];
    end
    if (review_sum[9]) begin
      geo_xr <= 7'd0;
    end else if (review_sum > 10'd112) begin
      geo_xr <= 7'd112;
    end else begin
      geo_xr <= review_sum[6:0];
    end
    if (lor_raw[9]) begin
      geo_lor <= 7'd0;
    end else if (lor_raw > {3'b000, rows_top}) begin
      geo_lor <= rows_top;
    end else begin
      geo_lor <= lor_raw[6:0];
    end
    geo_kcol <= kp_x[13:1];
  end

  // column offsets, settled long before the line is done
  always_ff @(posedge clk) begin
    geo_x32 <= geo_x0 + 7'd32;
    geo_x63 <= geo_x0 + 7'd63;
  end

  // forward line of the held keypoint

  assign lf_start = kp_current && kp_inside && !lf_started && !lf_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lf_started <= 1'b0;
    end else if (adm_go) begin
      lf_started <= 1'b0;
    end else if (lf_start) begin
      lf_started <= 1'b1;
    end
  end

  smu_line u_line_fwd (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (lf_start),
    .transpose (1'b0),
    .f         (pair_f),
    .px        (kp_x),
    .py        (kp_y),
    .busy      (lf_busy),
    .done      (lf_done),
    .valid     (lf_line_ok),
    .s         (lf_s),
    .t         (lf_t)
  );

  // window products
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w1_valid <= 1'b0;
    end else begin
      w1_valid <= lf_done;
    end
    w1_ok <= lf_line_ok;
    w1_s <= $signed(lf_s);
    w1_t <= $signed(lf_t);
    w1_p0 <= $signed(lf_s) * $signed({1'b0, geo_x0});
    w1_p32 <= $signed(lf_s) * $signed({1'b0, geo_x32});
    w1_p63 <= $signed(lf_s) * $signed({1'b0, geo_x63});
  end

  // intercept at the first column, row of the middle column
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w2_valid <= 1'b0;
    end else begin
      w2_valid <= w1_valid;
    end
    w2_ok <= w1_ok;
    w2_s <= w1_s;
    w2_base <= 26'(w1_t) + 26'(w1_p0) + 26'sd32768;
    w2_rf <= 10'((26'(w1_t) + 26'(w1_p32) + 26'sd32768) >>> 16);
    w2_end <= 10'((26'(w1_t) + 26'(w1_p63) + 26'sd32768) >>> 16);
  end

  // low row of the window and rows crossed by the forward line
  assign lof_raw = 11'(w2_rf) - 11'sd1;
  assign w2_first = w2_base[25:16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w3_valid <= 1'b0;
    end else begin
      w3_valid <= w2_valid;
    end
    w3_ok <= w2_ok;
    w3_s <= w2_s;
    w3_base <= w2_base;
    if (lof_raw < 0) begin
      w3_lof <= 7'd0;
    end else if (lof_raw > $signed({4'b0000, rows_top})) begin
      w3_lof <= rows_top;
    end else begin
      w3_lof <= lof_raw[6:0];
    end
    w3_low_touch <= (w2_first < w2_end) ? w2_first : w2_end;
    w3_high_touch <= (w2_first < w2_end) ? w2_end : w2_first;
  end

  // window rows still to come, and rows the line needs
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      w3_favail[k] = w3_ok && ($signed({3'b000, w3_lof} + 10'(k + 3)) >= 10'(signed'(kp_seen1)));
      w3_ravail[k] = w3_ok && ($signed({3'b000, geo_lor} + 10'(k + 3)) >= 10'(signed'(kp_seen0)));
      w3_fneed[k] = w3_favail[k]
        && ($signed({3'b000, w3_lof} + 10'(k)) >= w3_low_touch)
        && ($signed({3'b000, w3_lof} + 10'(k)) <= w3_high_touch);
    end
  end

  // admission stage
  // the held keypoint's window pins its rows until the keypoint is admitted.
  assign noline_known = kp_masked_only && !adm_known && !adm_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adm_known <= 1'b0;
    end else if (adm_go) begin
      adm_known <= 1'b0;
    end else if (w3_valid || noline_known) begin
      adm_known <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (w3_valid) begin
      adm_s <= w3_s;
      adm_base <= w3_base;
      adm_x0 <= geo_x0;
      adm_lof <= w3_lof;
      adm_favail <= w3_favail;
      adm_fneed <= w3_fneed;
      adm_mask <= !w3_ok;
      adm_xr <= geo_xr;
      adm_lor <= geo_lor;
      adm_ravail <= w3_ravail;
      adm_kcol <= geo_kcol;
    end else if (noline_known) begin
      adm_s <= '0;
      adm_base <= '0;
      adm_x0 <= '0;
      adm_lof <= '0;
      adm_favail <= '0;
      adm_fneed <= '0;
      adm_mask <= 1'b1;
      adm_xr <= '0;
      adm_lor <= '0;
      adm_ravail <= '0;
      adm_kcol <= '0;
    end else begin
      adm_favail <= adm_favail_kept;
      adm_fneed <= adm_fneed_kept;
      adm_ravail <= adm_ravail_kept;
    end
  end

  assign adm_favail_kept = adm_favail & ~adm_fclear;
  assign adm_fneed_kept = adm_fneed & ~adm_fclear;
  assign adm_ravail_kept = adm_ravail & ~adm_rclear;

  // admission is decided a cycle ahead so that the input register can take the
  // next keypoint in the cycle in which this one leaves. the window, queue space
  // and output credit cannot be lost in between.
  assign adm_known_next = adm_known || w3_valid || noline_known;
  assign adm_go_next = kp_valid && adm_known_next && !adm_go && (desc_count < 3'd4) && (credit < 4'd8);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adm_go <= 1'b0;
    end else begin
      adm_go <= adm_go_next;
    end
  end

  assign kp_take = adm_go;
  assign kp_take_next = adm_go_next;

  // table pointers and output credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adm_ptr <= '0;
      credit <= '0;
    end else begin
      if (adm_go) begin
        adm_ptr <= adm_ptr + 4'd1;
      end
      credit <= credit + 4'(adm_go) - 4'(mo_sent);
    end
  end

  // table: admission fields
  always_ff @(posedge clk) begin
    if (adm_go) begin
      e_id[adm_ptr[2:0]] <= kp_id;
      e_frame[adm_ptr[2:0]] <= kp_frame;
      e_pair[adm_ptr[2:0]] <= frame_pair;
      e_last[adm_ptr[2:0]] <= kp_last;
      e_kcol[adm_ptr[2:0]] <= adm_kcol;
      e_s[adm_ptr[2:0]] <= adm_s;
      e_base[adm_ptr[2:0]] <= adm_base;
      e_x0[adm_ptr[2:0]] <= adm_x0;
      e_lof[adm_ptr[2:0]] <= adm_lof;
      e_mask[adm_ptr[2:0]] <= adm_mask;
      e_xr[adm_ptr[2:0]] <= adm_xr;
      e_lor[adm_ptr[2:0]] <= adm_lor;
    end
  end

  // table: available rows, less the released ones
  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      if (adm_go && adm_ptr[2:0] == 3'(e)) begin
        e_favail[e] <= adm_favail_kept;
        e_fneed[e] <= adm_fneed_kept;
        e_ravail[e] <= adm_ravail_kept;
      end else begin
        e_favail[e] <= e_favail[e] & ~fwd_clear[e];
        e_fneed[e] <= e_fneed[e] & ~fwd_clear[e];
        e_ravail[e] <= e_ravail[e] & ~rev_clear[e];
      end
    end
  end

  // pins hold from admission until the reverse samples issue. they start as
  // every available window row and narrow to the match row once the forward
  // result is known, and to the rows that the reverse line crosses once it is.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      if (!rst_n) begin
        e_pin[e] <= 1'b0;
      end else if (adm_go && adm_ptr[2:0] == 3'(e)) begin
        e_pin[e] <= (|adm_favail_kept) || (|adm_ravail_kept);
      end else if (b_kind == WORD_RS && b_last && b_half && b_tag == 3'(e)) begin
        e_pin[e] <= 1'b0;
      end
      if (adm_go && adm_ptr[2:0] == 3'(e)) begin
        e_fpin[e] <= adm_favail_kept;
      end else if (p4_valid && p4_tag == 3'(e)) begin
        e_fpin[e] <= p4_pin;
      end else if (query_clear[e]) begin
        e_fpin[e] <= '0;
      end else begin
        e_fpin[e] <= e_fpin[e] & ~fwd_clear[e];
      end
      if (adm_go && adm_ptr[2:0] == 3'(e)) begin
        e_rpin[e] <= adm_ravail_kept;
      end else if (query_clear[e] || (lr_skip && lr_idx == 3'(e))) begin
        e_rpin[e] <= '0;
      end else if (d2_valid && d2_tag == 3'(e)) begin
        e_rpin[e] <= d2_rneed & ~rev_clear[e] & {3{!e_qdrop[e]}};
      end else begin
        e_rpin[e] <= e_rpin[e] & ~rev_clear[e];
      end
    end
  end

  // a released match row masks the whole reverse walk
  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      if (adm_go && adm_ptr[2:0] == 3'(e)) begin
        e_qdrop[e] <= 1'b0;
      end else if (query_clear[e]) begin
        e_qdrop[e] <= 1'b1;
      end
    end
  end

  // table: forward result and match row
  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      if (!rst_n) begin
        e_pre[e] <= 1'b0;
      end else if (adm_go && adm_ptr[2:0] == 3'(e)) begin
        e_pre[e] <= 1'b0;
      end else if (p4_valid && p4_tag == 3'(e)) begin
        e_pre[e] <= 1'b1;
      end
    end
    if (p4_valid) begin
      e_ffound[p4_tag] <= p4_found;
      e_fpos[p4_tag] <= p4_pos;
      e_cq[p4_tag] <= p4_cq;
      e_rq[p4_tag] <= p4_rq;
      e_need[p4_tag] <= p4_found && p4_avail;
    end
  end

  // table: reverse line, or a fully masked reverse walk
  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      if (!rst_n) begin
        e_rdy[e] <= 1'b0;
      end else if (adm_go && adm_ptr[2:0] == 3'(e)) begin
        e_rdy[e] <= 1'b0;
      end else if ((d2_valid && d2_tag == 3'(e)) || (lr_skip && lr_idx == 3'(e))) begin
        e_rdy[e] <= 1'b1;
      end
      if (d2_valid && d2_tag == 3'(e)) begin
        e_rs[e] <= d2_s;
        e_rbase[e] <= d2_base;
        e_rmask[e] <= !d2_ok || e_qdrop[e];
      end else if (lr_skip && lr_idx == 3'(e)) begin
        e_rs[e] <= '0;
        e_rbase[e] <= '0;
        e_rmask[e] <= 1'b1;
      end
    end
  end

  // descriptor queue, head in entry 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_count <= '0;
    end else begin
      desc_count <= desc_count + 3'(adm_go) - 3'(qry_load);
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      desc_load[k] = qry_load || (adm_go && desc_count == 3'(k));
      if (qry_load && !(adm_go && desc_count == 3'(k + 1)) && k < 3) begin
        desc_next[k] = (k == 0) ? desc1 : (k == 1) ? desc2 : desc3;
      end else begin
        desc_next[k] = kp_desc;
      end
    end
  end

  smu_clock_gate u_gate_desc0 (
    .clk         (clk),
    .enable      (desc_load[0]),
    .test_enable (scan_en),
    .gclk        (desc_clk[0])
  );

  smu_clock_gate u_gate_desc1 (
    .clk         (clk),
    .enable      (desc_load[1]),
    .test_enable (scan_en),
    .gclk        (desc_clk[1])
  );

  smu_clock_gate u_gate_desc2 (
    .clk         (clk),
    .enable      (desc_load[2]),
    .test_enable (scan_en),
    .gclk        (desc_clk[2])
  );

  smu_clock_gate u_gate_desc3 (
    .clk         (clk),
    .enable      (desc_load[3]),
    .test_enable (scan_en),
    .gclk        (desc_clk[3])
  );

  always_ff @(posedge desc_clk[0]) begin
    desc0 <= desc_next[0];
  end

  always_ff @(posedge desc_clk[1]) begin
    desc1 <= desc_next[1];
  end

  always_ff @(posedge desc_clk[2]) begin
    desc2 <= desc_next[2];
  end

  always_ff @(posedge desc_clk[3]) begin
    desc3 <= desc_next[3];
  end

  assign qry_desc = desc0;

  // head and reverse readiness
  always_comb begin
    head_rows = 1'b1;
    rev_rows = !(|e_fpin[rsel_idx]) || ($signed({2'b00, e_rq[rsel_idx]}) <= 9'(row_done[1]));
    for (int k = 0; k < 3; k++) begin
      if (e_fneed[head_idx][k] && ($signed({2'b00, e_lof[head_idx]} + 9'(k)) > 9'(row_done[1]))) begin
        head_rows = 1'b0;
      end
      if (e_rpin[rsel_idx][k] && ($signed({2'b00, e_lor[rsel_idx]} + 9'(k)) > 9'(row_done[0]))) begin
        rev_rows = 1'b0;
      end
    end
  end

  assign head_idx = fwd_ptr[2:0];
  assign rsel_idx = rsel_ptr[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ready <= 1'b0;
      rev_ready <= 1'b0;
    end else begin
      head_ready <= (fwd_ptr != adm_ptr) && head_rows;
      rev_ready <= (rsel_ptr != adm_ptr) && e_rdy[rsel_idx] && rev_rows;
    end
  end

  // segment sequencer
  // a forward segment of 18 words is always followed by a reverse segment of 6,
  // which stays empty when no reverse walk is ready.
  assign seg_end = (seg == SEG_IDLE) || (seg == SEG_REV && seg_count == 5'd5);
  assign fwd_end = (seg == SEG_FWD) && (seg_count == 5'd17);
  assign take_fwd = seg_end && head_ready;
  assign take_rev = (fwd_end || (seg_end && !head_ready)) && rev_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg <= SEG_IDLE;
      seg_count <= '0;
      rev_on <= 1'b0;
      fwd_ptr <= '0;
      rsel_ptr <= '0;
    end else begin
      if (take_fwd) begin
        seg <= SEG_FWD;
        seg_count <= '0;
        fwd_ptr <= fwd_ptr + 4'd1;
      end else if (fwd_end || (seg_end && rev_ready)) begin
        seg <= SEG_REV;
        seg_count <= '0;
        rev_on <= rev_ready;
      end else if (seg_end) begin
        seg <= SEG_IDLE;
        seg_count <= '0;
      end else begin
        seg_count <= seg_count + 5'd1;
      end
      if (take_rev) begin
        rsel_ptr <= rsel_ptr + 4'd1;
      end
    end
  end

  // walk parameters, latched when a segment is taken
  always_ff @(posedge clk) begin
    if (take_fwd) begin
      f_tag <= head_idx;
      f_s <= e_s[head_idx];
      f_x0 <= e_x0[head_idx];
      f_lof <= e_lof[head_idx];
      f_favail <= e_favail[head_idx] & ~fwd_clear[head_idx];
      f_mask <= e_mask[head_idx];
    end
    if (take_fwd) begin
      f_acc <= e_base[head_idx];
    end else if (s_kind == WORD_FS && s_half) begin
      f_acc <= f_acc + 26'(f_s <<< 3);
    end
    if (take_rev) begin
      r_tag <= rsel_idx;
      r_s <= e_rs[rsel_idx];
      r_xr <= e_xr[rsel_idx];
      r_lor <= e_lor[rsel_idx];
      r_ravail <= e_ravail[rsel_idx] & ~rev_clear[rsel_idx];
      r_mask <= e_rmask[rsel_idx] || e_qdrop[rsel_idx] || query_clear[rsel_idx];
      r_cq <= e_cq[rsel_idx];
      r_rq_slot <= e_rq[rsel_idx][1:0];
    end
    if (take_rev) begin
      r_acc <= e_rbase[rsel_idx];
    end else if (s_kind == WORD_RS && s_half) begin
      r_acc <= r_acc + 26'(r_s <<< 3);
    end
  end

  // slope multiples for the eight tiles
  always_ff @(posedge clk) begin
    f_mult[0] <= '0;
    f_mult[1] <= 20'(f_s);
    f_mult[2] <= 20'(f_s) <<< 1;
    f_mult[3] <= 20'(f_s) + (20'(f_s) <<< 1);
    f_mult[4] <= 20'(f_s) <<< 2;
    f_mult[5] <= 20'(f_s) + (20'(f_s) <<< 2);
    f_mult[6] <= (20'(f_s) <<< 1) + (20'(f_s) <<< 2);
    f_mult[7] <= (20'(f_s) <<< 3) - 20'(f_s);
    r_mult[0] <= '0;
    r_mult[1] <= 20'(r_s);
    r_mult[2] <= 20'(r_s) <<< 1;
    r_mult[3] <= 20'(r_s) + (20'(r_s) <<< 1);
    r_mult[4] <= 20'(r_s) <<< 2;
    r_mult[5] <= 20'(r_s) + (20'(r_s) <<< 2);
    r_mult[6] <= (20'(r_s) <<< 1) + (20'(r_s) <<< 2);
    r_mult[7] <= (20'(r_s) <<< 3) - 20'(r_s);
  end

  // word of the sequencer cycle
  always_comb begin
    s_kind = WORD_NONE;
    s_pair = 3'((seg_count - 5'd2) >> 1);
    s_half = seg_count[0];
    if (seg == SEG_FWD) begin
      s_kind = (seg_count < 5'd2) ? WORD_FQ : WORD_FS;
    end else if (seg == SEG_REV && rev_on) begin
      s_kind = (seg_count < 5'd2) ? WORD_RQ : WORD_RS;
    end
  end

  // stage a: rows of the eight columns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_kind <= WORD_NONE;
    end else begin
      a_kind <= s_kind;
    end
    a_half <= s_half;
    if (s_kind == WORD_RS) begin
      a_last <= s_pair[0];
      a_tag <= r_tag;
      a_col <= r_xr + {s_pair, 3'b000};
      a_lo <= r_lor;
      a_avail <= r_ravail;
      a_mask <= r_mask;
      a_rot <= r_xr[2:0] + {s_half, 2'b00};
    end else if (s_kind == WORD_RQ) begin
      a_last <= 1'b0;
      a_tag <= r_tag;
      a_col <= '0;
      a_lo <= r_lor;
      a_avail <= r_ravail;
      a_mask <= 1'b0;
      a_rot <= r_cq[2:0] + {s_half, 2'b00};
    end else begin
      a_last <= (s_pair == 3'd7);
      a_tag <= f_tag;
      a_col <= f_x0 + {s_pair, 3'b000};
      a_lo <= f_lof;
      a_avail <= f_favail;
      a_mask <= f_mask;
      a_rot <= f_x0[2:0] + {s_half, 2'b00};
    end
    a_qaddr <= {1'b1, r_rq_slot, s_half, r_cq[6:3]};
    for (int i = 0; i < 8; i++) begin
      if (s_kind == WORD_RS) begin
        a_row[i] <= 10'((r_acc + 26'(r_mult[i])) >>> 16);
      end else begin
        a_row[i] <= 10'((f_acc + 26'(f_mult[i])) >>> 16);
      end
    end
  end

  // stage b: window test, slots and columns
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      a_offset[i] = 11'(a_row[i]) - $signed({4'b0000, a_lo});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_kind <= WORD_NONE;
    end else begin
      b_kind <= a_kind;
    end
    b_half <= a_half;
    b_last <= a_last;
    b_tag <= a_tag;
    b_rot <= a_rot;
    b_qaddr <= a_qaddr;
    b_view <= (a_kind == WORD_FS);
    for (int i = 0; i < 8; i++) begin
      b_masked[i] <= a_mask || a_offset[i] < 0 || a_offset[i] > 2 || !a_avail[a_offset[i][1:0]];
      b_slot[i] <= a_row[i][1:0];
      b_col[i] <= a_col + 7'(i);
    end
  end

  assign b_sample = (b_kind == WORD_FS) || (b_kind == WORD_RS);

  // map beat admission to the banks
  // the next beat is written with the head when it continues the head's row.
  // columns c and c + 1 use the bank pairs c mod 4 and (c + 1) mod 4, which never
  // meet, and even columns always go to the even banks.
  assign bank_free = !b_sample && !(b_kind == WORD_RQ && b_rot[1:0] == beat_col[1:0]);
  assign next_free = !b_sample && !(b_kind == WORD_RQ && b_rot[1:0] == next_col[1:0]);
  assign row_checked = row_ok_valid && row_ok_view == beat_view && row_ok_number == beat_row;
  assign gate_ok = (beat_col != 7'd0) || (beat_start ? (beat_old && start_ok) : (row_checked && row_ok));
  assign beat_take = beat_valid && bank_free && gate_ok;
  assign next_take = beat_take && next_valid && (next_col != 7'd0) && next_free;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      write_head[b] = beat_take && (beat_col[1:0] == 2'(b));
      write_next[b] = next_take && (next_col[1:0] == 2'(b));
      write_col[b] = (beat_col[0] == 1'(b)) ? beat_col : next_col;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_old <= 1'b0;
    end else begin
      beat_old <= beat_valid && !beat_take;
    end
  end

  // issue register (E0): banks
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_tile[b] = 3'(b) - b_rot;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (!rst_n) begin
        bank_en[b] <= 1'b0;
        bank_we[b] <= 1'b0;
      end else begin
        bank_en[b] <= b_sample || (b_kind == WORD_RQ && b_rot == 3'(b)) || write_head[b] || write_next[b];
        bank_we[b] <= write_head[b] || write_next[b];
      end
      bank_wsel[b] <= (write_col[b][2] != 1'(b >> 2));
      if (b_sample) begin
        bank_addr[8*b +: 8] <= {b_view, b_slot[bank_tile[b]], b_half, b_col[bank_tile[b]][6:3]};
      end else if (b_kind == WORD_RQ && b_rot == 3'(b)) begin
        bank_addr[8*b +: 8] <= b_qaddr;
      end else begin
        bank_addr[8*b +: 8] <= {beat_view, beat_row[1:0], write_col[b][2] != 1'(b >> 2), write_col[b][6:3]};
      end
    end
  end

  // write data, even columns on the low bus and odd columns on the high bus
  always_ff @(posedge clk) begin
    if (beat_col[0]) begin
      bank_wdata[255:0] <= next_data;
      bank_wdata[511:256] <= beat_data;
    end else begin
      bank_wdata[255:0] <= beat_data;
      bank_wdata[511:256] <= next_data;
    end
  end

  // issue register (E0): crossbar and tiles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xctl_valid <= '0;
      qry_load <= 1'b0;
    end else begin
      xctl_valid <= {8{b_kind != WORD_NONE}};
      qry_load <= (b_kind == WORD_FQ) && !b_half;
    end
    xctl_half <= {8{b_half}};
    xctl_query <= {8{b_kind == WORD_FQ || b_kind == WORD_RQ}};
    xctl_walk <= {8{b_kind == WORD_RQ || b_kind == WORD_RS}};
    xctl_last <= {8{b_sample && b_last}};
    for (int t = 0; t < 8; t++) begin
      if (b_kind == WORD_FQ) begin
        xsel[4*t +: 4] <= 4'd8;
      end else if (b_kind == WORD_RQ) begin
        xsel[4*t +: 4] <= {1'b0, b_rot};
      end else begin
        xsel[4*t +: 4] <= {1'b0, 3'(t) + b_rot};
      end
      xctl_masked[t] <= b_sample && b_masked[t];
      xctl_pos[7*t +: 7] <= b_sample ? b_col[t] : 7'd0;
    end
  end

  // pins against the row that a new row overwrites
  // the check is made for the first row start in the map queue, one cycle
  // ahead of its write, so a row start that reaches the head is not held back.
  assign pin_target = $signed({2'b00, row_number}) - 9'sd4;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      pin_low[e] = row_view ? e_lof[e] : e_lor[e];
      pin_avail[e] = row_view ? e_fpin[e] : e_rpin[e];
      pin_offset[e] = 10'(pin_target) - $signed({3'b000, pin_low[e]});
      pin_hit[e] = e_pin[e] && pin_offset[e] >= 0 && pin_offset[e] <= 2 && pin_avail[e][pin_offset[e][1:0]];
    end
    adm_low = row_view ? adm_lof : adm_lor;
    adm_avail = row_view ? adm_favail : adm_ravail;
    adm_offset = 10'(pin_target) - $signed({3'b000, adm_low});
    adm_hit = kp_current && adm_known && adm_offset >= 0 && adm_offset <= 2 && adm_avail[adm_offset[1:0]];
  end

  // a held keypoint whose window is not known yet protects every row started after it.
  assign unknown_hit = kp_current && !adm_known
    && ($signed({1'b0, row_number}) > (row_view ? $signed(kp_seen1) : $signed(kp_seen0)));

  // pin release
  // A pin whose walk must wait for a walk that needs a row not yet started
  // can never be read before the first row start in the queue overwrites
  // it, so it is released. The release works on the row start checked in
  // the cycle before, which is still the first one unless it was written
  // then. The waits are registered a cycle ahead, and neither is used in
  // the cycle after a row start, when they still count that row.
  assign table_count = adm_ptr - rres_ptr;
  assign fwd_count = fwd_ptr - rres_ptr;
  assign rev_count = rsel_ptr - rres_ptr;
  assign table_full = (table_count == 4'd8);

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      age[e] = 3'(e) - rres_ptr[2:0];
      f_open[e] = ({1'b0, age[e]} < table_count) && ({1'b0, age[e]} >= fwd_count);
      r_open[e] = ({1'b0, age[e]} < table_count) && ({1'b0, age[e]} >= rev_count);
      f_late[e] = 1'b0;
      r_late[e] = (|e_fpin[e]) && ($signed({2'b00, e_rq[e]}) > 9'(row_started[1]));
      for (int k = 0; k < 3; k++) begin
        if (e_fneed[e][k] && ($signed({2'b00, e_lof[e]} + 9'(k)) > 9'(row_started[1]))) begin
          f_late[e] = 1'b1;
        end
        if (e_rpin[e][k] && ($signed({2'b00, e_lor[e]} + 9'(k)) > 9'(row_started[0]))) begin
          r_late[e] = 1'b1;
        end
      end
    end
    adm_late = 1'b0;
    for (int k = 0; k < 3; k++) begin
      if (adm_fneed[k] && ($signed({2'b00, adm_lof} + 9'(k)) > 9'(row_started[1]))) begin
        adm_late = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      if (!rst_n) begin
        f_wait[e] <= 1'b0;
        r_wait[e] <= 1'b0;
      end else begin
        f_wait[e] <= f_open[e] && f_late[e];
        r_wait[e] <= r_open[e] && e_rdy[e] && r_late[e];
      end
    end
    if (!rst_n) begin
      adm_wait <= 1'b0;
    end else begin
      adm_wait <= kp_current && adm_known && adm_late;
    end
  end

  assign release_check = row_ok_valid && !row_wrote;
  assign release_target = $signed({2'b00, row_ok_number}) - 9'sd4;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      release_low[e] = row_ok_view ? e_lof[e] : e_lor[e];
      release_avail[e] = row_ok_view ? e_fpin[e] : e_rpin[e];
      release_offset[e] = 10'(release_target) - $signed({3'b000, release_low[e]});
      release_pin[e] = e_pin[e] && release_offset[e] >= 0 && release_offset[e] <= 2
        && release_avail[e][release_offset[e][1:0]];
    end
    adm_release_low = row_ok_view ? adm_lof : adm_lor;
    adm_release_avail = row_ok_view ? adm_favail : adm_ravail;
    adm_release_offset = 10'(release_target) - $signed({3'b000, adm_release_low});
    adm_release_pin = kp_current && adm_known && adm_release_offset >= 0 && adm_release_offset <= 2
      && adm_release_avail[adm_release_offset[1:0]];
  end

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      before_fwd[e] = 1'b0;
      before_rev[e] = 1'b0;
      for (int i = 0; i < 8; i++) begin
        if (f_wait[i] && age[i] < age[e]) begin
          before_fwd[e] = 1'b1;
        end
        if ((f_wait[i] || r_wait[i]) && age[i] <= age[e]) begin
          before_rev[e] = 1'b1;
        end
      end
      if (row_ok_view && f_open[e]) begin
        release_hit[e] = release_check && release_pin[e] && before_fwd[e];
      end else if (row_ok_view) begin
        release_hit[e] = release_check && release_pin[e] && e_pre[e] && r_open[e] && before_rev[e];
      end else begin
        release_hit[e] = release_check && release_pin[e] && r_open[e] && before_rev[e];
      end
      fwd_clear[e] = (release_hit[e] && row_ok_view && f_open[e]) ? 3'(3'd1 << release_offset[e][1:0]) : 3'd0;
      rev_clear[e] = (release_hit[e] && !row_ok_view) ? 3'(3'd1 << release_offset[e][1:0]) : 3'd0;
      query_clear[e] = release_hit[e] && row_ok_view && !f_open[e];
    end
  end

  // the held keypoint's forward walk also waits for the oldest reverse walk when the table is full
  always_comb begin
    if (row_ok_view) begin
      adm_release = release_check && adm_release_pin && ((|f_wait) || (table_full && r_wait[rres_ptr[2:0]]));
    end else begin
      adm_release = release_check && adm_release_pin && ((|f_wait) || (|r_wait) || adm_wait);
    end
    adm_fclear = (adm_release && row_ok_view) ? 3'(3'd1 << adm_release_offset[1:0]) : 3'd0;
    adm_rclear = (adm_release && !row_ok_view) ? 3'(3'd1 << adm_release_offset[1:0]) : 3'd0;
  end

  // frame start gate
  assign table_empty = (adm_ptr == rres_ptr);
  assign closing = last_seen || (kp_valid && (kp_wait || kp_later));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_ok <= 1'b0;
      row_ok_valid <= 1'b0;
      start_ok <= 1'b0;
    end else begin
      row_ok <= !(|pin_hit) && !adm_hit && !unknown_hit;
      row_ok_valid <= row_valid;
      start_ok <= !have_frame || (closing && table_empty && !(kp_ready && !kp_later));
    end
  end

  always_ff @(posedge clk) begin
    row_ok_view <= row_view;
    row_ok_number <= row_number;
  end

  // match column and its row on the forward line
  assign cq_sum = 8'(({1'b0, mrg_pos} + 14'd32) >> 6);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fres_ptr <= '0;
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
      p4_valid <= 1'b0;
    end else begin
      if (mrg_valid && !mrg_walk) begin
        fres_ptr <= fres_ptr + 4'd1;
      end
      p1_valid <= mrg_valid && !mrg_walk;
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
      p4_valid <= p3_valid;
    end
    p1_tag <= fres_ptr[2:0];
    p1_found <= mrg_found;
    p1_pos <= mrg_pos;
    p1_cq <= cq_sum[7] ? 7'd127 : cq_sum[6:0];
    p2_tag <= p1_tag;
    p2_found <= p1_found;
    p2_pos <= p1_pos;
    p2_cq <= p1_cq;
    p2_s <= e_s[p1_tag];
    p2_step <= $signed({1'b0, p1_cq}) - $signed({1'b0, e_x0[p1_tag]});
    p2_base <= e_base[p1_tag];
    p3_tag <= p2_tag;
    p3_found <= p2_found;
    p3_pos <= p2_pos;
    p3_cq <= p2_cq;
    p3_prod <= p2_s * 25'(p2_step);
    p3_base <= p2_base;
    p4_tag <= p3_tag;
    p4_found <= p3_found;
    p4_pos <= p3_pos;
    p4_cq <= p3_cq;
    p4_row <= 10'((p3_base + 26'(p3_prod)) >>> 16);
  end

  assign p4_low = $signed({3'b000, e_lof[p4_tag]});

  always_comb begin
    if (p4_row < p4_low) begin
      p4_rq = e_lof[p4_tag];
    end else if (p4_row > p4_low + 10'sd2) begin
      p4_rq = e_lof[p4_tag] + 7'd2;
    end else begin
      p4_rq = p4_row[6:0];
    end
    p4_offset = 2'(p4_rq - e_lof[p4_tag]);
    p4_avail = e_favail[p4_tag][p4_offset];
    p4_pin = (p4_found && p4_avail) ? (3'd1 << p4_offset) : 3'd0;
  end

  // reverse lines, one at a time in keypoint order
  assign lr_idx = rline_ptr[2:0];
  assign lr_go = (rline_ptr != adm_ptr) && e_pre[lr_idx] && !lr_busy && !lr_line_busy;
  assign lr_skip = lr_go && (!e_need[lr_idx] || e_qdrop[lr_idx]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rline_ptr <= '0;
      lr_busy <= 1'b0;
      lr_start <= 1'b0;
    end else begin
      lr_start <= lr_go && !lr_skip;
      if (lr_go) begin
        rline_ptr <= rline_ptr + 4'd1;
      end
      if (lr_go && !lr_skip) begin
        lr_busy <= 1'b1;
      end else if (lr_done) begin
        lr_busy <= 1'b0;
      end
    end
    if (lr_go) begin
      lr_tag <= lr_idx;
      lr_px <= {2'b00, e_cq[lr_idx], 7'd0};
      lr_py <= {2'b00, e_rq[lr_idx], 7'd0};
      lr_xr <= e_xr[lr_idx];
    end
    lr_xr15 <= lr_xr + 7'd15;
  end

  smu_line u_line_rev (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (lr_start),
    .transpose (1'b1),
    .f         (pair_f),
    .px        (lr_px),
    .py        (lr_py),
    .busy      (lr_line_busy),
    .done      (lr_done),
    .valid     (lr_line_ok),
    .s         (lr_s),
    .t         (lr_t)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
    end else begin
      d1_valid <= lr_done;
    end
    d1_tag <= lr_tag;
    d1_s <= $signed(lr_s);
    d1_t <= $signed(lr_t);
    d1_ok <= lr_line_ok;
    d1_prod <= $signed(lr_s) * $signed({1'b0, lr_xr});
    d1_prod15 <= $signed(lr_s) * $signed({1'b0, lr_xr15});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d2_valid <= 1'b0;
    end else begin
      d2_valid <= d1_valid;
    end
    d2_tag <= d1_tag;
    d2_s <= d1_s;
    d2_ok <= d1_ok;
    d2_base <= 26'(d1_t) + 26'(d1_prod) + 26'sd32768;
    d2_end <= 10'((26'(d1_t) + 26'(d1_prod15) + 26'sd32768) >>> 16);
  end

  // rows crossed by the reverse line
  assign d2_first = d2_base[25:16];
  assign d2_low_touch = (d2_first < d2_end) ? d2_first : d2_end;
  assign d2_high_touch = (d2_first < d2_end) ? d2_end : d2_first;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      d2_rneed[k] = d2_ok && e_ravail[d2_tag][k]
        && ($signed({3'b000, e_lor[d2_tag]} + 10'(k)) >= d2_low_touch)
        && ($signed({3'b000, e_lor[d2_tag]} + 10'(k)) <= d2_high_touch);
    end
  end

  // match beat on the reverse result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rres_ptr <= '0;
      m1_valid <= 1'b0;
    end else begin
      if (mrg_valid && mrg_walk) begin
        rres_ptr <= rres_ptr + 4'd1;
      end
      m1_valid <= mrg_valid && mrg_walk;
    end
    m1_id <= e_id[rres_ptr[2:0]];
    m1_frame <= e_frame[rres_ptr[2:0]];
    m1_pair <= e_pair[rres_ptr[2:0]];
    m1_last <= e_last[rres_ptr[2:0]];
    m1_ffound <= e_ffound[rres_ptr[2:0]];
    m1_fpos <= e_fpos[rres_ptr[2:0]];
    m1_rq <= e_rq[rres_ptr[2:0]];
    m1_rfound <= mrg_found;
    m1_rpos <= mrg_pos;
    m1_diff <= $signed({1'b0, mrg_pos}) - $signed({1'b0, e_kcol[rres_ptr[2:0]]});
  end

  assign m1_kept = m1_ffound && m1_rfound && m1_diff >= -14'sd64 && m1_diff <= 14'sd64;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mo_valid <= 1'b0;
    end else begin
      mo_valid <= m1_valid;
    end
    mo_last <= m1_last;
    mo_data[15:0] <= m1_id;
    mo_data[28:16] <= m1_ffound ? m1_fpos : 13'd0;
    mo_data[35:29] <= m1_ffound ? m1_rq : 7'd0;
    mo_data[48:36] <= m1_rfound ? m1_rpos : 13'd0;
    mo_data[49] <= m1_ffound;
    mo_data[50] <= m1_rfound;
    mo_data[51] <= m1_kept;
    mo_data[55:52] <= m1_frame;
    mo_data[57:56] <= m1_pair;
    mo_data[63:58] <= 6'd0;
  end

endmodule
