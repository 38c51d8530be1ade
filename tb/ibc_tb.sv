// Self-checking top-level testbench of ibc_top against the reference model's case files
`timescale 1ns/1ps

module ibc_tb;

  // case storage, per pipe or lane
  localparam int MaxCommands = 4096;
  localparam int MaxUnits    = 8192;
  localparam int MaxFlags    = 2048;
  localparam int MaxResidual = 128;

  // bounds
  localparam int AhbWaitLimit  = 64;
  localparam longint StallLimit = 4000;
  localparam longint CtuCycleLimit = 384;
  localparam longint LatencyLimit = 12;
  localparam longint HoldCycles = 300;

  // Holds of a sample lane, armed before a case:
  //   HoldLastRow  the lane of the first picture's last CTU row, from its first beat until 300 cycles
  //                after the next picture's first command
  //   HoldToStall  hold_lane from the start, until pipe hold_pipe has been quiet for StallWindow cycles,
  //                which must happen with its next beat in picture hold_wait_pic, row hold_wait_row
  //   HoldToFinish hold_lane from the start, until pipe hold_pipe has delivered that picture row
  localparam int HoldNone = 0;
  localparam int HoldLastRow = 1;
  localparam int HoldToStall = 2;
  localparam int HoldToFinish = 3;
  localparam longint StallWindow = 100;
  localparam longint HoldTimeout = 20000;

  // register map
  localparam logic [31:0] AddrId        = 32'h000;
  localparam logic [31:0] AddrPicSize   = 32'h004;
  localparam logic [31:0] AddrStatus    = 32'h008;
  localparam logic [31:0] AddrFlagCount = 32'h00C;
  localparam logic [31:0] AddrScratch   = 32'h010;
  localparam logic [31:0] IdValue       = 32'h1BC0_0100;
  localparam logic [31:0] PicSizeReset  = 32'h0087_00F0;
  localparam logic [31:0] PicSizeMask   = 32'h07FF_07FF;

  // Clocks start low by declaration, so that no edge comes at time zero from a random start value.
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n;
  logic hresetn;

  // core streams
  logic          cmd_valid;
  logic [95:0]   cmd_data;
  logic [3:0]    cmd_ready;
  logic [3:0]    res_valid;
  logic [3:0]    res_ready;
  logic [1727:0] res_data;
  logic          pf_valid;
  logic [534:0]  pf_data;
  logic [3:0]    pf_ready;
  logic [3:0]    smp_valid;
  logic [3:0]    smp_ready;
  logic [1535:0] smp_data;
  logic [103:0]  smp_tag;
  logic          flg_valid;
  logic          flg_ready;
  logic [45:0]   flg_data;

  // AHB-Lite
  logic          ahb_hsel;
  logic [31:0]   ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic          ahb_hwrite;
  logic [2:0]    ahb_hsize;
  logic [31:0]   ahb_hwdata;
  logic          ahb_hready;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;

  // scan
  logic          scan_en;
  logic [64:0]   scan_in;
  logic [64:0]   scan_out;

  ibc_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .cmd_valid     (cmd_valid),
    .cmd_data      (cmd_data),
    .cmd_ready     (cmd_ready),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .pf_valid      (pf_valid),
    .pf_data       (pf_data),
    .pf_ready      (pf_ready),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_data      (smp_data),
    .smp_tag       (smp_tag),
    .flg_valid     (flg_valid),
    .flg_ready     (flg_ready),
    .flg_data      (flg_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks

  real period_ns;
  int  clk_high_ps;
  int  clk_low_ps;

  initial begin
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    clk_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - clk_high_ps;
    clk = 1'b0;
    forever begin
      #(real'(clk_low_ps) / 1000.0);
      clk = 1'b1;
      #(real'(clk_high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  // The AHB clock starts at an odd phase so that its edges walk across the core clock.
  initial begin
    hclk = 1'b0;
    #0.317;
    forever begin
      #1.25;
      hclk = ~hclk;
    end
  end

  // ---------------------------------------------------------------------------
  // Failure and random numbers

  // The first failure is reported. $finish ends the run at the end of this time step.
  bit failed;

  function automatic void fail(string message);
    if (!failed) begin
      $display("BENCH FAIL %s", message);
    end
    failed = 1'b1;
    $finish;
  endfunction

  logic [31:0] random_state;

  function automatic logic [31:0] random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (random_next() % 100) < percent;
  endfunction

  // ---------------------------------------------------------------------------
  // Case data

  logic [95:0]  cmd_mem [4 * MaxCommands];
  logic [31:0]  offer_mem [4 * MaxCommands];
  logic [431:0] res_mem [4 * MaxResidual];
  logic [534:0] pf_mem  [4 * MaxUnits];
  logic [409:0] smp_mem [4 * MaxUnits];
  logic [45:0]  flg_mem [4 * MaxFlags];
  logic [31:0]  counts_mem [20];
  logic [31:0]  cfg_mem [3];

  // Residual entries repeat: beat i of lane k takes entry i mod res_entries[k].
  int cmd_count [4];
  int res_count [4];
  int res_entries [4];
  int pf_count [4];
  int smp_count [4];
  int flg_count [4];
  logic [31:0] case_pic_size;
  int case_lanes;
  int case_illegal_units;
  string case_loaded;

  // beats of each CTU's lane up to its last one, by picture, row and column
  int ctu_end [4][128][128];

  // first prefetch item and first unit of each command, per pipe
  int cmd_item_start [4 * MaxCommands];
  int cmd_unit_start [4 * MaxCommands];

  // each flag record's command, and the cycle in which the record transferred
  int     flg_command [4 * MaxFlags];
  longint flg_cycle [4 * MaxFlags];

  function automatic void read_hex_file(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("case file %s is missing", path));
    end
    $fclose(fd);
  endfunction

  // A stream without entries has no file.
  function automatic bit stream_file(string folder, string kind, int pipe, int count, output string path);
    path = $sformatf("%s/%s_%0d.hex", folder, kind, pipe);
    if (count == 0) begin
      return 1'b0;
    end
    read_hex_file(path);
    return 1'b1;
  endfunction

  task automatic load_case(string name);
    string folder;
    string path;
    folder = $sformatf("tests/cases/%s", name);
    path = $sformatf("%s/counts.hex", folder);
    read_hex_file(path);
    $readmemh(path, counts_mem);
    path = $sformatf("%s/cfg.hex", folder);
    read_hex_file(path);
    $readmemh(path, cfg_mem);
    case_pic_size = cfg_mem[0];
    case_lanes = int'(cfg_mem[1]);
    if (case_lanes != 8 && case_lanes != 16) begin
      fail($sformatf("case %s assumes %0d lanes", name, case_lanes));
    end
    for (int k = 0; k < 4; k++) begin
      cmd_count[k] = int'(counts_mem[k]);
      res_entries[k] = int'(counts_mem[4 + k]);
      pf_count[k] = int'(counts_mem[8 + k]);
      smp_count[k] = int'(counts_mem[12 + k]);
      flg_count[k] = int'(counts_mem[16 + k]);
      if (cmd_count[k] > MaxCommands || res_entries[k] > MaxResidual || pf_count[k] > MaxUnits ||
          smp_count[k] > MaxUnits || flg_count[k] > MaxFlags) begin
        fail($sformatf("case %s pipe %0d is larger than the bench's arrays", name, k));
      end
      if (stream_file(folder, "cmd", k, cmd_count[k], path)) $readmemh(path, cmd_mem, k * MaxCommands, k * MaxCommands + cmd_count[k] - 1);
      if (stream_file(folder, "res", k, res_entries[k], path)) $readmemh(path, res_mem, k * MaxResidual, k * MaxResidual + res_entries[k] - 1);
      if (stream_file(folder, "pf", k, pf_count[k], path)) $readmemh(path, pf_mem, k * MaxUnits, k * MaxUnits + pf_count[k] - 1);
      if (stream_file(folder, "smp", k, smp_count[k], path)) $readmemh(path, smp_mem, k * MaxUnits, k * MaxUnits + smp_count[k] - 1);
      if (stream_file(folder, "flg", k, flg_count[k], path)) $readmemh(path, flg_mem, k * MaxFlags, k * MaxFlags + flg_count[k] - 1);
      for (int i = 0; i < cmd_count[k]; i++) begin
        offer_mem[k * MaxCommands + i] = '0;
      end
      if (cfg_mem[2] != 0 && stream_file(folder, "offer", k, cmd_count[k], path)) begin
        $readmemh(path, offer_mem, k * MaxCommands, k * MaxCommands + cmd_count[k] - 1);
      end
    end

    // Each queue must belong to its pipe, and the units of the commands must match the sample count.
    case_illegal_units = 0;
    for (int k = 0; k < 4; k++) begin
      int units;
      units = 0;
      for (int i = 0; i < cmd_count[k]; i++) begin
        if (cmd_mem[k * MaxCommands + i][10:9] != 2'(k)) begin
          fail($sformatf("case %s: command %0d of pipe %0d has CTU row %0d", name, i, k,
                         cmd_mem[k * MaxCommands + i][15:9]));
        end
        units += command_units(cmd_mem[k * MaxCommands + i]);
      end
      res_count[k] = units;
      if (units != smp_count[k] || res_entries[k] > units || (units > 0) != (res_entries[k] > 0)) begin
        fail($sformatf("case %s pipe %0d: commands cover %0d units, %0d residual entries, %0d samples",
                       name, k, units, res_entries[k], smp_count[k]));
      end
      for (int i = 0; i < pf_count[k]; i++) begin
        if (pf_mem[k * MaxUnits + i][529:528] != 2'(k)) begin
          fail($sformatf("case %s: prefetch item %0d of pipe %0d has CTU row %0d", name, i, k,
                         pf_mem[k * MaxUnits + i][534:528]));
        end
      end
      for (int i = 0; i < flg_count[k]; i++) begin
        case_illegal_units += $countones(flg_mem[k * MaxFlags + i][23:20]);
      end
    end
    for (int k = 0; k < 4; k++) begin
      int items;
      int units;
      items = 0;
      units = 0;
      for (int i = 0; i < cmd_count[k]; i++) begin
        cmd_item_start[k * MaxCommands + i] = items;
        cmd_unit_start[k * MaxCommands + i] = units;
        items += command_items(cmd_mem[k * MaxCommands + i]);
        units += command_units(cmd_mem[k * MaxCommands + i]);
      end
      if (items != pf_count[k]) begin
        fail($sformatf("case %s pipe %0d: commands take %0d prefetch items, the case has %0d", name, k, items, pf_count[k]));
      end
    end
    for (int p = 0; p < 4; p++) begin
      for (int y = 0; y < 128; y++) begin
        for (int x = 0; x < 128; x++) begin
          ctu_end[p][y][x] = 0;
        end
      end
    end
    for (int k = 0; k < 4; k++) begin
      int record;
      for (int i = 0; i < smp_count[k]; i++) begin
        ctu_end[smp_mem[k * MaxUnits + i][407:406]][smp_mem[k * MaxUnits + i][405:399]][smp_mem[k * MaxUnits + i][398:392]] = i + 1;
      end

      // Every CU covers whole 8x8 regions, whose records are consecutive.
      record = 0;
      for (int i = 0; i < cmd_count[k]; i++) begin
        for (int r = 0; r < command_units(cmd_mem[k * MaxCommands + i]) / 4; r++) begin
          if (record < MaxFlags) begin
            flg_command[k * MaxFlags + record] = i;
          end
          record++;
        end
      end
      if (record != flg_count[k]) begin
        fail($sformatf("case %s pipe %0d: commands cover %0d regions, %0d flag records", name, k, record, flg_count[k]));
      end
    end
    case_loaded = name;
    $display("case %s: commands %0d %0d %0d %0d, units %0d %0d %0d %0d, prefetch %0d %0d %0d %0d, flag records %0d %0d %0d %0d",
             name, cmd_count[0], cmd_count[1], cmd_count[2], cmd_count[3],
             smp_count[0], smp_count[1], smp_count[2], smp_count[3],
             pf_count[0], pf_count[1], pf_count[2], pf_count[3],
             flg_count[0], flg_count[1], flg_count[2], flg_count[3]);
  endtask

  function automatic int command_units(logic [95:0] command);
    int side;
    side = 2 << command[23:22];
    return side * side;
  endfunction

  // every unit of an intra CU and of a marked PB takes a prefetch item
  function automatic int command_items(logic [95:0] command);
    int items;
    int x0;
    int y0;
    int x1;
    int y1;
    bit present;
    if (command[25]) begin
      return command_units(command);
    end
    items = 0;
    for (int pb = 0; pb < 2; pb++) begin
      pb_rectangle(command, pb, x0, y0, x1, y1, present);
      if (present && command[94 + pb]) begin
        items += (x1 - x0) * (y1 - y0) / 16;
      end
    end
    return items;
  endfunction

  // ---------------------------------------------------------------------------
  // Run state

  string test_name;
  string case_name;

  bit traffic_on;
  bit ctu_trace;
  bit freeze;
  bit flag_hold;
  bit flag_hold_armed;
  bit latency_mode;
  bit wavefront_mode;
  bit input_gaps;
  int gap_percent;
  bit random_receivers;
  int receiver_percent;
  int hold_lane;
  bit hold_armed;
  bit hold_active;
  longint hold_start;
  logic [1:0] hold_pic;
  int hold_row;
  int hold_first_beat;
  longint next_pic_first_command;
  int next_pic_beats_in_hold;
  int hold_kind;
  int hold_pipe;
  logic [1:0] hold_wait_pic;
  int hold_wait_row;
  int hold_release_beat;

  longint cycle;
  longint last_flag_cycle;
  longint traffic_start;
  longint last_progress;
  longint cycle_limit;

  int cmd_sent [4];
  int res_sent [4];
  int pf_sent [4];
  int smp_seen [4];
  int flg_seen [4];
  int units_issued [4];
  int commands_done [4];
  longint pf_first_cycle;
  longint pf_last_cycle;
  int pf_total;

  // offers in progress
  int cmd_pipe;
  int cmd_offer;
  int cmd_last_pipe;
  int pf_pipe;
  int pf_offer;
  int pf_command [4];
  int pf_last_pipe;
  int res_offer [4];

  // latency bookkeeping
  longint cmd_cycle [4 * MaxCommands];
  int cmd_first_unit [4 * MaxCommands];
  int latency_next [4];
  longint worst_latency;
  longint worst_latency_idle;
  longint worst_latency_behind;
  bit cmd_behind [4 * MaxCommands];
  int latency_counts [2][64];
  int behind_count;
  int worst_latency_pipe;
  int worst_latency_command;

  // CTU cycle bookkeeping, per lane
  logic [15:0] lane_ctu [4];
  bit lane_started [4];
  bit lane_have_previous [4];
  longint lane_last_beat [4];
  longint lane_previous_end [4];
  longint lane_worst [4];

  // core reset bookkeeping
  int low_edges;
  int high_edges;
  bit core_reset_seen;
  int core_reset_count;
  longint first_ready_cycle;
  longint first_command_cycle;
  bit watch_first_command;
  logic [3:0] command_pipes;

  task automatic clear_stream_state();
    for (int k = 0; k < 4; k++) begin
      cmd_sent[k] = 0;
      res_sent[k] = 0;
      pf_sent[k] = 0;
      smp_seen[k] = 0;
      flg_seen[k] = 0;
      units_issued[k] = 0;
      commands_done[k] = 0;
      res_offer[k] = 0;
      pf_command[k] = 0;
      latency_next[k] = 0;
      lane_ctu[k] = '0;
      lane_started[k] = 1'b0;
      lane_have_previous[k] = 1'b0;
      lane_last_beat[k] = 0;
      lane_previous_end[k] = 0;
      lane_worst[k] = 0;
    end
    cmd_pipe = 0;
    cmd_offer = 0;
    cmd_last_pipe = 3;
    pf_pipe = 0;
    pf_offer = 0;
    pf_last_pipe = 3;
    pf_first_cycle = -1;
    pf_last_cycle = 0;
    pf_total = 0;
    worst_latency = 0;
    worst_latency_idle = 0;
    worst_latency_behind = 0;
    behind_count = 0;
    for (int i = 0; i < 64; i++) begin
      latency_counts[0][i] = 0;
      latency_counts[1][i] = 0;
    end
    worst_latency_pipe = 0;
    worst_latency_command = 0;
    last_progress = cycle;
  endtask

  function automatic bit traffic_done();
    for (int k = 0; k < 4; k++) begin
      if (cmd_sent[k] != cmd_count[k] || res_sent[k] != res_count[k] || pf_sent[k] != pf_count[k] ||
          smp_seen[k] != smp_count[k] || flg_seen[k] != flg_count[k]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string progress_report();
    string text;
    text = "";
    for (int k = 0; k < 4; k++) begin
      text = {text, $sformatf(" | pipe %0d: commands %0d/%0d residuals %0d/%0d prefetch %0d/%0d samples %0d/%0d flags %0d/%0d",
                              k, cmd_sent[k], cmd_count[k], res_sent[k], res_count[k], pf_sent[k], pf_count[k],
                              smp_seen[k], smp_count[k], flg_seen[k], flg_count[k])};
    end
    text = {text, $sformatf(" | cmd_ready %b pf_ready %b res_ready %b smp_valid %b flg_valid %b",
                            cmd_ready, pf_ready, res_ready, smp_valid, flg_valid)};
    return text;
  endfunction

  // ---------------------------------------------------------------------------
  // Input drivers and receivers, driven on the falling edge

  // Luma rectangle of a prediction block, as {x0, y0, x1, y1} with x1 and y1 exclusive.
  function automatic void pb_rectangle(logic [95:0] command, int pb, output int x0, output int y0, output int x1,
                                       output int y1, output bit present);
    int size;
    int part;
    int split_x;
    int split_y;
    size = 8 << command[23:22];
    part = int'(command[29:27]);
    if (part == 7 || (size == 8 && part >= 3)) begin
      part = 0;
    end
    x0 = 64 * int'(command[8:2]) + 8 * int'(command[18:16]);
    y0 = 64 * int'(command[15:9]) + 8 * int'(command[21:19]);
    x1 = x0 + size;
    y1 = y0 + size;
    split_x = 0;
    split_y = 0;
    case (part)
      1: split_y = size / 2;
      2: split_x = size / 2;
      3: split_y = size / 4;
      4: split_y = 3 * size / 4;
      5: split_x = size / 4;
      6: split_x = 3 * size / 4;
      default: ;
    endcase
    present = 1'b1;
    if (pb == 0) begin
      if (split_x != 0) x1 = x0 + split_x;
      if (split_y != 0) y1 = y0 + split_y;
    end else if (split_x != 0) begin
      x0 = x0 + split_x;
    end else if (split_y != 0) begin
      y0 = y0 + split_y;
    end else begin
      present = 1'b0;
    end
  endfunction

  // Whether a command reads the CU of the command before it on the same pipe.
  function automatic bit references_previous(int pipe, int index);
    logic [95:0] command;
    logic [95:0] previous;
    int x0;
    int y0;
    int x1;
    int y1;
    int px0;
    int py0;
    int px1;
    int py1;
    int mx;
    int my;
    bit present;
    bit unused;
    if (index == 0) begin
      return 1'b0;
    end
    command = cmd_mem[pipe * MaxCommands + index];
    previous = cmd_mem[pipe * MaxCommands + index - 1];
    if (command[25]) begin
      return 1'b0;
    end
    pb_rectangle(previous, 0, px0, py0, px1, py1, unused);
    px1 = px0 + (8 << previous[23:22]);
    py1 = py0 + (8 << previous[23:22]);
    for (int pb = 0; pb < 2; pb++) begin
      pb_rectangle(command, pb, x0, y0, x1, y1, present);
      mx = pb == 0 ? int'($signed(command[45:30])) : int'($signed(command[77:62]));
      my = pb == 0 ? int'($signed(command[61:46])) : int'($signed(command[93:78]));
      if (present && x0 + mx < px1 && x1 + mx > px0 && y0 + my < py1 && y1 + my > py0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // With the wavefront order, CTU (x, y) is offered once row y-1 has delivered CTU x+1, or its last CTU.
  function automatic bit wavefront_allowed(int pipe);
    logic [95:0] command;
    int pic;
    int x;
    int y;
    int last_x;
    command = cmd_mem[pipe * MaxCommands + cmd_sent[pipe]];
    pic = int'(command[1:0]);
    x = int'(command[8:2]);
    y = int'(command[15:9]);
    if (y == 0) begin
      return 1'b1;
    end
    last_x = 0;
    for (int i = 0; i < 128; i++) begin
      if (ctu_end[pic][y - 1][i] > 0) begin
        last_x = i;
      end
    end
    x = x + 1 > last_x ? last_x : x + 1;
    return smp_seen[(y - 1) % 4] >= ctu_end[pic][y - 1][x];
  endfunction

  // Whether every command of the CTU rows above the given one has delivered its samples and flag records.
  function automatic bit rows_above_done(int row);
    for (int q = 0; q < 4; q++) begin
      int commands;
      int units;
      int regions;
      commands = 0;
      units = 0;
      while (commands < cmd_count[q] && int'(cmd_mem[q * MaxCommands + commands][15:9]) < row) begin
        units += command_units(cmd_mem[q * MaxCommands + commands]);
        commands++;
      end
      regions = units / 4;
      if (cmd_sent[q] < commands || smp_seen[q] < units || flg_seen[q] < regions) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Offer control of a command: bit 31 waits until the pipe has delivered every earlier unit and been
  // quiet for 16 cycles, bit 30 until every command of the CTU rows above has been delivered and the
  // flag stream has been quiet for 16 cycles, and bits 7:0 give the cycles to wait after the previous
  // command's transfer.
  function automatic bit offer_allowed(int pipe);
    logic [31:0] control;
    control = offer_mem[pipe * MaxCommands + cmd_sent[pipe]];
    if (control[31] && (smp_seen[pipe] != units_issued[pipe] || cycle < lane_last_beat[pipe] + 16)) begin
      return 1'b0;
    end
    if (control[30] && (!rows_above_done(int'(cmd_mem[pipe * MaxCommands + cmd_sent[pipe]][15:9])) ||
                        cycle < last_flag_cycle + 16)) begin
      return 1'b0;
    end
    return cmd_sent[pipe] == 0 || cycle >= cmd_cycle[pipe * MaxCommands + cmd_sent[pipe] - 1] + longint'(control[7:0]);
  endfunction

  // In the latency run a command goes to an idle pipe, or right behind the command whose CU it reads.
  // CTU rows go in order, so that no pipe waits for the line memory of the row above.
  function automatic bit command_allowed(int pipe);
    int index;
    int row;
    int first_unit_previous;
    if (!offer_allowed(pipe)) begin
      return 1'b0;
    end
    if (wavefront_mode) begin
      return wavefront_allowed(pipe);
    end
    if (!latency_mode) begin
      return 1'b1;
    end
    if (cycle < traffic_start + 16) begin
      return 1'b0;
    end
    index = cmd_sent[pipe];
    row = int'(cmd_mem[pipe * MaxCommands + index][15:9]);
    for (int q = 0; q < 4; q++) begin
      if (q != pipe && commands_done[q] < cmd_count[q] && int'(cmd_mem[q * MaxCommands + commands_done[q]][15:9]) < row) begin
        return 1'b0;
      end
    end
    if (smp_seen[pipe] == units_issued[pipe]) begin
      return 1'b1;
    end
    // Only an 8x8 CU is followed right behind, since a larger one would add its own length to the figure.
    first_unit_previous = units_issued[pipe] - command_units(cmd_mem[pipe * MaxCommands + index - 1]);
    return commands_done[pipe] == index - 1 && smp_seen[pipe] == first_unit_previous &&
           cmd_mem[pipe * MaxCommands + index - 1][23:22] == 2'd0 && references_previous(pipe, index);
  endfunction

  function automatic void drive_commands();
    int pipe;
    if (!traffic_on || !rst_n) begin
      cmd_valid = 1'b0;
      return;
    end
    if (cmd_valid && cmd_sent[cmd_pipe] == cmd_offer) begin
      return;
    end
    cmd_valid = 1'b0;
    if (input_gaps && chance(gap_percent)) begin
      return;
    end
    for (int i = 1; i <= 4; i++) begin
      pipe = (cmd_last_pipe + i) % 4;
      if (cmd_sent[pipe] < cmd_count[pipe] && cmd_ready[pipe] && command_allowed(pipe)) begin
        cmd_pipe = pipe;
        cmd_offer = cmd_sent[pipe];
        cmd_data = cmd_mem[pipe * MaxCommands + cmd_sent[pipe]];
        cmd_valid = 1'b1;
        cmd_last_pipe = pipe;
        return;
      end
    end
  endfunction

  // Offer control bit 29 holds a command's prefetch items until its pipe has delivered every unit of
  // the earlier commands but the last, so that the pipe waits for them with that unit's beats inside.
  // The pipe may need the item before it can deliver that unit, so the items also go once its sample
  // lane has been quiet for 16 cycles.
  function automatic bit prefetch_allowed(int pipe);
    int index;
    while (pf_command[pipe] + 1 < cmd_count[pipe] &&
           pf_sent[pipe] >= cmd_item_start[pipe * MaxCommands + pf_command[pipe] + 1]) begin
      pf_command[pipe]++;
    end
    index = pipe * MaxCommands + pf_command[pipe];
    return !offer_mem[index][29] || smp_seen[pipe] + 1 >= cmd_unit_start[index] || cycle >= lane_last_beat[pipe] + 16;
  endfunction

  function automatic void drive_prefetch();
    int pipe;
    if (!traffic_on || !rst_n) begin
      pf_valid = 1'b0;
      return;
    end
    if (pf_valid && pf_sent[pf_pipe] == pf_offer) begin
      return;
    end
    pf_valid = 1'b0;
    if (input_gaps && chance(gap_percent)) begin
      return;
    end
    for (int i = 1; i <= 4; i++) begin
      pipe = (pf_last_pipe + i) % 4;
      if (pf_sent[pipe] < pf_count[pipe] && pf_ready[pipe] && prefetch_allowed(pipe)) begin
        pf_pipe = pipe;
        pf_offer = pf_sent[pipe];
        pf_data = pf_mem[pipe * MaxUnits + pf_sent[pipe]];
        pf_valid = 1'b1;
        pf_last_pipe = pipe;
        return;
      end
    end
  endfunction

  function automatic void drive_residuals();
    for (int k = 0; k < 4; k++) begin
      if (!traffic_on || !rst_n) begin
        res_valid[k] = 1'b0;
      end else if (res_valid[k] && res_sent[k] == res_offer[k]) begin
        // still offered
      end else begin
        res_valid[k] = 1'b0;
        if (res_sent[k] < res_count[k] && !(input_gaps && chance(gap_percent))) begin
          res_offer[k] = res_sent[k];
          res_data[432 * k +: 432] = res_mem[k * MaxResidual + res_sent[k] % res_entries[k]];
          res_valid[k] = 1'b1;
        end
      end
    end
  endfunction

  function automatic void drive_receivers();
    for (int k = 0; k < 4; k++) begin
      if (random_receivers) begin
        smp_ready[k] = chance(receiver_percent);
      end else begin
        smp_ready[k] = 1'b1;
      end
    end
    if (hold_active) begin
      smp_ready[hold_lane] = 1'b0;
    end
    if (random_receivers) begin
      flg_ready = chance(receiver_percent);
    end else begin
      flg_ready = 1'b1;
    end
    if (freeze) begin
      smp_ready = '0;
      flg_ready = 1'b0;
    end
    if (flag_hold) begin
      flg_ready = 1'b0;
    end
  endfunction

  always @(negedge clk) begin
    drive_commands();
    drive_prefetch();
    drive_residuals();
    drive_receivers();
  end

  // ---------------------------------------------------------------------------
  // Output checks, on the rising edge

  function automatic string tag_text(logic [25:0] tag);
    return $sformatf("pic %0d ctu (%0d,%0d) unit (%0d,%0d) 420 %0d bypass %0d",
                     tag[23:22], tag[14:8], tag[21:15], tag[3:0], tag[7:4], tag[24], tag[25]);
  endfunction

  function automatic string flag_text(logic [45:0] record);
    return $sformatf("pic %0d ctu (%0d,%0d) region (%0d,%0d) illegal %b seg %05b %05b %05b %05b",
                     record[45:44], record[36:30], record[43:37], record[26:24], record[29:27], record[23:20],
                     record[19:15], record[14:10], record[9:5], record[4:0]);
  endfunction

  function automatic string sample_difference(logic [409:0] expected, logic [409:0] actual);
    if (actual[409:384] != expected[409:384]) begin
      return $sformatf("tag expected %s, got %s", tag_text(expected[409:384]), tag_text(actual[409:384]));
    end
    for (int b = 0; b < 48; b++) begin
      if (actual[8 * b +: 8] != expected[8 * b +: 8]) begin
        return $sformatf("%s, first wrong byte %0d (%s) expected %02h got %02h",
                         tag_text(expected[409:384]), b, b < 16 ? "Y" : (b < 32 ? "Cb/420 chroma" : "Cr"),
                         expected[8 * b +: 8], actual[8 * b +: 8]);
      end
    end
    return "";
  endfunction

  function automatic void check_sample(int lane);
    logic [409:0] expected;
    logic [409:0] actual;
    int index;
    index = smp_seen[lane];
    actual = {smp_tag[26 * lane +: 26], smp_data[384 * lane +: 384]};
    if (index >= smp_count[lane]) begin
      fail($sformatf("sample lane %0d: extra beat %0d beyond the %0d expected (%s)",
                     lane, index, smp_count[lane], tag_text(actual[409:384])));
    end
    expected = smp_mem[lane * MaxUnits + index];
    if (actual != expected) begin
      fail($sformatf("sample mismatch on lane %0d beat %0d at cycle %0d: %s", lane, index, cycle,
                     sample_difference(expected, actual)));
    end
  endfunction

  function automatic void check_flag();
    int pipe;
    int index;
    logic [45:0] expected;
    pipe = int'(flg_data[38:37]);
    index = flg_seen[pipe];
    if (index >= flg_count[pipe]) begin
      fail($sformatf("flag records of pipe %0d: extra record %0d beyond the %0d expected (%s)",
                     pipe, index, flg_count[pipe], flag_text(flg_data)));
    end
    flg_cycle[pipe * MaxFlags + index] = cycle;
    last_flag_cycle = cycle;
    expected = flg_mem[pipe * MaxFlags + index];
    if (flg_data != expected) begin
      fail($sformatf("flag record mismatch for pipe %0d record %0d at cycle %0d: expected %s, got %s",
                     pipe, index, cycle, flag_text(expected), flag_text(flg_data)));
    end
    flg_seen[pipe] = index + 1;
  endfunction

  function automatic void track_ctu(int lane, logic [25:0] tag);
    logic [15:0] ctu;
    ctu = tag[23:8];
    if (lane_started[lane] && ctu != lane_ctu[lane]) begin
      if (lane_have_previous[lane] && lane_last_beat[lane] - lane_previous_end[lane] > lane_worst[lane]) begin
        lane_worst[lane] = lane_last_beat[lane] - lane_previous_end[lane];
      end
      if (ctu_trace && lane_have_previous[lane]) begin
        $display("lane %0d ctu (%0d,%0d) ends at cycle %0d, %0d cycles", lane, lane_ctu[lane][6:0], lane_ctu[lane][13:7],
                 lane_last_beat[lane], lane_last_beat[lane] - lane_previous_end[lane]);
      end
      lane_previous_end[lane] = lane_last_beat[lane];
      lane_have_previous[lane] = 1'b1;
    end
    lane_ctu[lane] = ctu;
    lane_started[lane] = 1'b1;
    lane_last_beat[lane] = cycle;
  endfunction

  function automatic void finish_ctu_tracking();
    for (int k = 0; k < 4; k++) begin
      if (lane_started[k] && lane_have_previous[k] && lane_last_beat[k] - lane_previous_end[k] > lane_worst[k]) begin
        lane_worst[k] = lane_last_beat[k] - lane_previous_end[k];
      end
      lane_have_previous[k] = 1'b0;
    end
  endfunction

  function automatic void track_latency(int lane);
    int slot;
    longint latency;
    if (latency_next[lane] < cmd_sent[lane]) begin
      slot = lane * MaxCommands + latency_next[lane];
      if (cmd_first_unit[slot] == smp_seen[lane]) begin
        latency = cycle - cmd_cycle[slot];
        if (latency < 64) begin
          latency_counts[cmd_behind[slot]][latency]++;
        end
        if (cmd_behind[slot] && latency > worst_latency_behind) begin
          worst_latency_behind = latency;
        end
        if (!cmd_behind[slot] && latency > worst_latency_idle) begin
          worst_latency_idle = latency;
        end
        if (latency > worst_latency) begin
          worst_latency = latency;
          worst_latency_pipe = lane;
          worst_latency_command = latency_next[lane];
        end
        latency_next[lane]++;
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle++;

    // reset edges
    if (!rst_n) begin
      low_edges++;
      high_edges = 0;
    end else begin
      if (low_edges > 0) begin
        high_edges = 0;
      end
      low_edges = 0;
      high_edges++;
    end

    // Readies and valids out are low from the second edge of a core reset until two edges after it.
    if (core_reset_seen && ((!rst_n && low_edges >= 2) || (rst_n && high_edges <= 2))) begin
      if (cmd_ready != 0 || res_ready != 0 || pf_ready != 0 || smp_valid != 0 || flg_valid != 0) begin
        string phase;
        phase = rst_n ? $sformatf("%0d edges after release", high_edges) : $sformatf("%0d edges into it", low_edges);
        fail($sformatf("core reset at cycle %0d (%s): cmd_ready %b res_ready %b pf_ready %b smp_valid %b flg_valid %b",
                       cycle, phase, cmd_ready, res_ready, pf_ready, smp_valid, flg_valid));
      end
    end

    if (rst_n && core_reset_seen) begin
      // first command after a reset
      if (watch_first_command && (cmd_ready & command_pipes) != 0 && first_ready_cycle < 0) begin
        first_ready_cycle = cycle;
      end

      // commands
      if (cmd_valid && cmd_ready[cmd_data[10:9]]) begin
        int pipe;
        int slot;
        pipe = int'(cmd_data[10:9]);
        if (!traffic_on || pipe != cmd_pipe || cmd_sent[pipe] != cmd_offer) begin
          fail("bench command driver lost track of its offer");
        end
        slot = pipe * MaxCommands + cmd_sent[pipe];
        cmd_cycle[slot] = cycle;
        cmd_first_unit[slot] = units_issued[pipe];
        units_issued[pipe] += command_units(cmd_data);
        cmd_sent[pipe]++;
        cmd_behind[slot] = smp_seen[pipe] != cmd_first_unit[slot];
        if (cmd_behind[slot]) begin
          behind_count++;
        end
        last_progress = cycle;
        if (watch_first_command && first_command_cycle < 0) begin
          first_command_cycle = cycle;
        end
        if (hold_armed && hold_kind == HoldLastRow && cmd_data[1:0] != hold_pic && next_pic_first_command < 0) begin
          next_pic_first_command = cycle;
        end
      end

      // prefetch items
      if (pf_valid && pf_ready[pf_data[529:528]]) begin
        int pipe;
        pipe = int'(pf_data[529:528]);
        if (!traffic_on || pipe != pf_pipe || pf_sent[pipe] != pf_offer) begin
          fail("bench prefetch driver lost track of its offer");
        end
        pf_sent[pipe]++;
        pf_total++;
        if (pf_first_cycle < 0) begin
          pf_first_cycle = cycle;
        end
        pf_last_cycle = cycle;
        last_progress = cycle;
      end

      // residuals
      for (int k = 0; k < 4; k++) begin
        if (res_valid[k] && res_ready[k]) begin
          res_sent[k]++;
          last_progress = cycle;
        end
      end

      // samples
      for (int k = 0; k < 4; k++) begin
        if (smp_valid[k] && smp_ready[k]) begin
          check_sample(k);
          track_latency(k);
          track_ctu(k, smp_tag[26 * k +: 26]);
          if (hold_active && hold_kind == HoldLastRow && smp_tag[26 * k + 23 -: 2] != hold_pic) begin
            next_pic_beats_in_hold++;
          end
          smp_seen[k]++;
          while (commands_done[k] < cmd_sent[k] &&
                 cmd_first_unit[k * MaxCommands + commands_done[k]] +
                 command_units(cmd_mem[k * MaxCommands + commands_done[k]]) <= smp_seen[k]) begin
            commands_done[k]++;
          end
          last_progress = cycle;
        end
      end

      // flag records
      if (flg_valid && flg_ready) begin
        check_flag();
        last_progress = cycle;
      end
    end

    if (hold_armed) begin
      update_hold();
    end

    // Flag records are held back from the cycle after the last sample beat. A region's record is built
    // from unit records that leave a pipe with their samples, so the last records still wait in the top.
    if (flag_hold_armed && traffic_on && samples_out() == smp_count[0] + smp_count[1] + smp_count[2] + smp_count[3]) begin
      if (flg_seen[0] + flg_seen[1] + flg_seen[2] + flg_seen[3] == flg_count[0] + flg_count[1] + flg_count[2] + flg_count[3]) begin
        fail("every flag record came out with the last sample beat, so none could be held for the STATUS check");
      end
      flag_hold = 1'b1;
      flag_hold_armed = 1'b0;
    end

    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: cycle limit %0d reached%s", cycle_limit, progress_report()));
    end
  end

  // Valid outputs are never withdrawn and their data is stable until the transfer.
  logic [3:0]   smp_pending;
  logic [409:0] smp_pending_beat [4];
  logic         flg_pending;
  logic [45:0]  flg_pending_record;

  always @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (rst_n && core_reset_seen && smp_pending[k]) begin
        assert (smp_valid[k] && {smp_tag[26 * k +: 26], smp_data[384 * k +: 384]} == smp_pending_beat[k])
        else fail($sformatf("sample lane %0d withdrew or changed a beat before its transfer at cycle %0d", k, cycle));
      end
      smp_pending[k] = rst_n && smp_valid[k] && !smp_ready[k];
      smp_pending_beat[k] = {smp_tag[26 * k +: 26], smp_data[384 * k +: 384]};
    end
    if (rst_n && core_reset_seen && flg_pending) begin
      assert (flg_valid && flg_data == flg_pending_record)
      else fail($sformatf("flag stream withdrew or changed a record before its transfer at cycle %0d", cycle));
    end
    flg_pending = rst_n && flg_valid && !flg_ready;
    flg_pending_record = flg_data;
  end

`ifdef IBC_TB_PIPE16
  // ---------------------------------------------------------------------------
  // Pipe at 16 lanes

  // A standalone pipe built with LANES = 16 plays the pipe-0 streams of a case for the lanes16 tests.
  // The sign-off builds leave it out, because their netlists and mutants of ibc_pipe are fixed at the
  // built LANES = 8 and take no parameter. Outside those tests it stays in reset.
  logic          lanes16_rst_n;
  logic          lanes16_cmd_valid;
  logic          lanes16_cmd_ready;
  logic [95:0]   lanes16_cmd_data;
  logic          lanes16_res_valid;
  logic          lanes16_res_ready;
  logic [431:0]  lanes16_res_data;
  logic          lanes16_pf_valid;
  logic          lanes16_pf_ready;
  logic [534:0]  lanes16_pf_data;
  logic          lanes16_smp_valid;
  logic          lanes16_smp_ready;
  logic [383:0]  lanes16_smp_data;
  logic [25:0]   lanes16_smp_tag;
  logic          lanes16_flg_valid;
  logic          lanes16_flg_ready;
  logic [58:0]   lanes16_flg_data;
  logic [10:0]   lanes16_pic_width;
  logic [10:0]   lanes16_pic_height;
  logic          lanes16_busy;
  logic [11:0]   lanes16_scan_out;

  ibc_pipe #(.LANES(16)) pipe16 (
    .clk            (clk),
    .rst_n          (lanes16_rst_n),
    .cmd_valid      (lanes16_cmd_valid),
    .cmd_ready      (lanes16_cmd_ready),
    .cmd_data       (lanes16_cmd_data),
    .res_valid      (lanes16_res_valid),
    .res_ready      (lanes16_res_ready),
    .res_data       (lanes16_res_data),
    .pf_valid       (lanes16_pf_valid),
    .pf_ready       (lanes16_pf_ready),
    .pf_data        (lanes16_pf_data),
    .smp_valid      (lanes16_smp_valid),
    .smp_ready      (lanes16_smp_ready),
    .smp_data       (lanes16_smp_data),
    .smp_tag        (lanes16_smp_tag),
    .flg_valid      (lanes16_flg_valid),
    .flg_ready      (lanes16_flg_ready),
    .flg_data       (lanes16_flg_data),
    .cfg_pic_width  (lanes16_pic_width),
    .cfg_pic_height (lanes16_pic_height),
    .busy           (lanes16_busy),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:0]),
    .scan_out       (lanes16_scan_out)
  );

  bit     lanes16_on;
  int     lanes16_cmd_sent;
  int     lanes16_cmd_offer;
  int     lanes16_res_sent;
  int     lanes16_res_offer;
  int     lanes16_pf_sent;
  int     lanes16_pf_offer;
  int     lanes16_smp_seen;
  int     lanes16_flg_seen;
  int     lanes16_units_issued;
  int     lanes16_latency_next;
  int     lanes16_record_command;
  longint lanes16_last_beat;
  longint lanes16_worst_idle;
  longint lanes16_worst_behind;
  longint lanes16_cmd_cycle [MaxCommands];
  int     lanes16_cmd_first_unit [MaxCommands];
  bit     lanes16_cmd_behind [MaxCommands];

  initial begin
    lanes16_rst_n = 1'b0;
    lanes16_on = 1'b0;
    lanes16_cmd_valid = 1'b0;
    lanes16_cmd_data = '0;
    lanes16_res_valid = 1'b0;
    lanes16_res_data = '0;
    lanes16_pf_valid = 1'b0;
    lanes16_pf_data = '0;
    lanes16_smp_ready = 1'b1;
    lanes16_flg_ready = 1'b1;
    lanes16_pic_width = 11'd1;
    lanes16_pic_height = 11'd1;
  end

  // Offer control as at the top: bit 31 waits for an idle pipe, bits 7:0 after the previous transfer.
  function automatic bit lanes16_command_allowed();
    logic [31:0] control;
    control = offer_mem[lanes16_cmd_sent];
    if (control[31] && (lanes16_smp_seen != lanes16_units_issued || cycle < lanes16_last_beat + 16)) begin
      return 1'b0;
    end
    return lanes16_cmd_sent == 0 || cycle >= lanes16_cmd_cycle[lanes16_cmd_sent - 1] + longint'(control[7:0]);
  endfunction

  always @(negedge clk) begin
    if (!lanes16_on || !lanes16_rst_n) begin
      lanes16_cmd_valid = 1'b0;
      lanes16_res_valid = 1'b0;
      lanes16_pf_valid = 1'b0;
    end else begin
      if (!(lanes16_cmd_valid && lanes16_cmd_sent == lanes16_cmd_offer)) begin
        lanes16_cmd_valid = 1'b0;
        if (lanes16_cmd_sent < cmd_count[0] && lanes16_command_allowed()) begin
          lanes16_cmd_offer = lanes16_cmd_sent;
          lanes16_cmd_data = cmd_mem[lanes16_cmd_sent];
          lanes16_cmd_valid = 1'b1;
        end
      end
      if (!(lanes16_res_valid && lanes16_res_sent == lanes16_res_offer)) begin
        lanes16_res_valid = 1'b0;
        if (lanes16_res_sent < res_count[0]) begin
          lanes16_res_offer = lanes16_res_sent;
          lanes16_res_data = res_mem[lanes16_res_sent % res_entries[0]];
          lanes16_res_valid = 1'b1;
        end
      end
      if (!(lanes16_pf_valid && lanes16_pf_sent == lanes16_pf_offer)) begin
        lanes16_pf_valid = 1'b0;
        if (lanes16_pf_sent < pf_count[0]) begin
          lanes16_pf_offer = lanes16_pf_sent;
          lanes16_pf_data = pf_mem[lanes16_pf_sent];
          lanes16_pf_valid = 1'b1;
        end
      end
    end
  end

  function automatic bit unit_in_pb1(logic [95:0] command, int u, int v);
    int side;
    int part;
    side = 2 << command[23:22];
    part = int'(command[29:27]);
    if (part == 7 || (side == 2 && part >= 3)) begin
      part = 0;
    end
    case (part)
      1: return v >= side / 2;
      2: return u >= side / 2;
      3: return v >= side / 4;
      4: return v >= 3 * side / 4;
      5: return u >= side / 4;
      6: return u >= 3 * side / 4;
      default: return 1'b0;
    endcase
  endfunction

  function automatic void lanes16_check_sample();
    logic [409:0] actual;
    logic [409:0] expected;
    actual = {lanes16_smp_tag, lanes16_smp_data};
    if (lanes16_smp_seen >= smp_count[0]) begin
      fail($sformatf("16-lane pipe: extra sample beat %0d beyond the %0d expected (%s)", lanes16_smp_seen,
                     smp_count[0], tag_text(actual[409:384])));
    end
    expected = smp_mem[lanes16_smp_seen];
    if (actual != expected) begin
      fail($sformatf("16-lane pipe: sample mismatch in %s beat %0d at cycle %0d: %s", case_loaded, lanes16_smp_seen,
                     cycle, sample_difference(expected, actual)));
    end
  endfunction

  // A unit record repeats its sample tag, with intra and the vector from its command and the illegal bit
  // from its region's flag record.
  function automatic void lanes16_check_record();
    logic [95:0]  command;
    logic [409:0] beat;
    logic [58:0]  expected;
    logic [15:0]  mv_x;
    logic [15:0]  mv_y;
    int index;
    bit pb1;
    index = lanes16_flg_seen;
    if (index >= smp_count[0]) begin
      fail($sformatf("16-lane pipe: extra unit record %0d beyond the %0d expected", index, smp_count[0]));
    end
    while (lanes16_record_command + 1 < cmd_count[0] && cmd_unit_start[lanes16_record_command + 1] <= index) begin
      lanes16_record_command++;
    end
    command = cmd_mem[lanes16_record_command];
    beat = smp_mem[index];
    pb1 = unit_in_pb1(command, int'(beat[387:384]) - 2 * int'(command[18:16]),
                      int'(beat[391:388]) - 2 * int'(command[21:19]));
    mv_x = command[25] ? '0 : (pb1 ? command[77:62] : command[45:30]);
    mv_y = command[25] ? '0 : (pb1 ? command[93:78] : command[61:46]);
    expected = {flg_mem[index / 4][20 + index % 4], mv_y, mv_x, beat[409], command[25], beat[407:384]};
    if (lanes16_flg_data != expected) begin
      fail($sformatf("16-lane pipe: unit record %0d of %s at cycle %0d is %015h, expected %015h", index, case_loaded,
                     cycle, lanes16_flg_data, expected));
    end
  endfunction

  function automatic void lanes16_track_latency();
    int index;
    longint latency;
    index = lanes16_latency_next;
    if (index < lanes16_cmd_sent && lanes16_cmd_first_unit[index] == lanes16_smp_seen) begin
      latency = cycle - lanes16_cmd_cycle[index];
      if (lanes16_cmd_behind[index] && latency > lanes16_worst_behind) begin
        lanes16_worst_behind = latency;
      end
      if (!lanes16_cmd_behind[index] && latency > lanes16_worst_idle) begin
        lanes16_worst_idle = latency;
      end
      lanes16_latency_next++;
    end
  endfunction

  always @(posedge clk) begin
    if (lanes16_rst_n) begin
      if (lanes16_cmd_valid && lanes16_cmd_ready) begin
        if (!lanes16_on || lanes16_cmd_sent != lanes16_cmd_offer) begin
          fail("16-lane pipe: command driver lost track of its offer");
        end
        lanes16_cmd_cycle[lanes16_cmd_sent] = cycle;
        lanes16_cmd_first_unit[lanes16_cmd_sent] = lanes16_units_issued;
        lanes16_cmd_behind[lanes16_cmd_sent] = lanes16_smp_seen != lanes16_units_issued;
        lanes16_units_issued += command_units(lanes16_cmd_data);
        lanes16_cmd_sent++;
        last_progress = cycle;
      end
      if (lanes16_res_valid && lanes16_res_ready) begin
        lanes16_res_sent++;
        last_progress = cycle;
      end
      if (lanes16_pf_valid && lanes16_pf_ready) begin
        lanes16_pf_sent++;
        last_progress = cycle;
      end
      if (lanes16_smp_valid && lanes16_smp_ready) begin
        lanes16_check_sample();
        lanes16_track_latency();
        lanes16_smp_seen++;
        lanes16_last_beat = cycle;
        last_progress = cycle;
      end
      if (lanes16_flg_valid && lanes16_flg_ready) begin
        lanes16_check_record();
        lanes16_flg_seen++;
        last_progress = cycle;
      end
    end
  end

  // Plays the pipe-0 streams of a case. PIC_SIZE changes only while the pipe is idle.
  task automatic lanes16_play(string name);
    load_case(name);
    if (cmd_count[1] != 0 || cmd_count[2] != 0 || cmd_count[3] != 0) begin
      fail($sformatf("case %s has commands for pipes 1 to 3, which the 16-lane pipe cannot play", name));
    end
    while (lanes16_busy) begin
      @(posedge clk);
    end
    @(negedge clk);
    lanes16_pic_width = case_pic_size[10:0];
    lanes16_pic_height = case_pic_size[26:16];
    lanes16_cmd_sent = 0;
    lanes16_cmd_offer = 0;
    lanes16_res_sent = 0;
    lanes16_res_offer = 0;
    lanes16_pf_sent = 0;
    lanes16_pf_offer = 0;
    lanes16_smp_seen = 0;
    lanes16_flg_seen = 0;
    lanes16_units_issued = 0;
    lanes16_latency_next = 0;
    lanes16_record_command = 0;
    lanes16_last_beat = cycle;
    lanes16_worst_idle = 0;
    lanes16_worst_behind = 0;
    last_progress = cycle;
    lanes16_on = 1'b1;
    while (lanes16_cmd_sent != cmd_count[0] || lanes16_res_sent != res_count[0] || lanes16_pf_sent != pf_count[0] ||
           lanes16_smp_seen != smp_count[0] || lanes16_flg_seen != smp_count[0]) begin
      @(posedge clk);
      if (cycle - last_progress > StallLimit) begin
        fail($sformatf("16-lane pipe stalled in %s: commands %0d/%0d residuals %0d/%0d prefetch %0d/%0d samples %0d/%0d records %0d/%0d",
                       name, lanes16_cmd_sent, cmd_count[0], lanes16_res_sent, res_count[0], lanes16_pf_sent,
                       pf_count[0], lanes16_smp_seen, smp_count[0], lanes16_flg_seen, smp_count[0]));
      end
    end
    lanes16_on = 1'b0;
    repeat (200) @(posedge clk);
    if (lanes16_busy) begin
      fail($sformatf("16-lane pipe still busy 200 cycles after the last output of %s", name));
    end
    $display("%s on the 16-lane pipe: %0d units", name, smp_count[0]);
  endtask
`endif

  // ---------------------------------------------------------------------------
  // AHB-Lite master and monitor

  // transfer list of the master
  logic [31:0] ahb_item_addr [64];
  bit          ahb_item_write [64];
  logic [2:0]  ahb_item_size [64];
  logic [1:0]  ahb_item_trans [64];
  logic [31:0] ahb_item_wdata [64];
  int          ahb_item_other_waits [64];
  logic [31:0] ahb_item_rdata [64];
  bit          ahb_item_error [64];

  // A transfer to another subordinate (ahb_hsel low) inserts its own wait states through ahb_hready.
  bit other_phase;
  bit other_ready;
  assign ahb_hready = other_phase ? other_ready : ahb_hreadyout;

  bit ahb_checks_on;
  int ahb_low_cycles;
  bit ahb_error_first;
  int ahb_data_phase;
  int hresetn_high_edges;
  int hresetn_low_edges;
  int hclk_since_core_reset;
  int ahb_worst_wait;

  function automatic void ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
  endfunction

  // Runs the listed transfers back to back, with each address phase overlapping the previous data phase.
  // Signals change on the falling edge of hclk, and the outputs read there are those of the next rising edge.
  task automatic ahb_run(input int count, output bit aborted);
    int issue;
    int data;
    int address_item;
    bit address_held;
    int other_waits;
    bit ready_now;
    issue = 0;
    data = -1;
    address_item = -1;
    address_held = 1'b0;
    other_waits = 0;
    aborted = 1'b0;
    @(negedge hclk);
    forever begin
      if (!hresetn) begin
        ahb_idle();
        other_phase = 1'b0;
        aborted = 1'b1;
        return;
      end

      // write data of the transfer in its data phase
      if (data >= 0 && ahb_item_write[data]) begin
        ahb_hwdata = ahb_item_wdata[data];
      end

      // address phase of this cycle
      if (!address_held) begin
        if (issue < count) begin
          address_item = issue;
          ahb_hsel = ahb_item_other_waits[issue] < 0;
          ahb_htrans = ahb_item_trans[issue];
          ahb_haddr = ahb_item_addr[issue];
          ahb_hwrite = ahb_item_write[issue];
          ahb_hsize = ahb_item_size[issue];
        end else begin
          address_item = -1;
          ahb_idle();
        end
      end

      // wait states of the other subordinate
      if (data >= 0 && ahb_item_other_waits[data] >= 0) begin
        other_phase = 1'b1;
        other_ready = other_waits == 0;
        if (other_waits > 0) begin
          other_waits--;
        end
      end else begin
        other_phase = 1'b0;
        other_ready = 1'b1;
      end
      ready_now = other_phase ? other_ready : ahb_hreadyout;

      // what the next rising edge does
      if (ready_now) begin
        if (data >= 0 && !other_phase) begin
          ahb_item_rdata[data] = ahb_hrdata;
          ahb_item_error[data] = ahb_hresp;
        end
        data = address_item;
        address_held = 1'b0;
        if (address_item >= 0) begin
          issue++;
        end
        if (data >= 0 && ahb_item_other_waits[data] >= 0) begin
          other_waits = ahb_item_other_waits[data];
        end
      end else begin
        address_held = address_item >= 0;
      end
      if (data < 0 && issue >= count) begin
        @(posedge hclk);
        other_phase = 1'b0;
        return;
      end
      @(negedge hclk);
    end
  endtask

  function automatic void ahb_item(int index, logic [31:0] addr, bit write, logic [2:0] size, logic [31:0] wdata);
    ahb_item_addr[index] = addr;
    ahb_item_write[index] = write;
    ahb_item_size[index] = size;
    ahb_item_trans[index] = 2'b10;
    ahb_item_wdata[index] = write ? wdata : random_next();
    ahb_item_other_waits[index] = -1;
    ahb_item_rdata[index] = '0;
    ahb_item_error[index] = 1'b0;
  endfunction

  task automatic ahb_access(input logic [31:0] addr, input bit write, input logic [2:0] size, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit aborted);
    ahb_item(0, addr, write, size, wdata);
    ahb_run(1, aborted);
    rdata = ahb_item_rdata[0];
    error = ahb_item_error[0];
  endtask

  // A transfer that must answer OKAY, with the core out of reset.
  task automatic ahb_read_ok(input logic [31:0] addr, output logic [31:0] rdata);
    bit error;
    bit aborted;
    ahb_access(addr, 1'b0, 3'd2, '0, rdata, error, aborted);
    if (aborted || error) begin
      fail($sformatf("AHB read of 0x%03h answered %s", addr, aborted ? "nothing, aborted by hresetn" : "ERROR"));
    end
  endtask

  task automatic ahb_write_ok(input logic [31:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    ahb_access(addr, 1'b1, 3'd2, wdata, rdata, error, aborted);
    if (aborted || error) begin
      fail($sformatf("AHB write of 0x%08h to 0x%03h answered %s", wdata, addr, aborted ? "nothing, aborted by hresetn" : "ERROR"));
    end
  endtask

  task automatic ahb_expect_error(input logic [31:0] addr, input bit write, input logic [2:0] size, input string what);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    ahb_access(addr, write, size, 32'hDEAD_BEEF, rdata, error, aborted);
    if (aborted || !error) begin
      fail($sformatf("AHB %s (address 0x%08h, size %0d, write %0d) answered OKAY, expected ERROR",
                     what, addr, size, write));
    end
  endtask

  task automatic ahb_expect_read(input logic [31:0] addr, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    ahb_read_ok(addr, rdata);
    if ((rdata & mask) != (value & mask)) begin
      fail($sformatf("%s: read 0x%08h from 0x%03h, expected 0x%08h", what, rdata & mask, addr, value & mask));
    end
  endtask

  // Reads ID until the core side answers, after a reset of the core.
  task automatic ahb_wait_core();
    logic [31:0] rdata;
    bit error;
    bit aborted;
    for (int i = 0; i < 20; i++) begin
      ahb_access(AddrId, 1'b0, 3'd2, '0, rdata, error, aborted);
      if (!aborted && !error) begin
        if (rdata != IdValue) begin
          fail($sformatf("ID read 0x%08h, expected 0x%08h", rdata, IdValue));
        end
        return;
      end
    end
    fail("the AHB port kept answering ERROR after the core reset ended");
  endtask

  // ERROR answers are allowed while the core is in reset and shortly after, as seen through the synchronizer.
  int error_reset_count;
  int error_since_reset;

  function automatic void ahb_note_start();
    error_reset_count = core_reset_count;
    error_since_reset = rst_n ? hclk_since_core_reset : 0;
  endfunction

  function automatic bit ahb_error_allowed();
    return core_reset_count != error_reset_count || !rst_n || error_since_reset <= 8 || hclk_since_core_reset <= 8;
  endfunction

  always @(posedge hclk) begin
    if (!rst_n) begin
      hclk_since_core_reset = 0;
    end else begin
      hclk_since_core_reset++;
    end
    if (!hresetn) begin
      ahb_data_phase = 0;
      ahb_low_cycles = 0;
      ahb_error_first = 1'b0;
      hresetn_high_edges = 0;
      hresetn_low_edges++;
      if (ahb_checks_on && hresetn_low_edges >= 2) begin
        assert (ahb_hreadyout)
        else fail("ahb_hreadyout low while hresetn is low");
      end
    end else begin
      hresetn_low_edges = 0;
      hresetn_high_edges++;
      if (ahb_checks_on) begin
        // bounded wait
        if (!ahb_hreadyout) begin
          ahb_low_cycles++;
          if (ahb_low_cycles > ahb_worst_wait) begin
            ahb_worst_wait = ahb_low_cycles;
          end
          assert (ahb_low_cycles <= AhbWaitLimit)
          else fail($sformatf("ahb_hreadyout stayed low for more than %0d hclk cycles", AhbWaitLimit));
        end else begin
          ahb_low_cycles = 0;
        end

        // two-cycle ERROR
        if (ahb_error_first) begin
          assert (ahb_hresp && ahb_hreadyout)
          else fail("AHB ERROR response without its second cycle (ahb_hresp and ahb_hreadyout high)");
        end else begin
          assert (!(ahb_hresp && ahb_hreadyout))
          else fail("AHB ERROR response without its first cycle (ahb_hresp high, ahb_hreadyout low)");
        end
        ahb_error_first = ahb_hresp && !ahb_hreadyout;

        // An IDLE transfer, or none, is answered OKAY without wait states.
        if (hresetn_high_edges > 3 && ahb_data_phase != 2) begin
          assert (!(ahb_hresp && ahb_data_phase == 1))
          else fail("AHB ERROR response to an IDLE transfer");
          assert (ahb_hreadyout || ahb_data_phase != 1)
          else fail("AHB wait state on an IDLE transfer");
        end
      end
      if (ahb_hready) begin
        ahb_data_phase = !ahb_hsel ? 0 : (ahb_htrans[1] ? 2 : 1);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Resets

  longint hclk_count;

  always @(posedge hclk) begin
    hclk_count++;
  end

  // Holds the asserted resets for their minimum length, 16 clk and 6 hclk edges, counted from just after an edge.
  task automatic hold_minimum(input int extra_clk_cycles);
    longint clk_start;
    longint hclk_start;
    clk_start = cycle;
    hclk_start = hclk_count;
    do begin
      @(posedge clk);
      #0.1;
    end while (cycle - clk_start < longint'(16 + extra_clk_cycles) || hclk_count - hclk_start < 6);
  endtask

  // Asserts the chosen resets just after a rising edge of clk and releases them just after one.
  task automatic pulse_resets(input bit core, input bit ahb, input int extra_clk_cycles);
    @(posedge clk);
    #0.2;
    if (core) begin
      rst_n = 1'b0;
      core_reset_count++;
    end
    if (ahb) begin
      hresetn = 1'b0;
    end
    hold_minimum(extra_clk_cycles);
    #0.1;
    rst_n = 1'b1;
    hresetn = 1'b1;
  endtask

  // Releases hresetn just after a rising edge of hclk, so that the next edge can take an address phase.
  task automatic pulse_ahb_reset();
    @(posedge hclk);
    #0.2;
    hresetn = 1'b0;
    hold_minimum(0);
    @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Common steps

  task automatic configure_picture();
    ahb_wait_core();
    ahb_write_ok(AddrPicSize, case_pic_size);
    ahb_expect_read(AddrPicSize, PicSizeMask, case_pic_size, "PIC_SIZE after programming");
  endtask

  // Waits for every expected output. Nothing more may appear in the 200 cycles after the last one.
  task automatic finish_traffic();
    while (!traffic_done()) begin
      @(posedge clk);
      if (cycle - last_progress > StallLimit) begin
        fail($sformatf("%s stalled: no transfer for %0d cycles%s", case_loaded, StallLimit, progress_report()));
      end
    end
    repeat (200) @(posedge clk);
    traffic_on = 1'b0;
  endtask

  task automatic run_traffic();
    clear_stream_state();
    traffic_start = cycle;
    traffic_on = 1'b1;
    finish_traffic();
    finish_ctu_tracking();
  endtask

  task automatic expect_idle_status();
    logic [31:0] status;
    for (int i = 0; i < 10; i++) begin
      ahb_read_ok(AddrStatus, status);
      if (status[4:0] == 0) begin
        return;
      end
    end
    fail($sformatf("STATUS still 0x%02h after all outputs were delivered", status[4:0]));
  endtask

  // Cycle figures are multiplied by LANES/16, rounded up.
  function automatic longint scaled(longint cycles);
    return (cycles * case_lanes + 15) / 16;
  endfunction

  function automatic longint worst_lane(int first, int last);
    longint worst;
    worst = 0;
    for (int k = first; k <= last; k++) begin
      if (lane_worst[k] > worst) begin
        worst = lane_worst[k];
      end
    end
    return worst;
  endfunction

  // ---------------------------------------------------------------------------
  // Tests on case data

  function automatic void arm_hold();
    if (hold_kind == HoldNone) begin
      return;
    end
    hold_armed = 1'b1;
    hold_active = 1'b0;
    next_pic_first_command = -1;
    next_pic_beats_in_hold = 0;
    if (hold_kind == HoldLastRow) begin
      hold_pic = cmd_mem[0][1:0];
      hold_row = 0;
      for (int k = 0; k < 4; k++) begin
        for (int i = 0; i < cmd_count[k]; i++) begin
          if (cmd_mem[k * MaxCommands + i][1:0] == hold_pic && int'(cmd_mem[k * MaxCommands + i][15:9]) > hold_row) begin
            hold_row = int'(cmd_mem[k * MaxCommands + i][15:9]);
          end
        end
      end
      hold_lane = hold_row % 4;
      hold_first_beat = 0;
      while (hold_first_beat < smp_count[hold_lane] &&
             !(smp_mem[hold_lane * MaxUnits + hold_first_beat][407:406] == hold_pic &&
               int'(smp_mem[hold_lane * MaxUnits + hold_first_beat][405:399]) == hold_row)) begin
        hold_first_beat++;
      end
      $display("picture %0d ends with CTU row %0d: sample lane %0d will be held from its beat %0d", hold_pic, hold_row,
               hold_lane, hold_first_beat);
      return;
    end

    // first and end beat of the watched picture row on the watched pipe
    hold_first_beat = -1;
    hold_release_beat = -1;
    for (int i = 0; i < smp_count[hold_pipe]; i++) begin
      if (smp_mem[hold_pipe * MaxUnits + i][407:406] == hold_wait_pic &&
          int'(smp_mem[hold_pipe * MaxUnits + i][405:399]) == hold_wait_row) begin
        if (hold_first_beat < 0) begin
          hold_first_beat = i;
        end
        hold_release_beat = i + 1;
      end
    end
    if (hold_first_beat < 0) begin
      fail($sformatf("case %s has no beat of picture %0d row %0d on lane %0d", case_loaded, hold_wait_pic,
                     hold_wait_row, hold_pipe));
    end
    if (hold_kind == HoldToStall) begin
      $display("sample lane %0d held from the start until pipe %0d stalls in picture %0d row %0d (its beats %0d to %0d)",
               hold_lane, hold_pipe, hold_wait_pic, hold_wait_row, hold_first_beat, hold_release_beat - 1);
    end else begin
      $display("sample lane %0d held from the start until pipe %0d has delivered picture %0d row %0d (its beats %0d to %0d)",
               hold_lane, hold_pipe, hold_wait_pic, hold_wait_row, hold_first_beat, hold_release_beat - 1);
    end
  endfunction

  function automatic void release_hold(string what);
    hold_active = 1'b0;
    hold_armed = 1'b0;
    $display("sample lane %0d held from cycle %0d to %0d, %s", hold_lane, hold_start, cycle, what);
  endfunction

  // Called on every rising edge of clk while a hold is armed.
  function automatic void update_hold();
    longint quiet_since;
    logic [409:0] next_beat;
    if (hold_kind == HoldLastRow) begin
      if (!hold_active && smp_seen[hold_lane] == hold_first_beat) begin
        hold_active = 1'b1;
        hold_start = cycle;
      end
      if (hold_active) begin
        if (next_pic_first_command >= 0 && cycle >= hold_start + HoldCycles && cycle >= next_pic_first_command + HoldCycles) begin
          release_hold($sformatf("next picture from cycle %0d, %0d of its beats out meanwhile", next_pic_first_command,
                                 next_pic_beats_in_hold));
        end else if (cycle >= hold_start + 10 * HoldCycles) begin
          fail($sformatf("the next picture took no command while sample lane %0d was held for %0d cycles%s",
                         hold_lane, 10 * HoldCycles, progress_report()));
        end
      end
      return;
    end

    if (!hold_active) begin
      hold_active = 1'b1;
      hold_start = cycle;
      return;
    end
    if (cycle - hold_start > HoldTimeout) begin
      fail($sformatf("sample lane %0d held for %0d cycles and pipe %0d neither stalled nor finished picture %0d row %0d%s",
                     hold_lane, HoldTimeout, hold_pipe, hold_wait_pic, hold_wait_row, progress_report()));
    end
    if (hold_kind == HoldToFinish) begin
      if (smp_seen[hold_pipe] >= hold_release_beat) begin
        release_hold($sformatf("pipe %0d delivered picture %0d row %0d meanwhile", hold_pipe, hold_wait_pic, hold_wait_row));
      end
      return;
    end

    // HoldToStall
    if (smp_seen[hold_pipe] >= smp_count[hold_pipe]) begin
      fail($sformatf("pipe %0d delivered all its beats while sample lane %0d was held, without stalling in picture %0d row %0d",
                     hold_pipe, hold_lane, hold_wait_pic, hold_wait_row));
    end
    quiet_since = lane_last_beat[hold_pipe] > hold_start ? lane_last_beat[hold_pipe] : hold_start;
    if (cycle - quiet_since >= StallWindow) begin
      next_beat = smp_mem[hold_pipe * MaxUnits + smp_seen[hold_pipe]];
      if (next_beat[407:406] != hold_wait_pic || int'(next_beat[405:399]) != hold_wait_row) begin
        fail($sformatf("pipe %0d stalled before its beat %0d (%s) while sample lane %0d was held, expected a stall in picture %0d row %0d",
                       hold_pipe, smp_seen[hold_pipe], tag_text(next_beat[409:384]), hold_lane, hold_wait_pic,
                       hold_wait_row));
      end
      release_hold($sformatf("pipe %0d stalled in picture %0d row %0d after %0d of its beats there",
                             hold_pipe, hold_wait_pic, hold_wait_row, smp_seen[hold_pipe] - hold_first_beat));
    end
  endfunction

  bit first_case;

  // Plays one case: PIC_SIZE is written once STATUS is zero, and every expected output is checked.
  task automatic play_case(string name);
    load_case(name);
    if (!first_case) begin
      expect_idle_status();
    end
    first_case = 1'b0;
    configure_picture();
    arm_hold();
    run_traffic();
    expect_idle_status();
    if (hold_armed || hold_active) begin
      fail($sformatf("case %s: the sample lane hold never started or ended", name));
    end
    hold_kind = HoldNone;
    $display("%s: ctu_cycles per lane (unscaled): %0d %0d %0d %0d", name, lane_worst[0], lane_worst[1], lane_worst[2],
             lane_worst[3]);
  endtask

  function automatic void print_latency();
    $display("longest command to samples: pipe %0d command %0d, %0d commands went right behind the 8x8 CU they read",
             worst_latency_pipe, worst_latency_command, behind_count);
    $display("longest into an idle pipe %0d, longest right behind %0d", worst_latency_idle, worst_latency_behind);
    for (int behind = 0; behind < 2; behind++) begin
      string text;
      text = "";
      for (int i = 0; i < 64; i++) begin
        if (latency_counts[behind][i] != 0) begin
          text = {text, $sformatf(" %0d:%0d", i, latency_counts[behind][i])};
        end
      end
      $display("latency:count %s%s", behind ? "right behind" : "idle pipe", text);
    end
  endfunction

  task automatic run_case_test();
    first_case = 1'b1;
    case (test_name)
      "workload": begin
        // all four pipes busy, each CTU row two CTUs behind the row above
        wavefront_mode = 1'b1;
        play_case("workload");
        $display("FIGURE ctu_cycles %0d", scaled(worst_lane(0, 3)));
        $display("ctu_cycles %0d unscaled, at %0d lanes", worst_lane(0, 3), case_lanes);
        if (scaled(worst_lane(0, 3)) > CtuCycleLimit) begin
          fail($sformatf("the worst CTU of the workload takes %0d cycles (scaled), over %0d", scaled(worst_lane(0, 3)),
                         CtuCycleLimit));
        end
      end
      "latency": begin
        latency_mode = 1'b1;
        play_case("latency");
        print_latency();
        $display("FIGURE cmd_latency %0d", scaled(worst_latency));
        $display("cmd_latency %0d unscaled, at %0d lanes", worst_latency, case_lanes);
        if (scaled(worst_latency) > LatencyLimit) begin
          fail($sformatf("command to samples takes up to %0d cycles (scaled), over %0d", scaled(worst_latency), LatencyLimit));
        end
        // forwarding sweep, with the offer delays of the case
        latency_mode = 1'b0;
        play_case("forward_sweep");
        $display("forwarding sweep:");
        print_latency();
      end
      "straddle": begin
        // rows two CTUs apart, so that the figure is the pipe's own schedule and not the wait for the row above
        wavefront_mode = 1'b1;
        play_case("straddle");
        if (scaled(worst_lane(0, 3)) > CtuCycleLimit) begin
          fail($sformatf("every reference straddles: worst CTU takes %0d cycles (scaled), over %0d",
                         scaled(worst_lane(0, 3)), CtuCycleLimit));
        end
      end
      "busy_pipe": begin
        play_case("busy_pipe");
        $display("busy pipe 0 worst CTU %0d cycles, pipes 1 to 3 worst CTU %0d cycles (scaled)",
                 scaled(lane_worst[0]), scaled(worst_lane(1, 3)));
        if (scaled(worst_lane(1, 3)) > CtuCycleLimit) begin
          fail($sformatf("pipes 1 to 3 took %0d cycles for a CTU beside busy pipe 0, over %0d",
                         scaled(worst_lane(1, 3)), CtuCycleLimit));
        end
      end
      "prefetch_all": begin
        play_case("prefetch_all");
        if (pf_total > 1) begin
          $display("prefetch rate %0d items in %0d cycles, %0.3f items a cycle",
                   pf_total, pf_last_cycle - pf_first_cycle + 1, real'(pf_total) / real'(pf_last_cycle - pf_first_cycle + 1));
        end
      end
      "chroma420": begin
        // back-pressure and input gaps, so that holds meet the three-pass chroma gathers
        input_gaps = 1'b1;
        gap_percent = 10;
        random_receivers = 1'b1;
        receiver_percent = 60;
        play_case("chroma420");
        // The chroma format changes from one picture to the next on pipe 0, and the first prefetch item
        // of each new picture comes late, so that the pipe holds between the two formats.
        input_gaps = 1'b0;
        random_receivers = 1'b0;
        play_case("format_change");
        // A flagged read in the new format right behind the last pairs of the previous picture, which
        // write the words that it reads. The second case reads luma that the first one left.
        play_case("format_read_444");
        play_case("format_read_420");
      end
      "nonconforming": begin
        play_case("nonconforming");
        play_case("size_1x1");
      end
      "picture_change": begin
        // one CTU row with picture number 3 right after the power-up reset
        play_case("lap_first");
        // two pictures of two rows, row 1 of the first held until pipe 0 stalls on the second
        hold_kind = HoldToStall;
        hold_lane = 1;
        hold_pipe = 0;
        hold_wait_pic = 2'd2;
        hold_wait_row = 0;
        play_case("lap_hold");
        hold_kind = HoldLastRow;
        play_case("picture_change");
      end
      "picture_tall": begin
        hold_kind = HoldLastRow;
        play_case("picture_tall");
        // two pictures of three rows, row 2 held until pipe 0 has delivered row 0 of the second
        hold_kind = HoldToFinish;
        hold_lane = 2;
        hold_pipe = 0;
        hold_wait_pic = 2'd1;
        hold_wait_row = 0;
        play_case("lap_three");
        play_case("one_row");
        play_case("three_row");
        // heights of 5, 2 and 4 CTU rows, changed while idle
        play_case("height_5");
        play_case("height_2");
        play_case("height_4");
      end
      "mixed": play_case("mixed");
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // Tests of the 16-lane pipe

  task automatic run_lanes16_test();
`ifdef IBC_TB_PIPE16
    repeat (16) @(negedge clk);
    lanes16_rst_n = 1'b1;
    case (test_name)
      "lanes16_latency": begin
        // command to samples at 16 lanes, where the scaling leaves the cycles as they are
        lanes16_play("latency_16");
        if (case_lanes != 16) begin
          fail($sformatf("case latency_16 is written for %0d lanes", case_lanes));
        end
        $display("16-lane pipe: longest command to samples into an idle pipe %0d, right behind %0d",
                 lanes16_worst_idle, lanes16_worst_behind);
        if (scaled(lanes16_worst_idle) > LatencyLimit || scaled(lanes16_worst_behind) > LatencyLimit) begin
          fail($sformatf("16-lane pipe: command to samples takes up to %0d cycles into an idle pipe and %0d right behind, over %0d",
                         scaled(lanes16_worst_idle), scaled(lanes16_worst_behind), LatencyLimit));
        end
      end
      "lanes16_format": begin
        lanes16_play("format_read_444");
        lanes16_play("format_read_420");
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
`else
    fail($sformatf("test %s needs the bench built with IBC_TB_PIPE16, which adds the 16-lane pipe", test_name));
`endif
  endtask

  // ---------------------------------------------------------------------------
  // AHB test

  // Waits until the flag stream is held, then reads STATUS with a record waiting on flg_*.
  task automatic check_status_with_flags_held();
    logic [31:0] rdata;
    while (!flag_hold) @(posedge clk);
    repeat (50) @(posedge clk);
    ahb_read_ok(AddrStatus, rdata);
    if (!flg_valid) begin
      fail("no flag record waiting on flg_* with the flag stream held and flag records still expected");
    end
    if (!rdata[4]) begin
      fail($sformatf("STATUS 0x%02h while a flag record waits on flg_*: bit 4 (tracker busy) must be set", rdata[4:0]));
    end
    $display("STATUS 0x%02h with the flag stream held after the last sample beat", rdata[4:0]);
    flag_hold = 1'b0;
  endtask

  function automatic int samples_out();
    return smp_seen[0] + smp_seen[1] + smp_seen[2] + smp_seen[3];
  endfunction

  // Flagged units of the records that transferred before the cycle given (delivered_before), or at or
  // after it, whose command transferred after (or before) the other cycle given.
  function automatic int flagged_units(bit delivered_before, longint delivered, bit command_after, longint accepted);
    int total;
    total = 0;
    for (int k = 0; k < 4; k++) begin
      for (int r = 0; r < flg_count[k]; r++) begin
        longint command_cycle;
        bit in_delivery;
        bit in_command;
        command_cycle = cmd_cycle[k * MaxCommands + flg_command[k * MaxFlags + r]];
        in_delivery = delivered_before ? flg_cycle[k * MaxFlags + r] < delivered : flg_cycle[k * MaxFlags + r] >= delivered;
        in_command = command_after ? command_cycle > accepted : command_cycle < accepted;
        if (in_delivery && in_command) begin
          total += $countones(flg_mem[k * MaxFlags + r][23:20]);
        end
      end
    end
    return total;
  endfunction

  // A count read after a clear holds the flagged units that reached the top between the two. A unit
  // reaches the top after its command transfers and before its flag record does, so the value lies
  // between the units that surely came in that time and those that may have.
  localparam int MaxClears = 64;
  longint clear_start [MaxClears];
  longint clear_end [MaxClears];
  longint count_start [MaxClears];
  longint count_end [MaxClears];
  int     count_value [MaxClears];

  function automatic void check_count_after_clear(int i, string what);
    int lower;
    int upper;
    lower = flagged_units(1'b1, count_start[i], 1'b1, clear_end[i]);
    upper = flagged_units(1'b0, clear_start[i], 1'b0, count_end[i]);
    if (count_value[i] < lower || count_value[i] > upper) begin
      fail($sformatf("%s: FLAG_COUNT %0d after a clear in cycles %0d to %0d, read in cycles %0d to %0d, must lie in %0d to %0d",
                     what, count_value[i], clear_start[i], clear_end[i], count_start[i], count_end[i], lower, upper));
    end
  endfunction

  task automatic timed_clear(int i);
    clear_start[i] = cycle;
    ahb_write_ok(AddrFlagCount, random_next());
    clear_end[i] = cycle;
  endtask

  task automatic timed_count(int i);
    logic [31:0] rdata;
    count_start[i] = cycle;
    ahb_read_ok(AddrFlagCount, rdata);
    count_end[i] = cycle;
    count_value[i] = int'(rdata);
  endtask

  // FLAG_COUNT cleared while flagged units reach the top, so that some clears meet a unit in their own
  // cycle: the count after each clear is checked against the units that came after it. One clear is
  // made with every sample lane and the flag stream held, where the count must read 0 right after.
  task automatic run_clear_test();
    int clears;
    int total;
    logic [31:0] rdata;
    load_case(case_name);
    configure_picture();
    total = smp_count[0] + smp_count[1] + smp_count[2] + smp_count[3];
    clears = 0;
    fork
      run_traffic();
      begin
        while (!traffic_on) @(posedge clk);
        while (traffic_on && samples_out() < total * 2 / 5 && clears < MaxClears - 2) begin
          timed_clear(clears);
          repeat (random_next() % 6) @(posedge hclk);
          timed_count(clears);
          clears++;
        end

        // held stream: nothing reaches the top
        freeze = 1'b1;
        while (cycle - last_progress < StallWindow) @(posedge clk);
        timed_clear(clears);
        ahb_read_ok(AddrFlagCount, rdata);
        if (rdata != 0) begin
          fail($sformatf("FLAG_COUNT %0d right after a clear with every sample lane and the flag stream held", rdata));
        end
        freeze = 1'b0;

        // a last clear in the stream, checked by the count at its end
        while (traffic_on && samples_out() < total * 3 / 4) @(posedge clk);
        clears++;
        timed_clear(clears);
      end
    join
    expect_idle_status();
    timed_count(clears);
    for (int i = 0; i < clears - 1; i++) begin
      check_count_after_clear(i, $sformatf("clear %0d in the stream", i));
    end
    check_count_after_clear(clears, "clear in the stream, read at its end");
    $display("FLAG_COUNT: %0d clears in the stream checked, one with the stream held, %0d units after the last clear (bounds %0d to %0d)",
             clears, count_value[clears], flagged_units(1'b1, count_start[clears], 1'b1, clear_end[clears]),
             flagged_units(1'b0, clear_start[clears], 1'b0, count_end[clears]));
  endtask

  task automatic run_ahb_test();
    logic [31:0] rdata;
    logic [31:0] previous;
    bit error;
    bit aborted;
    bit busy_seen;
    longint reset_start_hclk;

    ahb_wait_core();

    // reset values
    ahb_expect_read(AddrId, '1, IdValue, "ID reset value");
    ahb_expect_read(AddrPicSize, '1, PicSizeReset, "PIC_SIZE reset value");
    ahb_expect_read(AddrStatus, '1, 32'h0, "STATUS reset value");
    ahb_expect_read(AddrFlagCount, '1, 32'h0, "FLAG_COUNT reset value");
    ahb_expect_read(AddrScratch, '1, 32'h0, "SCRATCH reset value");

    // writes to read-only registers are ignored and answer OKAY
    ahb_write_ok(AddrId, 32'hFFFF_FFFF);
    ahb_write_ok(AddrStatus, 32'hFFFF_FFFF);
    ahb_expect_read(AddrId, '1, IdValue, "ID after a write");
    ahb_expect_read(AddrStatus, '1, 32'h0, "STATUS after a write");

    // scratch, walking ones and a few patterns, then higher address bits
    for (int i = 0; i < 32; i++) begin
      ahb_write_ok(AddrScratch, 32'h1 << i);
      ahb_expect_read(AddrScratch, '1, 32'h1 << i, $sformatf("SCRATCH walking one %0d", i));
    end
    ahb_write_ok(AddrScratch, 32'hFFFF_FFFF);
    ahb_expect_read(AddrScratch, '1, 32'hFFFF_FFFF, "SCRATCH all ones");
    ahb_write_ok(32'hFFFF_F010, 32'hA5C3_5A3C);
    ahb_expect_read(32'h4000_0010, '1, 32'hA5C3_5A3C, "SCRATCH through higher address bits");

    // ERROR on other addresses and sizes, and the register stays as it was
    ahb_expect_error(32'h014, 1'b0, 3'd2, "read of an unused offset");
    ahb_expect_error(32'h018, 1'b1, 3'd2, "write of an unused offset");
    ahb_expect_error(32'hFFC, 1'b0, 3'd2, "read of the last offset");
    ahb_expect_error(32'h012, 1'b0, 3'd2, "misaligned read");
    ahb_expect_error(AddrScratch, 1'b1, 3'd0, "byte write");
    ahb_expect_error(AddrScratch, 1'b1, 3'd1, "halfword write");
    ahb_expect_error(AddrScratch, 1'b0, 3'd0, "byte read");
    ahb_expect_error(AddrScratch, 1'b1, 3'd3, "doubleword write");
    ahb_expect_read(AddrScratch, '1, 32'hA5C3_5A3C, "SCRATCH after refused writes");

    // back-to-back transfers, an ERROR in the middle, and a wait state from another subordinate
    ahb_item(0, AddrScratch, 1'b1, 3'd2, 32'h1234_5678);
    ahb_item(1, AddrScratch, 1'b0, 3'd2, '0);
    ahb_item(2, 32'h020, 1'b0, 3'd2, '0);
    ahb_item(3, AddrId, 1'b0, 3'd2, '0);
    ahb_item(4, 32'h8000_0000, 1'b1, 3'd2, 32'h5555_5555);
    ahb_item_other_waits[4] = 3;
    ahb_item(5, AddrScratch, 1'b0, 3'd2, '0);
    ahb_item(6, AddrScratch, 1'b1, 3'd2, 32'hFFFF_0000);
    ahb_item_trans[6] = 2'b00;
    ahb_item(7, AddrScratch, 1'b0, 3'd2, '0);
    ahb_run(8, aborted);
    if (aborted || ahb_item_error[0] || ahb_item_error[1] || !ahb_item_error[2] || ahb_item_error[3] || ahb_item_error[5] ||
        ahb_item_error[6] || ahb_item_error[7]) begin
      fail($sformatf("back-to-back transfers answered ERROR %b%b%b%b_%b%b%b, expected 0010_000", ahb_item_error[0],
                     ahb_item_error[1], ahb_item_error[2], ahb_item_error[3], ahb_item_error[5], ahb_item_error[6],
                     ahb_item_error[7]));
    end
    if (ahb_item_rdata[1] != 32'h1234_5678 || ahb_item_rdata[3] != IdValue || ahb_item_rdata[5] != 32'h1234_5678 ||
        ahb_item_rdata[7] != 32'h1234_5678) begin
      fail($sformatf("back-to-back reads gave 0x%08h 0x%08h 0x%08h 0x%08h, the IDLE write must change nothing",
                     ahb_item_rdata[1], ahb_item_rdata[3], ahb_item_rdata[5], ahb_item_rdata[7]));
    end

    // BUSY transfers in a burst get a zero-wait OKAY and change nothing, whatever their address and size,
    // and SEQ transfers are served like NONSEQ ones
    ahb_item(0, AddrScratch, 1'b1, 3'd2, 32'hCAFE_0001);
    ahb_item(1, AddrScratch, 1'b1, 3'd2, 32'hBAD0_0001);
    ahb_item_trans[1] = 2'b01;
    ahb_item(2, AddrScratch, 1'b0, 3'd2, '0);
    ahb_item_trans[2] = 2'b11;
    ahb_item(3, 32'h020, 1'b0, 3'd0, '0);
    ahb_item_trans[3] = 2'b01;
    ahb_item(4, AddrPicSize, 1'b1, 3'd3, 32'hBAD0_0002);
    ahb_item_trans[4] = 2'b01;
    ahb_item(5, AddrScratch, 1'b1, 3'd2, 32'hCAFE_0002);
    ahb_item_trans[5] = 2'b11;
    ahb_item(6, AddrScratch, 1'b1, 3'd2, 32'hBAD0_0003);
    ahb_item_trans[6] = 2'b01;
    ahb_item(7, AddrScratch, 1'b0, 3'd2, '0);
    ahb_item(8, AddrPicSize, 1'b0, 3'd2, '0);
    ahb_item_trans[8] = 2'b11;
    ahb_run(9, aborted);
    for (int i = 0; i < 9; i++) begin
      if (ahb_item_error[i]) begin
        fail($sformatf("burst transfer %0d (HTRANS %b, address 0x%03h, size %0d) answered ERROR", i, ahb_item_trans[i],
                       ahb_item_addr[i], ahb_item_size[i]));
      end
    end
    if (aborted || ahb_item_rdata[2] != 32'hCAFE_0001 || ahb_item_rdata[7] != 32'hCAFE_0002) begin
      fail($sformatf("burst with BUSY transfers read 0x%08h and 0x%08h, expected 0xCAFE0001 and 0xCAFE0002",
                     ahb_item_rdata[2], ahb_item_rdata[7]));
    end
    if (ahb_item_rdata[8] != PicSizeReset) begin
      fail($sformatf("PIC_SIZE read 0x%08h after a BUSY write to it, expected 0x%08h", ahb_item_rdata[8], PicSizeReset));
    end

    // PIC_SIZE
    ahb_write_ok(AddrPicSize, 32'h0400_0400);
    ahb_expect_read(AddrPicSize, PicSizeMask, 32'h0400_0400, "PIC_SIZE 1024 by 1024");
    ahb_write_ok(AddrPicSize, 32'h0001_0001);
    ahb_expect_read(AddrPicSize, PicSizeMask, 32'h0001_0001, "PIC_SIZE 1 by 1");
    ahb_write_ok(AddrPicSize, 32'h03FF_02AA);
    ahb_expect_read(AddrPicSize, PicSizeMask, 32'h03FF_02AA, "PIC_SIZE 682 by 1023");

    // FLAG_COUNT and STATUS under traffic. After the last sample beat the flag stream is held, and the
    // flag record waiting on flg_* must show as tracker busy.
    load_case(case_name);
    if (case_illegal_units == 0) begin
      fail($sformatf("case %s flags no unit, so FLAG_COUNT cannot be checked", case_name));
    end
    configure_picture();
    busy_seen = 1'b0;
    previous = 0;
    flag_hold_armed = 1'b1;
    fork
      run_traffic();
      begin
        while (!traffic_on) @(posedge clk);
        while (traffic_on && !flag_hold) begin
          ahb_read_ok(AddrStatus, rdata);
          if (rdata[4:0] != 0) begin
            busy_seen = 1'b1;
          end
          ahb_read_ok(AddrFlagCount, rdata);
          if (rdata < previous || rdata > case_illegal_units) begin
            fail($sformatf("FLAG_COUNT read %0d after %0d, with %0d flagged units in the case", rdata, previous, case_illegal_units));
          end
          previous = rdata;
        end
        check_status_with_flags_held();
      end
    join
    if (!busy_seen) begin
      fail("STATUS never showed a busy pipe during traffic");
    end
    expect_idle_status();
    ahb_expect_read(AddrFlagCount, '1, case_illegal_units, "FLAG_COUNT after the case");
    ahb_write_ok(AddrFlagCount, 32'hFFFF_FFFF);
    ahb_expect_read(AddrFlagCount, '1, 32'h0, "FLAG_COUNT after a write");

    // the same case again, with clears of FLAG_COUNT while flagged units stream in
    run_clear_test();
    ahb_write_ok(AddrScratch, 32'h0BAD_F00D);
    reset_start_hclk = hclk_count + 1000;

    // A transfer already waiting when the core enters reset must end, and must not hang the bus. Once the
    // core reset is seen in hclk, every access ends in ERROR.
    fork
      begin
        ahb_note_start();
        ahb_access(AddrScratch, 1'b1, 3'd2, 32'h7777_7777, rdata, error, aborted);
        if (aborted || (error && !ahb_error_allowed())) begin
          fail("AHB write across the start of a core reset did not end properly");
        end
        while (hclk_since_core_reset != 0 || hclk_count - reset_start_hclk < 8) begin
          @(posedge hclk);
        end
        ahb_expect_error(AddrScratch, 1'b1, 3'd2, "write during a core reset");
        ahb_expect_error(AddrId, 1'b0, 3'd2, "read during a core reset");
        if (rst_n) begin
          fail("the core reset ended before the accesses in it were answered");
        end
      end
      begin
        @(posedge hclk);
        @(posedge hclk);
        @(posedge clk);
        reset_start_hclk = hclk_count;
        pulse_resets(1'b1, 1'b0, 200);
      end
    join
    ahb_wait_core();
    ahb_expect_read(AddrScratch, '1, 32'h0, "SCRATCH after a core reset");
    ahb_expect_read(AddrPicSize, '1, PicSizeReset, "PIC_SIZE after a core reset");
    ahb_expect_read(AddrFlagCount, '1, 32'h0, "FLAG_COUNT after a core reset");
    $display("longest AHB wait %0d hclk cycles", ahb_worst_wait);
  endtask

  // ---------------------------------------------------------------------------
  // Reset test

  int ahb_first_errors;
  bit background_on;
  bit background_running;

  // AHB reads of ID beside the core traffic. Each must be right unless a core reset got in the way.
  task automatic ahb_background();
    logic [31:0] rdata;
    bit error;
    bit aborted;
    background_running = 1'b1;
    while (background_on) begin
      ahb_note_start();
      ahb_access(AddrId, 1'b0, 3'd2, '0, rdata, error, aborted);
      if (aborted) begin
        fail("AHB reset during the background reads");
      end
      if (error && !ahb_error_allowed()) begin
        fail("AHB read of ID answered ERROR with the core running");
      end
      if (!error && rdata != IdValue) begin
        fail($sformatf("AHB read of ID gave 0x%08h beside core traffic", rdata));
      end
    end
    background_running = 1'b0;
  endtask

  task automatic start_background();
    background_on = 1'b1;
    background_running = 1'b1;
    fork
      ahb_background();
    join_none
  endtask

  task automatic stop_background();
    background_on = 1'b0;
    wait (!background_running);
  endtask

  task automatic wait_samples(int total);
    while (smp_seen[0] + smp_seen[1] + smp_seen[2] + smp_seen[3] < total) begin
      @(posedge clk);
      if (cycle - last_progress > StallLimit) begin
        fail($sformatf("%s stalled: no transfer for %0d cycles%s", case_loaded, StallLimit, progress_report()));
      end
    end
  endtask


  // The front end may still be in its own synchronized reset in the first cycle after hresetn rises, so the
  // first transfer must end either with ERROR or with the right data.
  task automatic first_access_after_ahb_reset(input string what);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    ahb_access(AddrId, 1'b0, 3'd2, '0, rdata, error, aborted);
    if (aborted || (!error && rdata != IdValue)) begin
      fail($sformatf("read in the first cycle after an AHB reset %s gave 0x%08h with OKAY", what, rdata));
    end
    if (error) begin
      ahb_first_errors++;
    end
  endtask

  task automatic run_reset_test();
    logic [31:0] rdata;
    bit error;
    bit aborted;
    int total;
    int crossing_clk;
    longint start;

    // First transfer right after both resets at power-up. It may meet the core reset in the synchronizer.
    ahb_note_start();
    ahb_access(AddrId, 1'b0, 3'd2, '0, rdata, error, aborted);
    if (aborted || (!error && rdata != IdValue) || (error && !ahb_error_allowed())) begin
      fail($sformatf("first AHB read after the power-up reset: error %0d data 0x%08h", error, rdata));
    end
    ahb_wait_core();

    // reset_a, with AHB reads beside it
    load_case("reset_a");
    configure_picture();
    total = smp_count[0] + smp_count[1] + smp_count[2] + smp_count[3];
    clear_stream_state();
    traffic_on = 1'b1;
    start_background();

    // AHB reset alone with a write in flight, while the core traffic goes on and stays checked
    wait_samples(total / 4);
    stop_background();
    fork
      ahb_access(AddrScratch, 1'b1, 3'd2, 32'h0101_0101, rdata, error, aborted);
      begin
        @(negedge hclk);
        repeat (2) @(posedge hclk);
        pulse_ahb_reset();
      end
    join
    $display("AHB reset alone at cycle %0d, beside core traffic", cycle);
    first_access_after_ahb_reset("alone in mid-traffic");
    ahb_expect_read(AddrId, '1, IdValue, "second read after an AHB reset");
    ahb_write_ok(AddrScratch, 32'h600D_CAFE);
    ahb_expect_read(AddrScratch, '1, 32'h600D_CAFE, "SCRATCH after an AHB reset");
    start_background();

    // Core reset alone in mid-traffic. reset_b is offered from the reset on, so its first command goes in
    // the first cycle in which cmd_ready is high again.
    wait_samples(total / 2);
    $display("core reset alone at cycle %0d after %0d of %0d reset_a beats", cycle,
             smp_seen[0] + smp_seen[1] + smp_seen[2] + smp_seen[3], total);
    fork
      pulse_resets(1'b1, 1'b0, 0);
      begin
        @(negedge rst_n);
        load_case("reset_b");
        clear_stream_state();
        first_ready_cycle = -1;
        first_command_cycle = -1;
        command_pipes = '0;
        for (int k = 0; k < 4; k++) begin
          command_pipes[k] = cmd_count[k] > 0;
        end
        watch_first_command = case_pic_size == PicSizeReset;
        traffic_on = watch_first_command;
      end
    join
    stop_background();
    if (!watch_first_command) begin
      $display("note: reset_b does not use the reset picture size, so it starts after PIC_SIZE is written");
      configure_picture();
      traffic_on = 1'b1;
    end
    finish_traffic();
    if (watch_first_command) begin
      if (first_command_cycle != first_ready_cycle) begin
        fail($sformatf("first command after the core reset transferred at cycle %0d, cmd_ready was high from cycle %0d",
                       first_command_cycle, first_ready_cycle));
      end
      $display("first command after the core reset taken in the first cycle of cmd_ready (cycle %0d)", first_command_cycle);
    end
    watch_first_command = 1'b0;

    // reset_b covers only the first CTUs of its rows, so the trackers of rows 1 to 3 may still wait for
    // line entries of the columns that never come: only the pipes must be idle.
    ahb_read_ok(AddrStatus, rdata);
    if (rdata[3:0] != 0) begin
      fail($sformatf("STATUS 0x%02h after reset_b, the pipes must be idle", rdata[4:0]));
    end
    $display("reset_b checked in full at cycle %0d, STATUS 0x%02h", cycle, rdata[4:0]);

    // length of a crossing, in clk cycles
    start = cycle;
    ahb_write_ok(AddrScratch, 32'h1111_1111);
    crossing_clk = int'(cycle - start);
    $display("a write takes %0d clk cycles", crossing_clk);

    // Core reset in each clk cycle of a crossing. The access right after must not hang, and the register
    // must then hold its reset value whatever became of the write.
    for (int offset = 0; offset <= crossing_clk + 2; offset++) begin
      fork
        begin
          ahb_note_start();
          ahb_access(AddrScratch, 1'b1, 3'd2, 32'hC0DE_0000 + offset, rdata, error, aborted);
          if (aborted || (error && !ahb_error_allowed())) begin
            fail($sformatf("AHB write with a core reset %0d cycles in did not end properly", offset));
          end
        end
        begin
          @(negedge hclk);
          repeat (offset) @(posedge clk);
          pulse_resets(1'b1, 1'b0, 0);
        end
      join
      ahb_note_start();
      ahb_access(AddrScratch, 1'b0, 3'd2, '0, rdata, error, aborted);
      if (aborted || (error && !ahb_error_allowed()) || (!error && rdata != 0)) begin
        fail($sformatf("SCRATCH read right after a core reset %0d cycles into a write: error %0d data 0x%08h",
                       offset, error, rdata));
      end
      ahb_wait_core();
      ahb_expect_read(AddrScratch, '1, 32'h0, $sformatf("SCRATCH after a core reset %0d cycles into a write", offset));
    end

    // Core reset just before a write. Its address phase may come before the reset has crossed into hclk,
    // and the write must still end with ERROR and leave SCRATCH at its reset value.
    for (int offset = 0; offset <= 4; offset++) begin
      fork
        pulse_resets(1'b1, 1'b0, 0);
        begin
          @(negedge rst_n);
          repeat (offset) @(posedge hclk);
          ahb_access(AddrScratch, 1'b1, 3'd2, 32'hE000_0000 + offset, rdata, error, aborted);
          if (aborted || !error) begin
            fail($sformatf("AHB write %0d hclk cycles after a core reset began answered %s, expected ERROR", offset,
                           aborted ? "nothing" : "OKAY"));
          end
        end
      join
      ahb_wait_core();
      ahb_expect_read(AddrScratch, '1, 32'h0, $sformatf("SCRATCH after a write %0d hclk cycles into a core reset", offset));
    end

    // AHB reset in each hclk cycle of a crossing, then the first access right after it
    for (int offset = 0; offset <= crossing_clk * 2 / 5 + 2; offset++) begin
      fork
        ahb_access(AddrScratch, 1'b1, 3'd2, 32'hAB00_0000 + offset, rdata, error, aborted);
        begin
          @(negedge hclk);
          repeat (offset) @(posedge hclk);
          pulse_ahb_reset();
        end
      join
      if (!aborted && error) begin
        fail($sformatf("AHB write %0d cycles before an AHB reset answered ERROR", offset));
      end
      first_access_after_ahb_reset($sformatf("%0d cycles into a write", offset));
      ahb_expect_read(AddrId, '1, IdValue, $sformatf("second read after an AHB reset %0d cycles into a write", offset));
      ahb_write_ok(AddrScratch, 32'h5A00_0000 + offset);
      ahb_expect_read(AddrScratch, '1, 32'h5A00_0000 + offset, $sformatf("SCRATCH after an AHB reset %0d cycles into a write", offset));
    end

    // both resets together at their minimum length
    pulse_resets(1'b1, 1'b1, 0);
    ahb_wait_core();
    ahb_expect_read(AddrScratch, '1, 32'h0, "SCRATCH after both resets");
    ahb_expect_read(AddrPicSize, '1, PicSizeReset, "PIC_SIZE after both resets");
    $display("%0d first transfers right after an AHB reset answered ERROR, the others OKAY", ahb_first_errors);
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence

  initial begin
    // Both resets fall just after time zero, so that the synchronizers see an edge whatever the start state.
    failed = 1'b0;
    rst_n = 1'b1;
    hresetn = 1'b1;
    cmd_valid = 1'b0;
    cmd_data = '0;
    res_valid = '0;
    res_data = '0;
    pf_valid = 1'b0;
    pf_data = '0;
    smp_ready = '1;
    flg_ready = 1'b1;
    ahb_idle();
    ahb_hwdata = '0;
    other_phase = 1'b0;
    other_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    traffic_on = 1'b0;
    freeze = 1'b0;
    flag_hold = 1'b0;
    flag_hold_armed = 1'b0;
    ctu_trace = $test$plusargs("ctu_trace");
    latency_mode = 1'b0;
    wavefront_mode = 1'b0;
    input_gaps = 1'b0;
    gap_percent = 0;
    random_receivers = 1'b0;
    receiver_percent = 100;
    hold_lane = 0;
    hold_kind = 0;
    hold_pipe = 0;
    hold_wait_pic = '0;
    hold_wait_row = 0;
    hold_release_beat = 0;
    hold_armed = 1'b0;
    hold_active = 1'b0;
    hold_start = 0;
    hold_pic = '0;
    hold_row = 0;
    hold_first_beat = 0;
    next_pic_first_command = -1;
    next_pic_beats_in_hold = 0;
    cycle = 0;
    last_flag_cycle = 0;
    traffic_start = 0;
    low_edges = 0;
    high_edges = 0;
    core_reset_seen = 1'b0;
    core_reset_count = 0;
    first_ready_cycle = -1;
    first_command_cycle = -1;
    watch_first_command = 1'b0;
    smp_pending = '0;
    flg_pending = 1'b0;
    ahb_checks_on = 1'b0;
    ahb_low_cycles = 0;
    ahb_error_first = 1'b0;
    ahb_data_phase = 0;
    hresetn_high_edges = 0;
    hresetn_low_edges = 0;
    hclk_since_core_reset = 0;
    hclk_count = 0;
    ahb_worst_wait = 0;
    ahb_first_errors = 0;
    background_on = 1'b0;
    background_running = 1'b0;
    command_pipes = '0;
    error_reset_count = 0;
    error_since_reset = 0;
    case_lanes = 16;
    for (int k = 0; k < 4; k++) begin
      cmd_count[k] = 0;
      res_count[k] = 0;
      pf_count[k] = 0;
      smp_count[k] = 0;
      flg_count[k] = 0;
    end
    clear_stream_state();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    case_name = test_name;
    if (test_name == "ahb") begin
      case_name = "nonconforming";
    end
    void'($value$plusargs("case=%s", case_name));
    random_state = 32'h1BC0_0100;
    for (int i = 0; i < test_name.len(); i++) begin
      random_state = random_state * 31 + 32'(test_name[i]);
    end
    if (random_state == 0) begin
      random_state = 1;
    end

    cycle_limit = 30000;
    case (test_name)
      "mixed": begin
        input_gaps = 1'b1;
        gap_percent = 25;
        random_receivers = 1'b1;
        receiver_percent = 70;
      end
      default: ;
    endcase
    $display("test %s, case %s, clk period %0d ps", test_name, case_name, clk_high_ps + clk_low_ps);

    // both resets at their minimum length from power-up
    #0.1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    core_reset_seen = 1'b1;
    core_reset_count = 1;
    hold_minimum(0);
    #0.1;
    rst_n = 1'b1;
    hresetn = 1'b1;
    ahb_checks_on = 1'b1;

    // Only the reset test starts an AHB transfer in the first hclk cycle after the reset.
    if (test_name != "resets") begin
      repeat (4) @(posedge hclk);
    end

    case (test_name)
      "ahb": run_ahb_test();
      "resets": run_reset_test();
      "workload", "latency", "straddle", "busy_pipe", "prefetch_all", "chroma420", "nonconforming",
      "picture_change", "picture_tall", "mixed": run_case_test();
      "lanes16_latency", "lanes16_format": run_lanes16_test();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("test %s done at cycle %0d", test_name, cycle);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
