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
  output logic         next_valid,
  output logic [255:0] next_data,
  output logic [6:0]   next_col,
  output logic         next_last,
  output logic         row_valid,
  output logic         row_view,
  output logic [6:0]   row_number,
  input  logic         beat_take,
  input  logic         next_take,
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
  logic [2:0]   fill;
  logic [2:0]   fill_next;
  logic [1:0]   shift;
  logic [2:0]   port_slot;
  logic [255:0] entry_data [4];
  logic [6:0]   entry_col [4];
  logic         entry_view [4];
  logic [6:0]   entry_row [4];
  logic         entry_start [4];
  logic [3:0]   entry_frame [4];
  logic [1:0]   entry_pair [4];
  logic         entry_last [4];

  assign accept = map_tvalid && map_tready;
  assign port_start = map_tuser[10];
  assign port_col = port_start ? 7'd0 : column;

  // beats ahead of the first frame start are accepted and dropped
  assign keep = accept && (framed || port_start);

  // the walker takes the head alone or the head and the next beat together
  assign shift = 2'(beat_take) + 2'(beat_take && next_take);
  assign port_slot = fill - 3'(shift);
  assign fill_next = port_slot + 3'(keep);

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

  // beat queue, head in entry 0
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      fill <= '0;
    end else begin
      fill <= fill_next;
    end
  end

  // The port beat is written to the first free slot whether or not it is kept, because the slot
  // only counts once fill covers it. This keeps map_tvalid off the 1,024 entry enables.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (port_slot == 3'(k)) begin
        entry_data[k] <= map_tdata;
        entry_col[k] <= port_col;
        entry_view[k] <= map_tuser[2];
        entry_row[k] <= map_tuser[9:3];
        entry_start[k] <= port_start;
        entry_frame[k] <= map_tuser[14:11];
        entry_pair[k] <= map_tuser[1:0];
        entry_last[k] <= map_tlast;
      end else if (shift == 2'd1 && k < 3) begin
        entry_data[k] <= entry_data[k + 1];
        entry_col[k] <= entry_col[k + 1];
        entry_view[k] <= entry_view[k + 1];
        entry_row[k] <= entry_row[k + 1];
        entry_start[k] <= entry_start[k + 1];
        entry_frame[k] <= entry_frame[k + 1];
        entry_pair[k] <= entry_pair[k + 1];
        entry_last[k] <= entry_last[k + 1];
      end else if (shift == 2'd2 && k < 2) begin
        entry_data[k] <= entry_data[k + 2];
        entry_col[k] <= entry_col[k + 2];
        entry_view[k] <= entry_view[k + 2];
        entry_row[k] <= entry_row[k + 2];
        entry_start[k] <= entry_start[k + 2];
        entry_frame[k] <= entry_frame[k + 2];
        entry_pair[k] <= entry_pair[k + 2];
        entry_last[k] <= entry_last[k + 2];
      end
    end
  end

  assign beat_valid = (fill != 3'd0);
  assign beat_data = entry_data[0];
  assign beat_col = entry_col[0];
  assign beat_view = entry_view[0];
  assign beat_row = entry_row[0];
  assign beat_start = entry_start[0];
  assign beat_frame = entry_frame[0];
  assign beat_pair = entry_pair[0];
  assign beat_last = entry_last[0];

  assign next_valid = (fill > 3'd1);
  assign next_data = entry_data[1];
  assign next_col = entry_col[1];
  assign next_last = entry_last[1];

  // first row start among the beats that can reach the head in one cycle
  always_comb begin
    row_valid = 1'b0;
    row_view = entry_view[2];
    row_number = entry_row[2];
    if (fill != 3'd0 && entry_col[0] == 7'd0) begin
      row_valid = 1'b1;
      row_view = entry_view[0];
      row_number = entry_row[0];
    end else if (fill > 3'd1 && entry_col[1] == 7'd0) begin
      row_valid = 1'b1;
      row_view = entry_view[1];
      row_number = entry_row[1];
    end else if (fill > 3'd2 && entry_col[2] == 7'd0) begin
      row_valid = 1'b1;
    end
  end

  // ready is registered, so it leaves room for the beat that it admits
  always_ff @(posedge clk) begin
    if (!rst_ports_n) begin
      map_tready <= 1'b0;
    end else begin
      map_tready <= cfg_valid && (fill_next < 3'd4);
    end
  end

  always_comb begin
    start_held = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (3'(k) < fill && entry_start[k]) begin
        start_held = 1'b1;
      end
    end
  end

endmodule
