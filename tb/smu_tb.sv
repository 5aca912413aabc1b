`timescale 1ns/1ps

module smu_tb;

  localparam int MAP_DEPTH = 32768;
  localparam int KP_DEPTH = 8192;
  localparam int MATCH_DEPTH = 8192;
  localparam int APB_DEPTH = 128;
  localparam int ERROR_LIMIT = 8;
  localparam int STALL_LIMIT = 20000;
  localparam real PCLK_PERIOD = 10.0;
  localparam real APB_DRIVE = 1.0;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int APB_RESET_CYCLES = 4;
  localparam real RUN_LIMIT_NS = 200.0e3;
  localparam real FRAME_LIMIT_NS = 250.0e3;
  localparam real FRAME_DEADLINE_US = 1500.0;

  // register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_TEMP = 12'h008;
  localparam logic [11:0] REG_FWD_OFFSET = 12'h00C;
  localparam logic [11:0] REG_ROWS = 12'h010;
  localparam logic [11:0] REG_SCORE_MIN = 12'h014;
  localparam logic [11:0] REG_KP_COUNT = 12'h018;
  localparam logic [11:0] REG_KEPT_COUNT = 12'h01C;

  localparam logic [31:0] STATUS_OUTSTANDING = 32'h1;
  localparam logic [31:0] STATUS_CONFIGURED = 32'h2;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h4;
  localparam logic [31:0] STATUS_COPY = 32'h8;
  localparam logic [31:0] STATUS_ALL = 32'hF;

  typedef enum int {
    OP_NONE,
    OP_COMMIT,
    OP_KP_COUNT,
    OP_KEPT_COUNT,
    OP_STATUS
  } core_reset_op_t;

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
  string test_name;
  int error_count;
  real clk_period;
  real pclk_phase;
  real watchdog_ns;
  logic [63:0] random_state;

  // case data
  string case_name;
  logic [31:0] case_meta [0:3];
  logic [43:0] case_apb [0:APB_DEPTH-1];
  logic [288:0] case_map [0:MAP_DEPTH-1];
  logic [332:0] case_kp [0:KP_DEPTH-1];
  logic [64:0] case_match [0:MATCH_DEPTH-1];
  int map_total;
  int kp_total;
  int match_total;
  int apb_total;
  int kept_total;
  int first_frame_start;
  logic [31:0] frame_words [0:6];
  logic [15:0] frame_waits [0:255];

  // stream drivers and scoreboard
  bit streams_on;
  int stop_count;
  bit slave_on;
  bit slave_hold;
  bit map_hold;
  bit kp_hold;
  bit map_gaps;
  bit kp_gaps;
  int gap_percent;
  bit match_backpressure;
  bit gate_frame_starts;
  int frame_start_pass;
  bit map_at_gate;
  bit first_kp_early;
  bit watch_stall;
  bit scoreboard_on;
  bit random_traffic;
  int map_index;
  int kp_index;
  int match_index;
  int map_accepted;
  int kp_accepted;
  longint cycle_count;
  longint first_match_cycle;
  longint last_match_cycle;
  longint last_map_cycle;
  int stall_cycles;
  int match_low_spell;
  bit match_waiting;
  logic [64:0] match_waiting_beat;
  bit rst_n_previous;
  bit sampled_kp_tready;

  // reset observation
  int core_low_edges;
  int core_high_edges;
  bit core_reset_seen;
  int apb_low_edges;
  int apb_high_edges;
  bit apb_reset_seen;
  bit expect_not_ready;
  bit [3:1] reset_edge_map;
  bit [3:1] reset_edge_kp;
  bit [3:1] reset_edge_match;
  int reset_late_transfers;
  int beats_since_reset;
  int kept_since_reset;

  // apb master
  real apb_last_end;

  // messages
  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL %s at %0.3f ns: %s", test_name, $realtime, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL %s stopped after %0d errors", test_name, error_count);
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s with %0d errors", test_name, error_count);
    end
    $finish;
  endtask

  // random numbers (splitmix64)
  function automatic logic [63:0] random_next();
    logic [63:0] mixed;
    random_state = random_state + 64'h9E3779B97F4A7C15;
    mixed = random_state;
    mixed = (mixed ^ (mixed >> 30)) * 64'hBF58476D1CE4E5B9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94D049BB133111EB;
    return mixed ^ (mixed >> 31);
  endfunction

  function automatic int random_below(int bound);
    logic [63:0] value;
    value = random_next();
    return int'({1'b0, value[62:32]} % bound);
  endfunction

  function automatic real random_real(real low, real high);
    int fraction;
    fraction = random_below(1000000);
    return low + (high - low) * fraction / 1000000.0;
  endfunction

  function automatic logic [255:0] random_word256();
    logic [255:0] word;
    for (int i = 0; i < 4; i++) begin
      word[64*i +: 64] = random_next();
    end
    return word;
  endfunction

  function automatic logic [63:0] text_hash(string text);
    logic [63:0] hash;
    hash = 64'hCBF29CE484222325;
    for (int i = 0; i < text.len(); i++) begin
      hash = (hash ^ 64'(text[i])) * 64'h00000100000001B3;
    end
    return hash;
  endfunction

  // case files
  function automatic bit file_exists(string path);
    int file;
    file = $fopen(path, "r");
    if (file == 0) begin
      return 0;
    end
    $fclose(file);
    return 1;
  endfunction

  function automatic bit case_exists(string name);
    return file_exists({"tests/cases/", name, "/meta.hex"});
  endfunction

  // generated frames, expanded exactly as the reference model reads them
  function automatic logic [63:0] hash_word(logic [63:0] seed, logic [63:0] key);
    logic [63:0] value;
    value = seed + (key + 64'd1) * 64'h9E3779B97F4A7C15;
    value = (value ^ (value >> 30)) * 64'hBF58476D1CE4E5B9;
    value = (value ^ (value >> 27)) * 64'h94D049BB133111EB;
    return value ^ (value >> 31);
  endfunction

  function automatic logic [255:0] frame_noise(logic [63:0] seed, int row, int column);
    logic [255:0] words;
    logic [255:0] channels;
    for (int k = 0; k < 4; k++) begin
      words[64*k +: 64] = hash_word(seed, 64'((row * 256 + column) * 4 + k));
    end
    for (int ch = 0; ch < 32; ch++) begin
      channels[8*ch +: 8] = 8'($signed(words[8*ch +: 8]) >>> 3);
    end
    return channels;
  endfunction

  function automatic logic [255:0] add_channels(logic [255:0] a, logic [255:0] b);
    logic [255:0] sum;
    for (int ch = 0; ch < 32; ch++) begin
      sum[8*ch +: 8] = a[8*ch +: 8] + b[8*ch +: 8];
    end
    return sum;
  endfunction

  function automatic logic [255:0] frame_view0(logic [63:0] seed, int row, int column);
    return add_channels(frame_noise(seed, row, column), frame_noise(seed, row, column + 1));
  endfunction

  task automatic expand_frame();
    logic [63:0] seed;
    logic [63:0] key;
    logic [255:0] noise;
    logic [15:0] user;
    int frame_number;
    int pair;
    int rows;
    int keypoints;
    int disparity;
    int x16;
    int y16;
    int beat;
    seed = {frame_words[0], frame_words[1]};
    frame_number = int'(frame_words[2]);
    pair = int'(frame_words[3]);
    rows = int'(frame_words[4]);
    keypoints = int'(frame_words[5]);
    if (map_total != 256 * rows || kp_total != keypoints) begin
      fail($sformatf("case %s: generated frame of %0d rows and %0d keypoints, meta.hex says %0d and %0d",
                     case_name, rows, keypoints, map_total, kp_total));
      finish_run();
    end

    // map rows, view 1 shifted by the row's disparity
    beat = 0;
    for (int row = 0; row < rows; row++) begin
      key = 64'h0100_0000 + 64'(row);
      disparity = 4 + int'(hash_word(seed, key) % 64'd21);
      for (int view = 0; view < 2; view++) begin
        for (int column = 0; column < 128; column++) begin
          user = 16'(pair) | 16'(view << 2) | 16'(row << 3) | 16'(frame_number << 11);
          user[10] = row == 0 && view == 0 && column == 0;
          case_map[beat] = {frame_waits[2*row+view], column == 127, user,
                            frame_view0(seed, row, column + (view == 1 ? disparity : 0))};
          beat++;
        end
      end
    end

    // keypoints in row order, each on its view-0 word with a little noise
    for (int index = 0; index < keypoints; index++) begin
      y16 = int'(longint'(index) * longint'(128 * rows - 64) / longint'(keypoints));
      x16 = int'(hash_word(seed, 64'h0200_0000 + 64'(index)) % 64'd16384);
      for (int k = 0; k < 4; k++) begin
        noise[64*k +: 64] = hash_word(seed, 64'h0300_0000 + 64'(index * 4 + k));
      end
      for (int ch = 0; ch < 32; ch++) begin
        noise[8*ch +: 8] = 8'(int'(noise[8*ch +: 8]) % 3 - 1);
      end
      case_kp[index] = {index == 0 ? 24'(frame_words[6]) : 24'd0, index == keypoints - 1, 4'(frame_number),
                        16'(index), 16'(y16), 16'(x16),
                        add_channels(frame_view0(seed, (y16 + 64) >> 7 < rows ? (y16 + 64) >> 7 : rows - 1,
                                                 (x16 + 64) >> 7 < 128 ? (x16 + 64) >> 7 : 127), noise)};
    end
  endtask

  task automatic load_case(string name);
    string folder;
    if (!case_exists(name)) begin
      fail({"missing case tests/cases/", name});
      finish_run();
    end
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    $readmemh({folder, "meta.hex"}, case_meta);
    map_total = int'(case_meta[0]);
    kp_total = int'(case_meta[1]);
    match_total = int'(case_meta[2]);
    apb_total = int'(case_meta[3]);
    if (map_total > MAP_DEPTH || kp_total > KP_DEPTH || match_total > MATCH_DEPTH || apb_total > APB_DEPTH || apb_total < 1) begin
      fail($sformatf("case %s sizes %0d %0d %0d %0d exceed the bench", name, map_total, kp_total, match_total, apb_total));
      finish_run();
    end
    $readmemh({folder, "apb.hex"}, case_apb);
    if (file_exists({folder, "frame.hex"})) begin
      $readmemh({folder, "frame.hex"}, frame_words);
      $readmemh({folder, "waits.hex"}, frame_waits);
      expand_frame();
    end else begin
      if (map_total > 0) begin
        $readmemh({folder, "map.hex"}, case_map);
      end
      if (kp_total > 0) begin
        $readmemh({folder, "kp.hex"}, case_kp);
      end
    end
    if (match_total > 0) begin
      $readmemh({folder, "match.hex"}, case_match);
    end
    if (case_apb[apb_total-1] != {REG_CTRL, 32'h1}) begin
      fail($sformatf("case %s: apb.hex does not end with the commit", name));
    end
    first_frame_start = map_total;
    for (int i = map_total - 1; i >= 0; i--) begin
      if (map_frame_start(i)) begin
        first_frame_start = i;
      end
    end
    kept_total = 0;
    for (int i = 0; i < match_total; i++) begin
      kept_total += int'(case_match[i][51]);
    end
    $display("case %s: %0d map beats, %0d keypoints, %0d matches (%0d kept), %0d register writes",
             name, map_total, kp_total, match_total, kept_total, apb_total);
  endtask

  function automatic int map_wait(int index);
    return int'(case_map[index][288:273]);
  endfunction

  function automatic int kp_wait(int index);
    return int'(case_kp[index][332:309]);
  endfunction

  function automatic bit map_frame_start(int index);
    return case_map[index][266];
  endfunction

  function automatic string match_fields(logic [64:0] beat);
    return $sformatf("id %0d fwd %0d row %0d rev %0d found %b/%b kept %b frame %0d pair %0d tlast %b",
                     beat[15:0], beat[28:16], beat[35:29], beat[48:36], beat[49], beat[50], beat[51],
                     beat[55:52], beat[57:56], beat[64]);
  endfunction

  // clocks
  task automatic run_clk();
    real high_time;
    high_time = $floor(clk_period * 500.0) / 1000.0;
    forever begin
      #(clk_period - high_time);
      clk = 1'b1;
      #(high_time);
      clk = 1'b0;
    end
  endtask

  task automatic run_pclk();
    #(pclk_phase);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  endtask

  task automatic clk_wait(int cycles);
    repeat (cycles) @(posedge clk);
    #(clk_period * 0.3);
  endtask

  // stream drivers, match slave and scoreboard
  always @(posedge clk) begin : streams
    bit map_fire;
    bit kp_fire;
    bit match_fire;
    bit reset_window;
    bit map_keep;
    bit map_new;
    bit kp_keep;
    bit kp_new;
    bit ready_next;
    logic [64:0] beat;
    int stops_before;

    cycle_count++;
    map_fire = map_tvalid && map_tready;
    kp_fire = kp_tvalid && kp_tready;
    match_fire = match_tvalid && match_tready;
    sampled_kp_tready = kp_tready;
    beat = {match_tlast, match_tdata};

    // reset timing of the ports
    if (!rst_n) begin
      if (core_low_edges < 1000000) begin
        core_low_edges++;
      end
      core_high_edges = 0;
      core_reset_seen = 1;
    end else begin
      core_low_edges = 0;
      if (core_reset_seen && core_high_edges < 1000000) begin
        core_high_edges++;
      end
    end
    reset_window = (!rst_n && core_low_edges >= 4) || (rst_n && core_reset_seen && core_high_edges <= 3);
    if (reset_window && (map_tready || kp_tready || match_tvalid)) begin
      fail($sformatf("core in reset (rst_n %b, edge %0d after %s): map_tready %b kp_tready %b match_tvalid %b",
                     rst_n, rst_n ? core_high_edges : core_low_edges, rst_n ? "release" : "assertion",
                     map_tready, kp_tready, match_tvalid));
    end
    if (!reset_window && expect_not_ready && (map_tready || kp_tready || match_tvalid)) begin
      fail($sformatf("core without configuration: map_tready %b kp_tready %b match_tvalid %b",
                     map_tready, kp_tready, match_tvalid));
    end
    if (!rst_n && core_low_edges >= 1 && core_low_edges <= 3) begin
      reset_edge_map[core_low_edges] |= map_fire;
      reset_edge_kp[core_low_edges] |= kp_fire;
      reset_edge_match[core_low_edges] |= match_fire;
    end
    if (!rst_n && core_low_edges >= 4 && (map_fire || kp_fire || match_fire)) begin
      reset_late_transfers++;
    end
    if (!rst_n && core_low_edges == 4) begin
      beats_since_reset = 0;
      kept_since_reset = 0;
    end
    if (match_fire) begin
      beats_since_reset++;
      kept_since_reset += int'(match_tdata[51]);
    end

    // map and keypoint transfers
    if (map_fire) begin
      map_index++;
      map_accepted++;
      last_map_cycle = cycle_count;
    end
    if (kp_fire) begin
      kp_index++;
      kp_accepted++;
    end

    // match beats against the case
    if (match_fire && scoreboard_on) begin
      if (match_index >= match_total) begin
        fail($sformatf("case %s: match beat %0d beyond the %0d expected: tdata %h tlast %b (%s)",
                       case_name, match_index, match_total, beat[63:0], beat[64], match_fields(beat)));
      end else if (beat !== case_match[match_index]) begin
        fail($sformatf("case %s: match beat %0d expected tdata %h tlast %b, got tdata %h tlast %b\n  expected %s\n  actual   %s",
                       case_name, match_index, case_match[match_index][63:0], case_match[match_index][64],
                       beat[63:0], beat[64], match_fields(case_match[match_index]), match_fields(beat)));
      end
      if (match_index == 0) begin
        first_match_cycle = cycle_count;
      end
      last_match_cycle = cycle_count;
      match_index++;
    end

    // a beat that was offered stays until it is taken
    if (match_waiting && rst_n && rst_n_previous) begin
      if (!match_tvalid || beat !== match_waiting_beat) begin
        fail($sformatf("match beat %h withdrawn or changed before it was taken (now valid %b tdata %h)",
                       match_waiting_beat[63:0], match_tvalid, match_tdata));
      end
    end
    match_waiting = match_tvalid && !match_tready;
    match_waiting_beat = beat;
    rst_n_previous = rst_n;

    // progress
    if (map_fire || kp_fire || match_fire || !watch_stall) begin
      stall_cycles = 0;
    end else begin
      stall_cycles++;
    end
    if (stall_cycles == STALL_LIMIT) begin
      fail($sformatf("no transfer for %0d cycles: map %0d/%0d kp %0d/%0d match %0d/%0d, map_tready %b kp_tready %b match_tvalid %b",
                     STALL_LIMIT, map_index, map_total, kp_index, kp_total, match_index, match_total,
                     map_tready, kp_tready, match_tvalid));
      finish_run();
    end

    // next offers
    map_keep = map_tvalid && !map_fire;
    map_new = 0;
    if (!map_keep && streams_on && !map_hold && map_index < map_total) begin
      if (kp_accepted >= map_wait(map_index)) begin
        if (gate_frame_starts && map_index > first_frame_start && map_frame_start(map_index) && frame_start_pass != map_index) begin
          map_at_gate = 1;
        end else if (!(map_gaps && random_below(100) < gap_percent)) begin
          map_new = 1;
        end
      end
    end
    kp_keep = kp_tvalid && !kp_fire;
    kp_new = 0;
    if (!kp_keep && streams_on && !kp_hold && kp_index < kp_total) begin
      if (map_accepted >= kp_wait(kp_index) || (kp_index == 0 && first_kp_early)) begin
        if (!(kp_gaps && random_below(100) < gap_percent)) begin
          kp_new = 1;
        end
      end
    end
    if (random_traffic) begin
      map_new = !map_keep && random_below(100) < 60;
      kp_new = !kp_keep && random_below(100) < 30;
    end
    if (!slave_on || slave_hold) begin
      ready_next = 0;
    end else if (!match_backpressure) begin
      ready_next = 1;
    end else if (match_low_spell > 0) begin
      match_low_spell--;
      ready_next = 0;
    end else if (random_below(1000) < 4) begin
      match_low_spell = 100 + random_below(900);
      ready_next = 0;
    end else begin
      ready_next = random_below(100) < 60;
    end

    stops_before = stop_count;
    #(clk_period * 0.1);
    if (stop_count != stops_before) begin
      map_keep = 0;
      kp_keep = 0;
      map_new = 0;
      kp_new = 0;
    end
    if (map_new && random_traffic) begin
      map_tdata = random_word256();
      map_tuser = 16'(random_next());
      map_tlast = random_below(8) == 0;
    end else if (map_new) begin
      {map_tlast, map_tuser, map_tdata} = case_map[map_index][272:0];
    end
    if (kp_new && random_traffic) begin
      kp_tdata = random_word256();
      kp_tuser = 48'(random_next());
      kp_tid = 4'(random_next());
      kp_tlast = random_below(8) == 0;
    end else if (kp_new) begin
      {kp_tlast, kp_tid, kp_tuser, kp_tdata} = case_kp[kp_index][308:0];
    end
    map_tvalid = map_keep || map_new;
    kp_tvalid = kp_keep || kp_new;
    match_tready = ready_next;
  end

  // apb reset timing
  always @(posedge pclk) begin : apb_reset_watch
    if (!presetn) begin
      if (apb_low_edges < 1000000) begin
        apb_low_edges++;
      end
      apb_high_edges = 0;
      apb_reset_seen = 1;
    end else begin
      apb_low_edges = 0;
      if (apb_reset_seen && apb_high_edges < 1000000) begin
        apb_high_edges++;
      end
    end
    if (apb_pready && ((!presetn && apb_low_edges >= 4) || (presetn && apb_reset_seen && apb_high_edges <= 2))) begin
      fail($sformatf("apb_pready high while the APB side is in reset (presetn %b, edge %0d)",
                     presetn, presetn ? apb_high_edges : apb_low_edges));
    end
  end

  task automatic run_watchdog();
    #(watchdog_ns);
    fail($sformatf("watchdog at %0.0f ns: map %0d/%0d kp %0d/%0d match %0d/%0d", watchdog_ns,
                   map_index, map_total, kp_index, kp_total, match_index, match_total));
    finish_run();
  endtask

  // apb master
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic slverr);
    int waits;
    if ($realtime - apb_last_end > 0.5) begin
      @(posedge pclk);
    end
    #(APB_DRIVE);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : 32'(random_next());
    @(posedge pclk);
    #(APB_DRIVE);
    apb_penable = 1'b1;
    @(posedge pclk);
    waits = 0;
    while (!apb_pready) begin
      if (waits == 0 && presetn && apb_high_edges > 4) begin
        fail($sformatf("wait state on an APB access to %h outside reset", address));
      end
      waits++;
      if (waits > 1000) begin
        fail($sformatf("APB access to %h never completed", address));
        finish_run();
      end
      @(posedge pclk);
    end
    rdata = apb_prdata;
    slverr = apb_pslverr;
    #(APB_DRIVE);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_last_end = $realtime;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error);
    logic [31:0] rdata;
    logic slverr;
    apb_transfer(1, address, data, rdata, slverr);
    if (slverr !== expect_error) begin
      fail($sformatf("APB write %h to %h: pslverr %b, expected %b", data, address, slverr, expect_error));
    end
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, output logic slverr);
    apb_transfer(0, address, 32'h0, data, slverr);
  endtask

  task automatic apb_check(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, bit expect_error);
    logic [31:0] data;
    logic slverr;
    apb_read(address, data, slverr);
    if (slverr !== expect_error) begin
      fail($sformatf("APB read of %h: pslverr %b, expected %b", address, slverr, expect_error));
    end else if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("APB read of %h: %h, expected %h (mask %h)", address, data, expected, mask));
    end
  endtask

  // value that a register reads after a write of data
  function automatic logic [31:0] register_value(logic [11:0] address, logic [31:0] data);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word == REG_TEMP || word == REG_FWD_OFFSET) begin
      return {24'h0, data[7:0]};
    end
    if (word == REG_ROWS) begin
      if (data[7:0] < 8'd4) begin
        return 32'd4;
      end
      if (data[7:0] > 8'd128) begin
        return 32'd128;
      end
      return {24'h0, data[7:0]};
    end
    if (word == REG_SCORE_MIN) begin
      return {12'h0, data[19:0]};
    end
    return {{8{data[23]}}, data[23:0]};
  endfunction

  function automatic logic [11:0] matrix_address(int pair, int entry);
    return 12'(32'h100 + 32'h40 * pair + 4 * entry);
  endfunction

  task automatic check_reset_registers();
    apb_check(REG_TEMP, 32'd16, 32'hFFFFFFFF, 0);
    apb_check(REG_FWD_OFFSET, 32'h000000E0, 32'hFFFFFFFF, 0);
    apb_check(REG_ROWS, 32'd96, 32'hFFFFFFFF, 0);
    apb_check(REG_SCORE_MIN, 32'h00080000, 32'hFFFFFFFF, 0);
    for (int pair = 0; pair < 3; pair++) begin
      for (int entry = 0; entry < 9; entry++) begin
        apb_check(matrix_address(pair, entry), 32'h0, 32'hFFFFFFFF, 0);
      end
    end
  endtask

  // configuration of the current case
  task automatic configure(bit perturb);
    logic [11:0] address;
    logic [31:0] data;
    for (int i = 0; i < apb_total; i++) begin
      address = case_apb[i][43:32];
      data = case_apb[i][31:0];
      if (perturb && address != REG_CTRL) begin
        data = data ^ 32'h0040_0035;
      end
      if (address == REG_CTRL) begin
        expect_not_ready = 0;
      end
      apb_write(address, data, 0);
    end
  endtask

  task automatic check_case_registers();
    logic [11:0] address;
    for (int i = 0; i < apb_total - 1; i++) begin
      address = case_apb[i][43:32];
      apb_check(address, register_value(address, case_apb[i][31:0]), 32'hFFFFFFFF, 0);
    end
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] expected, string reason);
    logic [31:0] data;
    logic slverr;
    for (int attempt = 0; attempt < 40; attempt++) begin
      apb_read(REG_STATUS, data, slverr);
      if (!slverr && (data & mask) == (expected & mask)) begin
        return;
      end
      #(50.0);
    end
    fail($sformatf("STATUS %h (pslverr %b) never matched %h under mask %h: %s", data, slverr, expected, mask, reason));
  endtask

  task automatic check_counters(logic [31:0] status = STATUS_CONFIGURED | STATUS_COPY);
    #(300.0);
    apb_check(REG_KP_COUNT, beats_since_reset, 32'hFFFFFFFF, 0);
    apb_check(REG_KEPT_COUNT, kept_since_reset, 32'hFFFFFFFF, 0);
    apb_check(REG_STATUS, status, STATUS_ALL, 0);
  endtask

  // stream control
  task automatic start_streams(bit early_first_kp);
    map_tvalid = 1'b0;
    kp_tvalid = 1'b0;
    map_index = 0;
    kp_index = 0;
    match_index = 0;
    map_accepted = 0;
    kp_accepted = 0;
    frame_start_pass = -1;
    map_at_gate = 0;
    first_kp_early = early_first_kp;
    streams_on = 1;
  endtask

  task automatic stop_streams();
    stop_count++;
    streams_on = 0;
    map_tvalid = 1'b0;
    kp_tvalid = 1'b0;
  endtask

  function automatic bit case_done();
    return map_index == map_total && kp_index == kp_total && match_index >= match_total;
  endfunction

  task automatic wait_case_done();
    watch_stall = 1;
    while (!case_done()) begin
      @(posedge clk);
    end
    watch_stall = 0;
    clk_wait(400);
    $display("case %s done at %0.1f ns: %0d match beats checked", case_name, $realtime, match_index);
  endtask

  task automatic wait_matches(int count);
    watch_stall = 1;
    while (match_index < count && !case_done()) begin
      @(posedge clk);
    end
    watch_stall = 0;
  endtask

  task automatic wait_gate();
    watch_stall = 1;
    while (!map_at_gate && !case_done()) begin
      @(posedge clk);
    end
    watch_stall = 0;
    #(clk_period * 0.3);
  endtask

  task automatic release_gate();
    frame_start_pass = map_index;
    map_at_gate = 0;
  endtask

  // resets
  task automatic power_up(bit early_first_kp);
    repeat (4) @(posedge clk);
    #(clk_period * 0.3);
    slave_on = 1;
    scoreboard_on = 1;
    expect_not_ready = 1;
    start_streams(early_first_kp);
    #(100.0 - $realtime);
    rst_n = 1'b1;
    presetn = 1'b1;
    clk_wait(200);
    wait_status(STATUS_ALL, 32'h0, "after power-up");
  endtask

  task automatic restart_case(string name, bit early_first_kp);
    stop_streams();
    if (name != case_name) begin
      load_case(name);
    end
    start_streams(early_first_kp);
  endtask

  // rst_n alone for its minimum length, with one APB access while the APB side sees it
  task automatic core_reset_pulse(core_reset_op_t operation, string next_case);
    reset_late_transfers = 0;
    fork
      begin
        rst_n = 1'b0;
        #(clk_period * CORE_RESET_CYCLES);
        rst_n = 1'b1;
      end
      begin
        if (operation != OP_NONE) begin
          #(21.0);
          apb_during_core_reset(operation);
        end
      end
      begin
        if (next_case != "") begin
          clk_wait(8);
          restart_case(next_case, 1);
        end
      end
    join
    if (reset_late_transfers != 0) begin
      fail($sformatf("%0d transfers completed while the core was in reset", reset_late_transfers));
    end
  endtask

  task automatic apb_during_core_reset(core_reset_op_t operation);
    case (operation)
      OP_COMMIT: apb_write(REG_CTRL, 32'h1, 1);
      OP_KP_COUNT: apb_check(REG_KP_COUNT, 32'h0, 32'hFFFFFFFF, 1);
      OP_KEPT_COUNT: apb_check(REG_KEPT_COUNT, 32'h0, 32'hFFFFFFFF, 1);
      OP_STATUS: apb_check(REG_STATUS, STATUS_CORE_RESET | STATUS_COPY, STATUS_CORE_RESET | STATUS_COPY, 0);
      default: ;
    endcase
  endtask

  task automatic apb_reset_pulse();
    $display("presetn pulse at %0.3f ns", $realtime);
    presetn = 1'b0;
    #(PCLK_PERIOD * APB_RESET_CYCLES);
    presetn = 1'b1;
  endtask

  // both resets at their minimum lengths; no configuration is left anywhere
  task automatic both_reset_pulse(string next_case, bit early_first_kp);
    fork
      begin
        rst_n = 1'b0;
        #(clk_period * CORE_RESET_CYCLES);
        rst_n = 1'b1;
      end
      apb_reset_pulse();
      begin
        clk_wait(8);
        random_traffic = 0;
        expect_not_ready = 1;
        restart_case(next_case, early_first_kp);
      end
    join
    clk_wait(200);
    wait_status(STATUS_ALL, 32'h0, "after both resets");
  endtask

  // presetn alone; the core keeps its configuration and the match count goes on
  task automatic apb_reset_and_check();
    int beats_before;
    apb_reset_pulse();
    #(3.0 * PCLK_PERIOD);
    check_reset_registers();
    wait_status(STATUS_ALL, STATUS_CONFIGURED, "after presetn alone");
    beats_before = beats_since_reset;
    #(300.0);
    apb_check_range(REG_KP_COUNT, beats_before, beats_since_reset);
  endtask

  task automatic apb_check_range(logic [11:0] address, int low, int high);
    logic [31:0] data;
    logic slverr;
    apb_read(address, data, slverr);
    if (slverr || int'(data) < low || int'(data) > high) begin
      fail($sformatf("APB read of %h: %0d (pslverr %b), expected %0d to %0d", address, data, slverr, low, high));
    end
  endtask

  // runs
  task automatic run_case(string name);
    load_case(name);
    power_up(0);
    configure(0);
    wait_case_done();
    check_counters();
  endtask

  task automatic run_workload();
    int span;
    int figure;
    run_case("workload");
    if (match_total > 1) begin
      span = int'(last_match_cycle - first_match_cycle);
      figure = (span + match_total - 2) / (match_total - 1);
      $display("FIGURE keypoint_cycles %0d", figure);
    end
  endtask

  // one whole frame: its last match against the deadline from its last map beat
  task automatic run_frame();
    real deadline_us;
    real latency_us;
    int figure;
    if (!$value$plusargs("deadline_us=%f", deadline_us)) begin
      deadline_us = FRAME_DEADLINE_US;
    end
    run_case("frame");
    latency_us = real'(last_match_cycle - last_map_cycle) * clk_period / 1000.0;
    $display("FIGURE frame_latency_us %0.2f", latency_us);
    if (match_total > 1) begin
      figure = int'((last_match_cycle - first_match_cycle + match_total - 2) / (match_total - 1));
      $display("FIGURE frame_keypoint_cycles %0d", figure);
    end
    if (latency_us > deadline_us) begin
      fail($sformatf("last match %0.2f us after the last map beat, deadline %0.2f us", latency_us, deadline_us));
    end
  endtask

  task automatic run_backpressure();
    map_gaps = 1;
    kp_gaps = 1;
    gap_percent = 35;
    match_backpressure = 1;
    run_case("frames");
  endtask

  task automatic run_directed();
    string names [$];
    string letter;
    if (case_exists("directed")) begin
      names.push_back("directed");
    end
    for (int i = 0; i < 26; i++) begin
      letter = " ";
      letter[0] = 8'(8'h61 + i);
      if (case_exists({"directed_", letter})) begin
        names.push_back({"directed_", letter});
      end
    end
    if (names.size() == 0) begin
      fail("no directed case");
      return;
    end
    load_case(names[0]);
    power_up(0);
    foreach (names[i]) begin
      if (i > 0) begin
        both_reset_pulse(names[i], 0);
      end
      configure(0);
      wait_case_done();
      check_counters();
    end
  endtask

  // rst_n mid-traffic, placed so that a held keypoint and a held match beat are offered
  // for the first time on synchronizer edge `offset` (1 to 3: may be taken, 4: must not be)
  task automatic core_reset_at_transfer(int offset, core_reset_op_t operation);
    real edge_time;
    real fall_time;
    real release_time;
    real lead;
    bit keypoint_ready;
    slave_hold = 1;
    for (int tries = 0; tries < 2000 && !match_tvalid; tries++) begin
      @(posedge clk);
      #(clk_period * 0.3);
    end
    kp_hold = 1;
    keypoint_ready = 0;
    for (int tries = 0; tries < 2000 && !keypoint_ready; tries++) begin
      @(posedge clk);
      #(clk_period * 0.3);
      keypoint_ready = !kp_tvalid && sampled_kp_tready && kp_index < kp_total && map_accepted >= kp_wait(kp_index);
    end
    edge_time = $realtime - clk_period * 0.3;
    lead = random_real(0.15, 0.6) * clk_period;
    fall_time = (offset == 1) ? edge_time + 2.0 * clk_period - lead : edge_time + clk_period - lead;
    release_time = edge_time + 0.3 * clk_period + (offset > 2 ? (offset - 2) * clk_period : 0.0);
    fork
      begin
        #(release_time - $realtime);
        kp_hold = 0;
        slave_hold = 0;
      end
      begin
        #(fall_time - $realtime);
        core_reset_pulse(operation, "short");
      end
    join
  endtask

  task automatic run_rst_core();
    core_reset_op_t operations [4];
    real gap;
    operations[0] = OP_KP_COUNT;
    operations[1] = OP_KEPT_COUNT;
    operations[2] = OP_STATUS;
    operations[3] = OP_COMMIT;

    load_case("short2");
    power_up(1);

    // a core reset before any commit leaves the streams not ready
    clk_wait(random_below(50));
    core_reset_pulse(OP_KP_COUNT, "short2");
    clk_wait(300);
    wait_status(STATUS_ALL, 32'h0, "after rst_n with no commit");

    // mid-traffic reset, then the next case on the configuration that the APB side sends again
    configure(0);
    wait_matches(match_total / 3);
    clk_wait(random_below(40));
    #(random_real(0.0, 1.0) * clk_period);
    core_reset_pulse(OP_COMMIT, "short");
    wait_status(STATUS_ALL, STATUS_CONFIGURED | STATUS_COPY, "after rst_n alone");
    wait_case_done();
    check_counters();

    // idle reset, then resets at each edge of the synchronizer around a keypoint transfer
    core_reset_pulse(OP_STATUS, "short");
    for (int offset = 1; offset <= 4; offset++) begin
      clk_wait(300 + random_below(1200));
      core_reset_at_transfer(offset, operations[offset-1]);
    end

    // a second reset while the configuration is sent again
    clk_wait(400 + random_below(400));
    core_reset_pulse(OP_NONE, "short");
    gap = random_real(5.0, 60.0);
    #(gap);
    core_reset_pulse(OP_KP_COUNT, "short");
    wait_case_done();
    check_counters();
    $display("transfers on reset edges 1 to 3: map %b keypoint %b match %b",
             reset_edge_map, reset_edge_kp, reset_edge_match);
    core_reset_sweep();
  endtask

  // rst_n in each cycle of a slot while the walks run one keypoint per slot. The case
  // restarts with a keypoint outside the map, whose reverse walk is masked in every tile,
  // so a tile state that the reset left behind shows in its beat.
  task automatic core_reset_sweep();
    stop_streams();
    load_case("rst_reverse");
    configure(0);
    start_streams(0);
    for (int offset = 0; offset < 24; offset++) begin
      wait_matches(3);
      clk_wait(offset);
      core_reset_pulse(OP_NONE, "rst_reverse");
    end
    wait_case_done();
    check_counters();
  endtask

  task automatic run_rst_both();
    load_case("short");
    power_up(0);
    configure(0);
    for (int round = 0; round < 2; round++) begin
      // part of a case, then random inputs and register writes
      clk_wait(200 + random_below(2000));
      scoreboard_on = 0;
      stop_streams();
      random_traffic = 1;
      match_backpressure = 1;
      fork
        clk_wait(200 + random_below(1500));
        for (int i = 0; i < 6; i++) begin
          random_register_write();
        end
      join
      #(random_real(0.0, 10.0));
      both_reset_pulse("short", 1);
      scoreboard_on = 1;
      match_backpressure = 0;
      check_reset_registers();
      configure(0);
      wait_case_done();
      check_counters();
    end
  endtask

  task automatic random_register_write();
    logic [11:0] address;
    logic [31:0] data;
    logic slverr;
    case (random_below(6))
      0: address = REG_TEMP;
      1: address = REG_FWD_OFFSET;
      2: address = REG_ROWS;
      3: address = REG_SCORE_MIN;
      4: address = REG_CTRL;
      default: address = matrix_address(random_below(3), random_below(9));
    endcase
    if (address == REG_CTRL) begin
      apb_transfer(1, address, 32'h1, data, slverr);
    end else begin
      apb_write(address, 32'(random_next()), 0);
    end
  endtask

  task automatic run_apb();
    logic [11:0] bad_addresses [$];
    int rows_in [8];
    int rows_out [8];

    load_case("short");
    power_up(0);

    // reset values
    apb_check(REG_CTRL, 32'h0, 32'h0, 1);
    apb_check(REG_STATUS, 32'h0, 32'hFFFFFFFF, 0);
    apb_check(REG_KP_COUNT, 32'h0, 32'hFFFFFFFF, 0);
    apb_check(REG_KEPT_COUNT, 32'h0, 32'hFFFFFFFF, 0);
    check_reset_registers();

    // writes and reads
    apb_write(REG_TEMP, 32'hA5A5A5C3, 0);
    apb_check(REG_TEMP, 32'h000000C3, 32'hFFFFFFFF, 0);
    apb_write(REG_FWD_OFFSET, 32'hFFFFFF7F, 0);
    apb_check(REG_FWD_OFFSET, 32'h0000007F, 32'hFFFFFFFF, 0);
    apb_write(REG_SCORE_MIN, 32'hFFF7FFFF, 0);
    apb_check(REG_SCORE_MIN, 32'h0007FFFF, 32'hFFFFFFFF, 0);
    apb_write(REG_SCORE_MIN, 32'h12345678, 0);
    apb_check(REG_SCORE_MIN, 32'h00045678, 32'hFFFFFFFF, 0);
    rows_in = '{0, 3, 4, 5, 77, 128, 129, 255};
    rows_out = '{4, 4, 4, 5, 77, 128, 128, 128};
    for (int i = 0; i < 8; i++) begin
      apb_write(REG_ROWS, 32'(rows_in[i]), 0);
      apb_check(REG_ROWS, 32'(rows_out[i]), 32'hFFFFFFFF, 0);
    end
    apb_write(12'h009, 32'h0000005A, 0);
    apb_check(12'h00B, 32'h0000005A, 32'hFFFFFFFF, 0);
    apb_check(REG_TEMP, 32'h0000005A, 32'hFFFFFFFF, 0);
    for (int pair = 0; pair < 3; pair++) begin
      for (int entry = 0; entry < 9; entry++) begin
        apb_write(matrix_address(pair, entry), matrix_pattern(pair, entry), 0);
      end
    end
    check_matrix_patterns();

    // errors, which change nothing
    bad_addresses = '{12'h020, 12'h024, 12'h0FC, 12'h124, 12'h13C, 12'h164, 12'h17C,
                      12'h1A4, 12'h1C0, 12'h200, 12'h500, 12'h908, 12'hFFC};
    foreach (bad_addresses[i]) begin
      apb_write(bad_addresses[i], 32'hFFFFFFFF, 1);
      apb_check(bad_addresses[i], 32'h0, 32'h0, 1);
    end
    apb_write(REG_STATUS, 32'hFFFFFFFF, 1);
    apb_write(REG_KP_COUNT, 32'hFFFFFFFF, 1);
    apb_write(REG_KEPT_COUNT, 32'hFFFFFFFF, 1);
    apb_check(REG_CTRL, 32'h0, 32'h0, 1);
    check_matrix_patterns();
    apb_check(REG_TEMP, 32'h0000005A, 32'hFFFFFFFF, 0);
    apb_check(REG_FWD_OFFSET, 32'h0000007F, 32'hFFFFFFFF, 0);
    apb_check(REG_ROWS, 32'd128, 32'hFFFFFFFF, 0);
    apb_check(REG_SCORE_MIN, 32'h00045678, 32'hFFFFFFFF, 0);
    apb_check(REG_KP_COUNT, 32'h0, 32'hFFFFFFFF, 0);

    // a CTRL write without bit 0 commits nothing
    apb_write(REG_CTRL, 32'h0, 0);
    apb_write(REG_CTRL, 32'hFFFFFFFE, 0);
    #(300.0);
    apb_check(REG_STATUS, 32'h0, 32'hFFFFFFFF, 0);

    // a commit while one is outstanding; the streams wait for the next one
    stop_streams();
    clk_wait(10);
    expect_not_ready = 0;
    apb_write(REG_CTRL, 32'h1, 0);
    apb_write(REG_CTRL, 32'h1, 1);
    wait_status(STATUS_ALL, STATUS_CONFIGURED | STATUS_COPY, "after the first commit");

    // the case's configuration waits in the pending set for the frame start
    configure(0);
    apb_check(REG_STATUS, STATUS_OUTSTANDING, STATUS_OUTSTANDING, 0);
    wait_status(STATUS_ALL, STATUS_CONFIGURED | STATUS_COPY, "after the case's commit");
    start_streams(1);

    // commits during the first frame: another configuration, then the case's again
    gate_frame_starts = 1;
    wait_matches(2);
    configure(1);
    wait_status(STATUS_OUTSTANDING, 32'h0, "after a commit during a frame");
    configure(0);
    wait_status(STATUS_OUTSTANDING, 32'h0, "after a commit during a frame");
    wait_gate();
    release_gate();
    gate_frame_starts = 0;
    wait_case_done();
    check_counters();
    check_case_registers();

    // back-to-back CTRL writes without bit 0 at a new pclk to clk phase in each round, then
    // the case's commit and, once it is active, the case's first frame
    for (int round = 0; round < 8; round++) begin
      both_reset_pulse("short", 1);
      repeat (round) @(posedge pclk);
      apb_write(REG_CTRL, 32'h0, 0);
      apb_write(REG_CTRL, 32'hFFFFFFFE, 0);
      #(300.0);
      apb_check(REG_STATUS, 32'h0, 32'hFFFFFFFF, 0);
      stop_streams();
      configure(0);
      wait_status(STATUS_ALL, STATUS_CONFIGURED | STATUS_COPY, "after the commit");
      start_streams(0);
      if (round < 7) begin
        wait_matches(4);
      end else begin
        wait_case_done();
        check_counters();
      end
    end
  endtask

  function automatic logic [31:0] matrix_pattern(int pair, int entry);
    logic [31:0] value;
    value = 32'(32'h3C5A0F17 * (9 * pair + entry + 1));
    value[23] = (pair + entry) % 2 == 0;
    return value;
  endfunction

  task automatic check_matrix_patterns();
    for (int pair = 0; pair < 3; pair++) begin
      for (int entry = 0; entry < 9; entry++) begin
        apb_check(matrix_address(pair, entry), register_value(12'h100, matrix_pattern(pair, entry)), 32'hFFFFFFFF, 0);
      end
    end
  endtask

  // presetn alone: mid-traffic, around commits, and between a commit and its frame start. A
  // presetn that the core took as a commit would load reset values at the next frame start, so
  // every case below is followed by a frame start with found matches before the next commit.
  task automatic run_rst_apb();
    real pclk_offsets [$];
    pclk_offsets = '{0.3, 0.6, 0.9, 1.8, 3.7, 6.2, 8.9};
    load_case("frames");
    power_up(0);
    configure(0);
    gate_frame_starts = 1;

    // frame 14 and the gate before frame 15, at several points of the pclk cycle, shown by frame 0
    clk_wait(300 + random_below(900));
    apb_reset_and_check();
    wait_gate();
    foreach (pclk_offsets[i]) begin
      @(posedge pclk);
      #(pclk_offsets[i]);
      apb_reset_and_check();
    end
    release_gate();
    wait_gate();
    release_gate();

    // a commit with presetn 6 ns before its access edge, shown by frame 1
    wait_gate();
    commit_with_apb_reset(-6.0);
    release_gate();
    wait_case_done();

    // presetn during the commit's crossing, shown by frames 3 and 4
    restart_case("short", 0);
    streams_on = 0;
    commit_with_apb_reset(1.3);
    streams_on = 1;
    wait_gate();
    commit_with_apb_reset(4.7);
    release_gate();
    wait_case_done();

    // presetn during the acknowledge, shown by frame 5
    restart_case("short2", 0);
    streams_on = 0;
    commit_with_apb_reset(14.1);
    streams_on = 1;

    // a commit that reached the core, then presetn just after a pclk edge, then its frame
    // start, shown by frame 6
    wait_gate();
    configure(0);
    wait_status(STATUS_ALL, STATUS_CONFIGURED | STATUS_COPY, "before presetn");
    @(posedge pclk);
    #(0.1);
    apb_reset_and_check();
    release_gate();
    wait_case_done();
    check_counters(STATUS_CONFIGURED);

    // accesses in the first pclk cycles after presetn and held through it
    apb_reset_first_cycles();
  endtask

  // writes the case's configuration again and pulses presetn at an offset from the commit's access edge
  task automatic commit_with_apb_reset(real offset);
    logic [11:0] address;
    for (int i = 0; i < apb_total - 1; i++) begin
      address = case_apb[i][43:32];
      apb_write(address, case_apb[i][31:0], 0);
    end
    // the commit follows the last write back to back, so its access edge is two pclk cycles away
    fork
      apb_write(REG_CTRL, 32'h1, 0);
      begin
        #(2.0 * PCLK_PERIOD - APB_DRIVE + offset);
        apb_reset_pulse();
      end
    join
    #(3.0 * PCLK_PERIOD);
    check_reset_registers();
    wait_status(STATUS_COPY | STATUS_CONFIGURED | STATUS_CORE_RESET, STATUS_CONFIGURED, "after presetn at a commit");
  endtask

  // Each access below has a presetn pulse of its own. Its setup phase is sampled on edge 3 or 4
  // of presetn (setup_edge -1 and 0), so that it waits through the release, or on one of the
  // first four pclk edges after presetn rises.
  task automatic apb_reset_first_cycles();
    gate_frame_starts = 0;
    for (int setup_edge = -1; setup_edge <= 4; setup_edge++) begin
      $display("presetn pulses with one access each, %s", setup_name(setup_edge));
      restart_case("short2", 0);
      apb_reset_registers(setup_edge);
      wait_case_done();
      check_counters(STATUS_CONFIGURED);
    end

    // commits of the reset values with no frame start after them, then rst_n clears them
    stop_streams();
    for (int setup_edge = -1; setup_edge <= 4; setup_edge++) begin
      apb_reset_commit(setup_edge);
    end

    // rst_n low from the fall of presetn until the access is done
    for (int setup_edge = -1; setup_edge <= 4; setup_edge++) begin
      apb_reset_core_accesses(setup_edge);
    end
    restart_case("short", 0);
    configure(0);
    wait_case_done();
    check_counters();
  endtask

  function automatic string setup_name(int setup_edge);
    if (setup_edge <= 0) begin
      return $sformatf("set up on edge %0d of presetn", APB_RESET_CYCLES + setup_edge);
    end
    return $sformatf("set up on edge %0d after presetn", setup_edge);
  endfunction

  // presetn for its minimum length from just after a pclk edge, with one access. With core_reset,
  // rst_n falls with presetn and rises once the access is done and rst_n has had its minimum length.
  task automatic apb_reset_access(int setup_edge, bit core_reset, bit write, logic [11:0] address,
                                  logic [31:0] wdata, output logic [31:0] rdata, output logic slverr);
    real fall_time;
    real remaining;
    @(posedge pclk);
    #(random_real(0.1, APB_DRIVE - 0.1));
    fall_time = $realtime;
    fork
      begin
        presetn = 1'b0;
        if (core_reset) begin
          rst_n = 1'b0;
        end
        #(PCLK_PERIOD * APB_RESET_CYCLES);
        presetn = 1'b1;
      end
      begin
        // apb_transfer drives the setup phase after the next pclk edge
        #(PCLK_PERIOD * (APB_RESET_CYCLES + setup_edge - 1.5));
        apb_transfer(write, address, wdata, rdata, slverr);
      end
      begin
        if (core_reset) begin
          clk_wait(8);
          expect_not_ready = 1;
        end
      end
    join
    if (core_reset) begin
      remaining = fall_time + clk_period * CORE_RESET_CYCLES - $realtime;
      if (remaining > 0.0) begin
        #(remaining);
      end
      rst_n = 1'b1;
    end
  endtask

  task automatic apb_reset_check(int setup_edge, bit core_reset, bit write, logic [11:0] address, logic [31:0] data,
                                 logic [31:0] expected, logic [31:0] mask, bit expect_error);
    logic [31:0] rdata;
    logic slverr;
    string access;
    bit counter;
    int low;
    int high;

    // a counter reads 0 until the first snapshot after presetn arrives, and that snapshot can
    // have been taken before presetn fell, so the low bound is read 100 ns ahead
    counter = !write && !expect_error && (address == REG_KP_COUNT || address == REG_KEPT_COUNT);
    low = address == REG_KP_COUNT ? beats_since_reset : kept_since_reset;
    if (counter) begin
      #(100.0);
    end
    apb_reset_access(setup_edge, core_reset, write, address, data, rdata, slverr);
    high = address == REG_KP_COUNT ? beats_since_reset : kept_since_reset;

    if (write) begin
      access = $sformatf("APB write %h to %h %s", data, address, setup_name(setup_edge));
    end else begin
      access = $sformatf("APB read of %h %s", address, setup_name(setup_edge));
    end
    if (core_reset) begin
      access = {access, " with rst_n low"};
    end
    if (slverr !== expect_error) begin
      fail($sformatf("%s: pslverr %b, expected %b", access, slverr, expect_error));
    end else if (counter) begin
      if ($isunknown(rdata) || (rdata != 32'h0 && (int'(rdata) < low || int'(rdata) > high))) begin
        fail($sformatf("%s: %0d, expected 0 or %0d to %0d", access, rdata, low, high));
      end
    end else if (!write && (rdata & mask) !== (expected & mask)) begin
      fail($sformatf("%s: %h, expected %h (mask %h)", access, rdata, expected, mask));
    end
  endtask

  task automatic apb_check_at(string where, logic [11:0] address, logic [31:0] expected, logic [31:0] mask,
                              bit expect_error);
    logic [31:0] data;
    logic slverr;
    apb_read(address, data, slverr);
    if (slverr !== expect_error) begin
      fail($sformatf("APB read of %h %s: pslverr %b, expected %b", address, where, slverr, expect_error));
    end else if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("APB read of %h %s: %h, expected %h (mask %h)", address, where, data, expected, mask));
    end
  endtask

  task automatic apb_reset_registers(int setup_edge);
    logic [11:0] unmapped [$];
    logic [11:0] refused [$];
    logic [11:0] address;
    string where;

    // reset values
    apb_reset_check(setup_edge, 0, 0, REG_CTRL, 32'h0, 32'h0, 32'h0, 1);
    apb_reset_check(setup_edge, 0, 0, REG_STATUS, 32'h0, 32'h0, ~STATUS_CONFIGURED, 0);
    apb_reset_check(setup_edge, 0, 0, REG_TEMP, 32'h0, 32'd16, 32'hFFFFFFFF, 0);
    apb_reset_check(setup_edge, 0, 0, REG_FWD_OFFSET, 32'h0, 32'h000000E0, 32'hFFFFFFFF, 0);
    apb_reset_check(setup_edge, 0, 0, REG_ROWS, 32'h0, 32'd96, 32'hFFFFFFFF, 0);
    apb_reset_check(setup_edge, 0, 0, REG_SCORE_MIN, 32'h0, 32'h00080000, 32'hFFFFFFFF, 0);
    apb_reset_check(setup_edge, 0, 0, REG_KP_COUNT, 32'h0, 32'h0, 32'hFFFFFFFF, 0);
    apb_reset_check(setup_edge, 0, 0, REG_KEPT_COUNT, 32'h0, 32'h0, 32'hFFFFFFFF, 0);
    for (int pair = 0; pair < 3; pair++) begin
      for (int entry = 0; entry < 9; entry++) begin
        apb_reset_check(setup_edge, 0, 0, matrix_address(pair, entry), 32'h0, 32'h0, 32'hFFFFFFFF, 0);
      end
    end

    // errors, and no commit after a refused write
    unmapped = '{12'h020, 12'h0C0, 12'h124, 12'h1A4, 12'hFFC};
    foreach (unmapped[i]) begin
      apb_reset_check(setup_edge, 0, 0, unmapped[i], 32'h0, 32'h0, 32'h0, 1);
    end
    refused = {REG_STATUS, REG_KP_COUNT, REG_KEPT_COUNT, unmapped};
    foreach (refused[i]) begin
      apb_reset_check(setup_edge, 0, 1, refused[i], 32'hFFFFFFFF, 32'h0, 32'h0, 1);
      where = $sformatf("after a write to %h %s", refused[i], setup_name(setup_edge));
      apb_check_at(where, REG_STATUS, 32'h0, STATUS_OUTSTANDING | STATUS_COPY, 0);
    end
    check_reset_registers();

    // writes, read back before the next presetn
    apb_reset_write(setup_edge, REG_TEMP, 32'hA5A5A5C3);
    apb_reset_write(setup_edge, REG_FWD_OFFSET, 32'hFFFFFF7F);
    apb_reset_write(setup_edge, REG_ROWS, 32'h000000C8);
    apb_reset_write(setup_edge, REG_SCORE_MIN, 32'h12345678);
    address = matrix_address((setup_edge + 1) % 3, setup_edge + 4);
    apb_reset_write(setup_edge, address, matrix_pattern((setup_edge + 1) % 3, setup_edge + 4));
  endtask

  task automatic apb_reset_write(int setup_edge, logic [11:0] address, logic [31:0] data);
    apb_reset_check(setup_edge, 0, 1, address, data, 32'h0, 32'h0, 0);
    apb_check_at({"after a write ", setup_name(setup_edge)}, address, register_value(address, data), 32'hFFFFFFFF, 0);
  endtask

  // the first commit after presetn is taken, and a second one right behind it finds it outstanding
  task automatic apb_reset_commit(int setup_edge);
    logic [31:0] rdata;
    logic slverr;
    apb_reset_check(setup_edge, 0, 1, REG_CTRL, 32'h1, 32'h0, 32'h0, 0);
    apb_transfer(1, REG_CTRL, 32'h1, rdata, slverr);
    if (slverr !== 1'b1) begin
      fail($sformatf("APB write 00000001 to 000 behind a commit %s: pslverr %b, expected 1",
                     setup_name(setup_edge), slverr));
    end
    wait_status(STATUS_OUTSTANDING | STATUS_COPY, STATUS_COPY, {"after a commit ", setup_name(setup_edge)});
  endtask

  task automatic apb_reset_core_accesses(int setup_edge);
    string where;
    where = {"after a commit ", setup_name(setup_edge), " with rst_n low"};
    apb_reset_check(setup_edge, 1, 1, REG_CTRL, 32'h1, 32'h0, 32'h0, 1);
    clk_wait(200);
    apb_check_at(where, REG_STATUS, 32'h0, STATUS_ALL, 0);
    apb_reset_check(setup_edge, 1, 0, REG_KP_COUNT, 32'h0, 32'h0, 32'hFFFFFFFF, 1);
    apb_reset_check(setup_edge, 1, 0, REG_KEPT_COUNT, 32'h0, 32'h0, 32'hFFFFFFFF, 1);
    apb_reset_check(setup_edge, 1, 0, REG_STATUS, 32'h0, STATUS_CORE_RESET, 32'hFFFFFFFF, 0);
    apb_reset_check(setup_edge, 1, 0, REG_TEMP, 32'h0, 32'd16, 32'hFFFFFFFF, 0);
  endtask

  // run
  initial begin : main
    int seed;
    error_count = 0;
    clk = 1'b0;
    pclk = 1'b0;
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
    match_tready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    streams_on = 0;
    slave_on = 0;
    slave_hold = 0;
    map_hold = 0;
    kp_hold = 0;
    map_gaps = 0;
    kp_gaps = 0;
    gap_percent = 0;
    match_backpressure = 0;
    gate_frame_starts = 0;
    frame_start_pass = -1;
    map_at_gate = 0;
    first_kp_early = 0;
    watch_stall = 0;
    scoreboard_on = 0;
    random_traffic = 0;
    map_index = 0;
    kp_index = 0;
    match_index = 0;
    map_accepted = 0;
    kp_accepted = 0;
    map_total = 0;
    kp_total = 0;
    match_total = 0;
    apb_total = 0;
    cycle_count = 0;
    first_match_cycle = 0;
    last_match_cycle = 0;
    last_map_cycle = 0;
    stall_cycles = 0;
    match_low_spell = 0;
    match_waiting = 0;
    rst_n_previous = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    core_reset_seen = 0;
    apb_low_edges = 0;
    apb_high_edges = 0;
    apb_reset_seen = 0;
    expect_not_ready = 0;
    reset_edge_map = '0;
    reset_edge_kp = '0;
    reset_edge_match = '0;
    reset_late_transfers = 0;
    beats_since_reset = 0;
    kept_since_reset = 0;
    apb_last_end = -100.0;
    case_name = "";

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 0.938;
    end
    random_state = text_hash(test_name);
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ text_hash($sformatf("%0d", seed));
    end
    pclk_phase = random_real(0.05, 9.95);
    watchdog_ns = test_name == "frame" ? FRAME_LIMIT_NS : RUN_LIMIT_NS;
    $display("test %s: clk %0.3f ns, pclk 10 ns from %0.3f ns", test_name, clk_period, pclk_phase);
    fork
      run_clk();
      run_pclk();
      run_watchdog();
    join_none

    case (test_name)
      "workload": run_workload();
      "frame": run_frame();
      "directed": run_directed();
      "frames": run_case("frames");
      "backpressure": run_backpressure();
      "map_ahead": run_case("map_ahead");
      "kp_ahead": run_case("kp_ahead");
      "rst_core": run_rst_core();
      "rst_apb": run_rst_apb();
      "rst_both": run_rst_both();
      "apb": run_apb();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
