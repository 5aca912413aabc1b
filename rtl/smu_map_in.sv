module smu_map_in (
  input  logic         clk,
  input  logic         rst_ports_n,
  input  logic         rst_core_n,
  input  logic         cfg_valid,
  input  logic         map_tvalid,
  output logic         map_tready,
  input  logic [255:0] map_tdata,
  // bit 15 is unused
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  map_tuser,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         map_tlast,
  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic [6:0]   beat_col,
  output logic         beat_view,
  output logic [6:0]   beat_row,
  output logic         beat_start,
  output logic [3:0]   beat_frame,
  output logic [1:0]   beat_pair,
  output logic         beat_last,
  input  logic         beat_take,
  output logic         seen_frame_valid,
  output logic [3:0]   seen_frame,
  output logic [7:0]   seen_row0,
  output logic [7:0]   seen_row1,
  output logic [3:0]   prior_frame,
  output logic [7:0]   prior_row0,
  output logic [7:0]   prior_row1,
  output logic         start_held
);

  logic         accept;
  logic         port_start;
  logic         keep;
  logic [6:0]   column;
  logic [6:0]   port_col;
  logic         framed;
  logic         main_free;
  logic         skid_valid;
  logic         skid_valid_next;
  logic [255:0] skid_data;
  logic [6:0]   skid_col;
  logic         skid_view;
  logic [6:0]   skid_row;
  logic         skid_start;
  logic [3:0]   skid_frame;
  logic [1:0]   skid_pair;
  logic         skid_last;

  assign accept = map_tvalid && map_tready;
  assign port_start = map_tuser[10];
  assign port_col = port_start ? 7'd0 : column;

  // beats ahead of the first frame start are accepted and dropped
  assign keep = accept && (framed || port_start);

  assign main_free = !beat_valid || beat_take;

  always_comb begin
    skid_valid_next = skid_valid;
    if (main_free) begin
      skid_valid_next = skid_valid && keep;
    end else if (keep) begin
      skid_valid_next = 1'b1;
    end
  end

  // column count and frame tracking at the port
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      column <= '0;
      framed <= 1'b0;
      seen_frame_valid <= 1'b0;
      seen_frame <= '0;
      seen_row0 <= 8'hff;
      seen_row1 <= 8'hff;
      prior_frame <= '0;
      prior_row0 <= 8'hff;
      prior_row1 <= 8'hff;
    end else if (keep) begin
      column <= map_tlast ? 7'd0 : port_col + 7'd1;
      framed <= 1'b1;
      if (port_start) begin
        prior_frame <= seen_frame;
        prior_row0 <= seen_row0;
        prior_row1 <= seen_row1;
        seen_frame_valid <= 1'b1;
        seen_frame <= map_tuser[14:11];
        seen_row0 <= 8'd0;
        seen_row1 <= 8'hff;
      end else if (port_col == 7'd0) begin
        if (map_tuser[2]) begin
          seen_row1 <= {1'b0, map_tuser[9:3]};
        end else begin
          seen_row0 <= {1'b0, map_tuser[9:3]};
        end
      end
    end
  end

  // skid buffer valids
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (main_free) begin
        beat_valid <= skid_valid || keep;
      end
      skid_valid <= skid_valid_next;
    end
  end

  // main register, presented to the walker
  always_ff @(posedge clk) begin
    if (main_free) begin
      if (skid_valid) begin
        beat_data <= skid_data;
        beat_col <= skid_col;
        beat_view <= skid_view;
        beat_row <= skid_row;
        beat_start <= skid_start;
        beat_frame <= skid_frame;
        beat_pair <= skid_pair;
        beat_last <= skid_last;
      end else begin
        beat_data <= map_tdata;
        beat_col <= port_col;
        beat_view <= map_tuser[2];
        beat_row <= map_tuser[9:3];
        beat_start <= port_start;
        beat_frame <= map_tuser[14:11];
        beat_pair <= map_tuser[1:0];
        beat_last <= map_tlast;
      end
    end
  end

  // skid register
  always_ff @(posedge clk) begin
    if (keep && !(main_free && !skid_valid)) begin
      skid_data <= map_tdata;
      skid_col <= port_col;
      skid_view <= map_tuser[2];
      skid_row <= map_tuser[9:3];
      skid_start <= port_start;
      skid_frame <= map_tuser[14:11];
      skid_pair <= map_tuser[1:0];
      skid_last <= map_tlast;
    end
  end

  // ready is low while the skid register will hold a beat
  always_ff @(posedge clk) begin
    if (!rst_ports_n) begin
      map_tready <= 1'b0;
    end else begin
      map_tready <= cfg_valid && !skid_valid_next;
    end
  end

  assign start_held = (beat_valid && beat_start) || (skid_valid && skid_start);

endmodule
