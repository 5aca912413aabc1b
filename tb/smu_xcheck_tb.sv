`timescale 1ns/1ps

module smu_xcheck_tb;

  localparam real CLK_PERIOD = 0.938;
  localparam real PCLK_PERIOD = 10.0;
  localparam real PCLK_PHASE = 3.7;
  localparam real DRIVE = 0.1;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int APB_RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 4;
  localparam int IDLE_CYCLES = 400;
  localparam int CONFIG_CYCLES = 2000;
  localparam int PORT_CYCLES = 2000;
  localparam int DRAIN_CYCLES = 3000;
  localparam int COLUMNS = 128;
  localparam int KEYPOINTS = 4;
  localparam int OUTPUTS = 7;

  // register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_TEMP = 12'h008;
  localparam logic [11:0] REG_UNMAPPED = 12'h020;

  // ports
  logic clk;
  logic rst_n;
  logic map_tvalid;
  logic map_tready;
  logic [255:0] map_tdata;
  logic [15:0] map_tuser;
  logic map_tlast;
  logic kp_tvalid;
  logic kp_tready;
  logic [255:0] kp_tdata;
  logic [47:0] kp_tuser;
  logic [3:0] kp_tid;
  logic kp_tlast;
  logic match_tvalid;
  logic match_tready;
  logic [63:0] match_tdata;
  logic match_tlast;
  logic pclk;
  logic presetn;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  smu_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .map_tvalid(map_tvalid),
    .map_tready(map_tready),
    .map_tdata(map_tdata),
    .map_tuser(map_tuser),
    .map_tlast(map_tlast),
    .kp_tvalid(kp_tvalid),
    .kp_tready(kp_tready),
    .kp_tdata(kp_tdata),
    .kp_tuser(kp_tuser),
    .kp_tid(kp_tid),
    .kp_tlast(kp_tlast),
    .match_tvalid(match_tvalid),
    .match_tready(match_tready),
    .match_tdata(match_tdata),
    .match_tlast(match_tlast),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  bit checking;
  bit reported [OUTPUTS];
  int unknown_outputs;
  int reset_errors;
  int core_low_edges;
  int core_high_edges;
  int map_accepted;
  int kp_accepted;
  int match_beats;
  longint cycle_count;

  // clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_PHASE);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  // unknown outputs
  task automatic check_output(int index, string name, logic [16:0] value, int width);
    string bits;
    if ($isunknown(value) && !reported[index]) begin
      reported[index] = 1'b1;
      unknown_outputs++;
      bits = $sformatf("%b", value);
      $display("XCHECK FAIL %s is %s at %0.3f ns", name, bits.substr(17 - width, 16), $realtime);
    end
  endtask

  always @(posedge clk or negedge clk) begin
    if (checking) begin
      check_output(0, "map_tready", 17'(map_tready), 1);
      check_output(1, "kp_tready", 17'(kp_tready), 1);
      check_output(2, "match_tvalid", 17'(match_tvalid), 1);
      check_output(3, "match_tlast", 17'(match_tlast), 1);
      check_output(4, "apb_pready", 17'(apb_pready), 1);
      check_output(5, "apb_pslverr", 17'(apb_pslverr), 1);
      check_output(6, "scan_out", scan_out, 17);
    end
  end

  // ports held low in reset
  // The reset synchronizer needs two edges and the port register a third
  // before the stream handshakes are low, so the check starts on the fourth
  // edge of rst_n low and holds for three edges after it rises.
  always @(posedge clk) begin
    cycle_count++;
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
    end
    if ((!rst_n && core_low_edges >= 4) || (rst_n && core_low_edges >= 4 && core_high_edges <= 3)) begin
      if (map_tready !== 1'b0 || kp_tready !== 1'b0 || match_tvalid !== 1'b0) begin
        reset_errors++;
        if (reset_errors == 1) begin
          $display("XCHECK FAIL stream handshake not low in reset at %0.3f ns: map_tready %b kp_tready %b match_tvalid %b",
                   $realtime, map_tready, kp_tready, match_tvalid);
        end
      end
    end
  end

  // apb master
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic slverr);
    int waits;
    @(posedge pclk);
    #(DRIVE);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    #(DRIVE);
    apb_penable = 1'b1;
    @(posedge pclk);
    waits = 0;
    while (apb_pready !== 1'b1 && waits < 100) begin
      waits++;
      @(posedge pclk);
    end
    rdata = apb_prdata;
    slverr = apb_pslverr;
    #(DRIVE);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // streams
  task automatic send_map_row(bit view, bit frame_start);
    int waits;
    for (int column = 0; column < COLUMNS; column++) begin
      map_tvalid = 1'b1;
      map_tdata = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      map_tuser = {1'b0, 4'd0, frame_start && column == 0, 7'd0, view, 2'd0};
      map_tlast = (column == COLUMNS - 1);
      waits = 0;
      do begin
        @(posedge clk);
        waits++;
      end while (map_tready !== 1'b1 && waits < PORT_CYCLES);
      #(DRIVE);
      if (waits >= PORT_CYCLES) begin
        map_tvalid = 1'b0;
        return;
      end
      map_accepted++;
    end
    map_tvalid = 1'b0;
    map_tlast = 1'b0;
  endtask

  task automatic send_keypoints();
    int waits;
    for (int index = 0; index < KEYPOINTS; index++) begin
      kp_tvalid = 1'b1;
      kp_tdata = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      kp_tuser = {16'(index + 1), 16'd0, 16'((40 + 8 * index) << 4)};
      kp_tid = 4'd0;
      kp_tlast = (index == KEYPOINTS - 1);
      waits = 0;
      do begin
        @(posedge clk);
        waits++;
      end while (kp_tready !== 1'b1 && waits < PORT_CYCLES);
      #(DRIVE);
      if (waits >= PORT_CYCLES) begin
        kp_tvalid = 1'b0;
        return;
      end
      kp_accepted++;
    end
    kp_tvalid = 1'b0;
    kp_tlast = 1'b0;
  endtask

  // match sink
  // Every third cycle match_tready is low, so the skid path is exercised.
  always @(posedge clk) begin
    if (match_tvalid === 1'b1 && match_tready === 1'b1) begin
      match_beats++;
    end
    #(DRIVE);
    if (checking) begin
      match_tready = (cycle_count % 3 != 0);
    end
  end

  // run
  initial begin
    logic [31:0] rdata;
    logic slverr;

    // idle inputs, both resets asserted
    rst_n = 1'b0;
    presetn = 1'b0;
    map_tvalid = 1'b0;
    map_tdata = '0;
    map_tuser = '0;
    map_tlast = 1'b0;
    kp_tvalid = 1'b0;
    kp_tdata = '0;
    kp_tuser = '0;
    kp_tid = '0;
    kp_tlast = 1'b0;
    match_tready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    // both resets at their minimum lengths
    fork
      #(APB_RESET_CYCLES * PCLK_PERIOD) presetn = 1'b1;
      #(CORE_RESET_CYCLES * CLK_PERIOD) rst_n = 1'b1;
    join
    repeat (SETTLE_CYCLES) @(posedge clk);
    checking = 1'b1;
    $display("XCHECK checking from %0.3f ns", $realtime);

    // idle
    repeat (IDLE_CYCLES) @(posedge clk);

    // apb accesses, then a commit of the reset values
    apb_transfer(1'b1, REG_TEMP, 32'd3, rdata, slverr);
    apb_transfer(1'b0, REG_TEMP, 32'd0, rdata, slverr);
    apb_transfer(1'b0, REG_UNMAPPED, 32'd0, rdata, slverr);
    if (slverr !== 1'b1) begin
      $display("XCHECK note: read of an unmapped address gave pslverr %b", slverr);
    end
    apb_transfer(1'b1, REG_CTRL, 32'd1, rdata, slverr);
    for (int cycle = 0; cycle < CONFIG_CYCLES && kp_tready !== 1'b1; cycle++) begin
      @(posedge clk);
    end

    // short burst of traffic
    fork
      begin
        send_map_row(1'b0, 1'b1);
        send_map_row(1'b1, 1'b0);
      end
      send_keypoints();
    join
    repeat (DRAIN_CYCLES) @(posedge clk);
    apb_transfer(1'b0, REG_STATUS, 32'd0, rdata, slverr);
    $display("XCHECK traffic: %0d map beats, %0d keypoints, %0d match beats, STATUS %h",
             map_accepted, kp_accepted, match_beats, rdata);

    // verdict
    if (unknown_outputs == 0 && reset_errors == 0) begin
      $display("XCHECK PASS");
      $finish;
    end
    $display("XCHECK FAIL with %0d unknown outputs and %0d reset errors", unknown_outputs, reset_errors);
    $fatal(1);
  end

endmodule
