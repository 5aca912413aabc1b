module smu_kp_in (
  input  logic         clk,
  input  logic         rst_ports_n,
  input  logic         rst_core_n,
  input  logic         cfg_valid,
  input  logic         kp_tvalid,
  output logic         kp_tready,
  input  logic [255:0] kp_tdata,
  input  logic [47:0]  kp_tuser,
  input  logic [3:0]   kp_tid,
  input  logic         kp_tlast,
  input  logic         seen_frame_valid,
  input  logic [3:0]   seen_frame,
  input  logic [7:0]   seen_row0,
  input  logic [7:0]   seen_row1,
  input  logic [3:0]   prior_frame,
  input  logic [7:0]   prior_row0,
  input  logic [7:0]   prior_row1,
  input  logic         start_held,
  input  logic         frame_start,
  input  logic         frame_closed,
  output logic         kp_valid,
  output logic [255:0] kp_desc,
  output logic [15:0]  kp_x,
  output logic [15:0]  kp_y,
  output logic [15:0]  kp_id,
  output logic [3:0]   kp_frame,
  output logic         kp_last,
  output logic         kp_wait,
  output logic [7:0]   kp_seen0,
  output logic [7:0]   kp_seen1,
  input  logic         kp_take,
  input  logic         kp_take_next
);

  logic accept;
  logic full_next;
  logic seen_match;
  logic prior_match;

  assign accept = kp_tvalid && kp_tready;
  assign full_next = (kp_valid && !kp_take) || accept;

  // rows of the keypoint's frame started on the map port before it; none when
  // the frame has not started there yet
  assign seen_match = seen_frame_valid && (kp_tid == seen_frame);
  assign prior_match = seen_frame_valid && (kp_tid == prior_frame);

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      kp_valid <= 1'b0;
      kp_wait <= 1'b0;
    end else begin
      kp_valid <= full_next;
      if (accept) begin
        kp_wait <= start_held && frame_closed && !frame_start;
      end else if (frame_start) begin
        kp_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      kp_desc <= kp_tdata;
      kp_x <= kp_tuser[15:0];
      kp_y <= kp_tuser[31:16];
      kp_id <= kp_tuser[47:32];
      kp_frame <= kp_tid;
      kp_last <= kp_tlast;
      if (seen_match) begin
        kp_seen0 <= seen_row0;
        kp_seen1 <= seen_row1;
      end else if (prior_match) begin
        kp_seen0 <= prior_row0;
        kp_seen1 <= prior_row1;
      end else begin
        kp_seen0 <= 8'hff;
        kp_seen1 <= 8'hff;
      end
    end
  end

  // ready also rises in the cycle in which the walker takes the held keypoint
  always_ff @(posedge clk) begin
    if (!rst_ports_n) begin
      kp_tready <= 1'b0;
    end else begin
      kp_tready <= cfg_valid && (!full_next || kp_take_next);
    end
  end

endmodule
