`timescale 1ns/1ps

module ldpc_engine_tb;

  // REGISTER MAP
  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_STATUS      = 8'h01;
  localparam logic [7:0] REG_ERRORS      = 8'h02;
  localparam logic [7:0] REG_COUNTS      = 8'h03;
  localparam logic [7:0] REG_ITER        = 8'h04;
  localparam logic [7:0] REG_GATE_STEP   = 8'h05;
  localparam logic [7:0] REG_ALLOW       = 8'h06;
  localparam logic [7:0] REG_FIXED       = 8'h07;
  localparam logic [7:0] REG_SWITCH      = 8'h08;
  localparam logic [7:0] REG_FORCE       = 8'h09;
  localparam logic [7:0] REG_START_BG1   = 8'h0A;
  localparam logic [7:0] REG_START_BG2   = 8'h0B;
  localparam logic [7:0] REG_CYCLE_TIME1 = 8'h10;
  localparam logic [7:0] REG_WORK_BG1_S1 = 8'h18;
  localparam logic [7:0] REG_WORK_BG2_S1 = 8'h1C;
  localparam logic [7:0] REG_TABLE_ADDR  = 8'h20;
  localparam logic [7:0] REG_TABLE_LO    = 8'h21;
  localparam logic [7:0] REG_TABLE_HI    = 8'h22;
  localparam logic [7:0] REG_TABLE_READ  = 8'h23;
  localparam logic [7:0] REG_LAST_ITER   = 8'h30;
  localparam logic [7:0] REG_LAST_CYCLES = 8'h31;
  localparam logic [7:0] REG_LAST_BUDGET = 8'h32;

  localparam logic [31:0] ENGINE_ID = 32'h4C44_5043;

  // LIMITS
  localparam int TABLE_WORDS     = 1539;
  localparam int MAX_CFG         = 256;
  localparam int MAX_TBS         = 64;
  localparam int MAX_SB_BEATS    = 16384;
  localparam int MAX_HD_BEATS    = 8192;
  localparam int MAX_SUBMISSIONS = 256;
  localparam int MAX_ERRORS      = 16;
  localparam int ACK_TIMEOUT     = 200;     // cfg_clk cycles
  localparam int CALCULATION_CYCLES = 420;  // longest slack calculation
  localparam real CFG_PERIOD_NS  = 4.0;
  localparam real CFG_DRIVE_NS   = 1.0;
  localparam real CFG_SAMPLE_NS  = 3.0;

  localparam int ENTRY_GAP    = -1;
  localparam int ENTRY_RANDOM = -2;

  localparam int STROBE_NEXT        = 0;
  localparam int STROBE_AFTER_RESET = 1;  // first cycle after core reset
  localparam int STROBE_RESET_LAST  = 2;  // last cycle in it
  localparam int STROBE_BUSY_GAP    = 3;  // cycle with pwr_busy low after high, which takes a pending descriptor
  localparam int STROBE_RESET_FALL  = 4;  // cycle in which rst_n falls

  // PORTS
  logic         clk;
  logic         rst_n;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic [255:0] sb_data;
  logic         sb_valid;
  logic         sb_first;
  logic [3:0]   sb_tag;
  wire          sb_ready;
  wire  [31:0]  hd_data;
  wire          hd_valid;
  wire          hd_last;
  logic         hd_ready;
  logic         tmr_valid;
  logic [3:0]   tmr_tag;
  logic [7:0]   tmr_blocks;
  logic         tmr_graph;
  logic [8:0]   tmr_lift;
  logic [19:0]  tmr_deadline;
  logic         tmr_tick;
  wire  [3:0]   pwr_groups;
  wire  [2:0]   pwr_target;
  wire          pwr_busy;
  wire          pwr_miss;
  logic         cfg_req;
  logic         cfg_we;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;
  logic         scan_en;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  ldpc_engine dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .sb_data      (sb_data),
    .sb_valid     (sb_valid),
    .sb_first     (sb_first),
    .sb_tag       (sb_tag),
    .sb_ready     (sb_ready),
    .hd_data      (hd_data),
    .hd_valid     (hd_valid),
    .hd_last      (hd_last),
    .hd_ready     (hd_ready),
    .tmr_valid    (tmr_valid),
    .tmr_tag      (tmr_tag),
    .tmr_blocks   (tmr_blocks),
    .tmr_graph    (tmr_graph),
    .tmr_lift     (tmr_lift),
    .tmr_deadline (tmr_deadline),
    .tmr_tick     (tmr_tick),
    .pwr_groups   (pwr_groups),
    .pwr_target   (pwr_target),
    .pwr_busy     (pwr_busy),
    .pwr_miss     (pwr_miss),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // RUN SETTINGS
  string       test_name;
  string       vector_dir;
  int unsigned seed;
  real         period_ns;
  real         clk_high_ns;
  real         clk_low_ns;
  real         drive_ns;                 // after the rising edge
  real         sample_ns;                // after the drive point
  int          hd_stall_percent;
  int          sb_gap_percent;
  bit          idle_noise;               // random values on idle inputs
  bit          background_reads;         // LAST_* and LAST_BUDGET reads after each block
  bit          check_need;               // a transport block ends within need(G, I)
  longint      watchdog_cycles;

  int          errors;
  bit          finished;

  // RANDOM STREAMS
  int unsigned random_sb;
  int unsigned random_hd;
  int unsigned random_misc;

  function automatic int unsigned xorshift(input int unsigned x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic bit sb_gap_now();
    random_sb = xorshift(random_sb);
    return (random_sb % 100) < sb_gap_percent;
  endfunction

  function automatic bit hd_stall_now();
    random_hd = xorshift(random_hd);
    return (random_hd % 100) < hd_stall_percent;
  endfunction

  function automatic int unsigned misc_random();
    random_misc = xorshift(random_misc);
    return random_misc;
  endfunction

  function automatic logic [255:0] random_word();
    logic [255:0] w;
    for (int i = 0; i < 8; i++) begin
      w[32*i +: 32] = misc_random();
    end
    return w;
  endfunction

  // REPORTING
  function automatic void finish_run();
    if (finished) return;
    finished = 1;
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failed checks in test %s", errors, test_name);
    $finish;
  endfunction

  function automatic void check(input bit ok, input string what);
    if (!ok && !finished) begin
      errors++;
      $display("CHECK FAIL at %0.3f ns, cycle %0d: %s", $realtime, cycle, what);
      if (errors >= MAX_ERRORS) finish_run();
    end
  endfunction

  function automatic void abort(input string what);
    check(0, what);
    finish_run();
  endfunction

  // LIFTING SIZES AND GRAPHS
  function automatic int lift_set(input int z);
    int odd;
    int set;
    int limit [8] = '{256, 384, 320, 224, 288, 352, 208, 240};
    if (z < 2 || z > 384) return -1;
    odd = z;
    while (odd % 2 == 0) odd = odd / 2;
    if (odd == 1) set = 0;
    else if (odd <= 15) set = (odd - 1) / 2;
    else return -1;
    if (z > limit[set]) return -1;
    return set;
  endfunction

  function automatic int lift_positions(input int z);
    for (int p = 32; p >= 1; p--) begin
      if (z % p == 0) return p;
    end
    return 1;
  endfunction

  function automatic int graph_columns(input int graph);
    return graph ? 52 : 68;
  endfunction

  function automatic int graph_systematic(input int graph);
    return graph ? 10 : 22;
  endfunction

  function automatic int graph_layers(input int graph);
    return graph ? 42 : 46;
  endfunction

  function automatic int graph_edges(input int graph);
    return graph ? 197 : 316;
  endfunction

  function automatic int graph_first_entry(input int graph);
    return graph ? 316 : 0;
  endfunction

  // VECTORS
  logic [39:0]  table_words [TABLE_WORDS];
  bit           table_loaded [TABLE_WORDS];
  logic [39:0]  cfg_words [MAX_CFG];
  logic [63:0]  tb_words [MAX_TBS];
  logic [255:0] sb_words [MAX_SB_BEATS];
  logic [35:0]  hd_words [MAX_HD_BEATS];

  string case_name;
  int    case_cfg_count;
  int    case_tbs;
  int    case_tag [MAX_TBS];
  int    case_graph [MAX_TBS];
  int    case_blocks [MAX_TBS];
  int    case_lift [MAX_TBS];
  int    case_deadline [MAX_TBS];
  int    case_sb_base [MAX_TBS];
  int    case_hd_base [MAX_TBS];
  int    case_sb_per_block [MAX_TBS];
  int    case_hd_per_block [MAX_TBS];

  function automatic bit file_readable(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 0;
    $fclose(fd);
    return 1;
  endfunction

  function automatic void load_table();
    string path;
    path = {vector_dir, "/table.hex"};
    if (!file_readable(path)) begin abort({"missing vector file ", path, " (make vectors)"}); return; end
    for (int i = 0; i < TABLE_WORDS; i++) begin
      table_words[i] = '1;
      table_loaded[i] = 0;
    end
    $readmemh(path, table_words);
    for (int i = 0; i < TABLE_WORDS; i++) begin
      if (table_words[i][39] !== 1'b0) begin abort($sformatf("table.hex word %0d missing or wider than 39 bits", i)); return; end
    end
  endfunction

  function automatic void load_case(input string name);
    string stem;
    int sb_total;
    int hd_total;
    int sb_count;
    int hd_count;
    int d;
    case_name = name;
    stem = {vector_dir, "/", name};
    foreach (cfg_words[i]) cfg_words[i] = '1;
    foreach (tb_words[i]) tb_words[i] = '1;
    foreach (sb_words[i]) sb_words[i] = '1;
    foreach (hd_words[i]) hd_words[i] = '1;
    if (!file_readable({stem, ".cfg.hex"})) begin abort({"missing vector file ", stem, ".cfg.hex (make vectors)"}); return; end
    if (!file_readable({stem, ".tb.hex"})) begin abort({"missing vector file ", stem, ".tb.hex (make vectors)"}); return; end
    if (!file_readable({stem, ".sb.hex"})) begin abort({"missing vector file ", stem, ".sb.hex (make vectors)"}); return; end
    if (!file_readable({stem, ".hd.hex"})) begin abort({"missing vector file ", stem, ".hd.hex (make vectors)"}); return; end
    $readmemh({stem, ".cfg.hex"}, cfg_words);
    $readmemh({stem, ".tb.hex"}, tb_words);
    $readmemh({stem, ".sb.hex"}, sb_words);
    $readmemh({stem, ".hd.hex"}, hd_words);

    case_cfg_count = 0;
    while (case_cfg_count < MAX_CFG && cfg_words[case_cfg_count] !== 40'hFF_FFFF_FFFF) case_cfg_count++;
    if (case_cfg_count == MAX_CFG) begin abort({name, ".cfg.hex has no sentinel"}); return; end

    case_tbs = 0;
    while (case_tbs < MAX_TBS && tb_words[case_tbs] !== 64'hFFFF_FFFF_FFFF_FFFF) case_tbs++;
    if (case_tbs == 0 || case_tbs == MAX_TBS) begin abort({name, ".tb.hex holds no transport block or no sentinel"}); return; end

    sb_count = 0;
    while (sb_count < MAX_SB_BEATS && sb_words[sb_count] !== {256{1'b1}}) sb_count++;
    hd_count = 0;
    while (hd_count < MAX_HD_BEATS && hd_words[hd_count] !== 36'h1_FFFF_FFFF) hd_count++;

    sb_total = 0;
    hd_total = 0;
    for (int t = 0; t < case_tbs; t++) begin
      case_tag[t] = tb_words[t][63:60];
      case_graph[t] = tb_words[t][59:56];
      case_blocks[t] = tb_words[t][55:48];
      case_lift[t] = tb_words[t][47:32];
      case_deadline[t] = tb_words[t][31:0];
      if (case_graph[t] > 1 || case_blocks[t] == 0 || lift_set(case_lift[t]) < 0 || case_deadline[t] > 20'hFFFFF) begin
        abort($sformatf("%s.tb.hex line %0d is not a legal descriptor: %h", name, t, tb_words[t]));
        return;
      end
      d = case_lift[t] / lift_positions(case_lift[t]);
      case_sb_per_block[t] = (graph_columns(case_graph[t]) - 2) * d;
      case_hd_per_block[t] = graph_systematic(case_graph[t]) * d + 1;
      case_sb_base[t] = sb_total;
      case_hd_base[t] = hd_total;
      sb_total += case_blocks[t] * case_sb_per_block[t];
      hd_total += case_blocks[t] * case_hd_per_block[t];
    end
    if (sb_count == MAX_SB_BEATS || hd_count == MAX_HD_BEATS) begin abort({name, ": a stream file has no sentinel or is too long"}); return; end
    if (sb_total != sb_count) begin abort($sformatf("%s.sb.hex holds %0d beats, the descriptors need %0d", name, sb_count, sb_total)); return; end
    if (hd_total != hd_count) begin abort($sformatf("%s.hd.hex holds %0d beats, the descriptors need %0d", name, hd_count, hd_total)); return; end
    $display("CASE %s: %0d transport blocks, %0d register writes, %0d soft-bit beats, %0d hard-decision beats",
             name, case_tbs, case_cfg_count, sb_count, hd_count);
  endfunction

  // CORE-DOMAIN STATE
  longint      cycle;                    // rising clk edges so far
  int          reset_hold;               // cycles rst_n stays low
  int          reset_low_edges;
  int          reset_high_edges;
  bit          core_held;                // outputs must show the reset state
  bit          first_cycle;              // first cycle after a core reset
  real         core_held_since_ns;
  int          core_resets;
  bit          reset_seen;               // outputs are judged only after the first reset has acted

  // soft-bit stream
  typedef struct {
    int         index;
    bit         first;
    logic [3:0] tag;
    int         sub;
    int         block;
    bit         last_of_block;
  } sb_entry_t;

  sb_entry_t    sb_queue [$];
  bit           sb_presenting;
  bit           sb_moved;
  bit           sb_flush;
  logic [255:0] sb_current;
  longint       sb_accepted;
  longint       blocks_loaded;

  // hard-decision stream
  typedef struct {
    logic [32:0] beat;
    int          sub;
    int          block;
    int          index;
  } hd_entry_t;

  hd_entry_t    hd_queue [$];
  int           hd_force;                // -1 random, else the level of hd_ready
  int           status_hold_cycles;      // hd_ready held low this long at every status beat
  int           hold_left;
  bit           status_held;             // the status beat shown has been held
  bit           status_holding;
  logic [3:0]   hold_groups;
  int           status_holds;
  bit           hd_waiting;              // beat shown and not taken at the last sample
  logic [32:0]  hd_waiting_beat;
  longint       hd_taken;
  longint       status_taken;

  // descriptor strobe and ticks
  bit           strobe_request;
  int           strobe_when;              // one of the STROBE_ codes
  bit           strobe_ticked;            // ticks in the strobe's cycle and the next
  int           busy_gap_ticks;           // ticks sent in the next cycle with pwr_busy low after high
  bit           gap_busy_seen;            // pwr_busy seen high since a gap was armed
  bit           tick_next;
  bit           burst_active;             // a descriptor strobed in every cycle until a group steps on
  int           burst_count;
  logic [3:0]   strobe_tag;
  logic         strobe_graph;
  logic [7:0]   strobe_blocks;
  logic [8:0]   strobe_lift;
  logic [19:0]  strobe_deadline;
  longint       strobe_edge;             // edge that samples the last strobe
  int           ticks_wanted;
  int           tick_spacing;
  longint       last_tick_cycle;

  // power outputs
  logic [3:0]   last_groups;
  longint       last_step_cycle;
  int           last_step_up;
  int           idle_run;
  int           gate_step_now;

  // SUBMISSIONS
  int     sub_count;
  int     sub_tb [MAX_SUBMISSIONS];
  int     sub_tag [MAX_SUBMISSIONS];
  int     sub_graph [MAX_SUBMISSIONS];
  int     sub_lift [MAX_SUBMISSIONS];
  int     sub_blocks [MAX_SUBMISSIONS];
  int     sub_groups [MAX_SUBMISSIONS];
  int     sub_budget [MAX_SUBMISSIONS];
  bit     sub_miss [MAX_SUBMISSIONS];
  longint sub_need [MAX_SUBMISSIONS];
  longint sub_avail [MAX_SUBMISSIONS];
  longint sub_start_limit [MAX_SUBMISSIONS];
  bit     sub_idle_take [MAX_SUBMISSIONS];
  longint sub_strobe_edge [MAX_SUBMISSIONS];
  longint sub_done_edge [MAX_SUBMISSIONS];
  int     sub_status_seen [MAX_SUBMISSIONS];
  int     sub_beats_accepted [MAX_SUBMISSIONS];
  int     sub_hd_seen [MAX_SUBMISSIONS];
  bit     sub_background [MAX_SUBMISSIONS];
  int     ready_watch;                   // submission waiting for its first sb_ready

  // background register checks
  typedef struct {
    int     sub;
    int     block;
    logic [31:0] status;
    longint loaded;
  } block_note_t;

  block_note_t last_notes [$];
  int          budget_notes [$];
  int          worst_iteration_cycles;
  int          workload_blocks;
  real         first_load_end_ns;
  real         last_unload_start_ns;

  // WORK[graph][S] of the cycle model, from the row ends marked in the boot table
  function automatic int work_formula(input int graph, input int s);
    int total;
    int degree;
    int state;
    total = 0;
    degree = 0;
    for (int n = 0; n < graph_edges(graph); n++) begin
      degree++;
      if (table_words[3 * (graph_first_entry(graph) + n)][34]) begin
        state = (2 * (13 + degree) + 5) / 6;
        total += degree * s > state ? degree * s : state;
        degree = 0;
      end
    end
    return total;
  endfunction

  // SLACK REGISTER SHADOW
  int shadow_iter;
  int shadow_gate_step;
  int shadow_allow;
  int shadow_fixed;
  int shadow_switch;
  int shadow_force;
  int shadow_start [2];
  int shadow_cycle_time [5];
  int shadow_work [2][5];

  function automatic int passes(input int p, input int g);
    return (p + 8 * g - 1) / (8 * g);
  endfunction

  function automatic longint block_cycles(input int graph, input int z, input int g, input int iterations);
    int p;
    int d;
    p = lift_positions(z);
    d = z / p;
    return longint'(graph_columns(graph) * d) + longint'(graph_systematic(graph) * d) + 1 + shadow_fixed
         + longint'(iterations) * (longint'(d) * shadow_work[graph][passes(p, g)] + longint'(graph_layers(graph)) * shadow_allow);
  endfunction

  function automatic longint start_cycles(input int graph, input int g);
    return longint'(shadow_start[graph]) + longint'(g) * shadow_gate_step;
  endfunction

  function automatic longint need_cycles(input int graph, input int z, input int blocks, input int g, input int iterations);
    return start_cycles(graph, g) + longint'(blocks) * block_cycles(graph, z, g, iterations);
  endfunction

  function automatic longint avail_cycles(input longint ticks, input int g);
    longint left;
    longint period;
    left = ticks - shadow_switch;
    if (left < 0) left = 0;
    period = shadow_cycle_time[g] == 0 ? 1 : shadow_cycle_time[g];
    return (left * 256) / period;
  endfunction

  function automatic int iter_max();
    return (shadow_iter >> 8) & 31;
  endfunction

  function automatic int iter_min();
    int m;
    m = shadow_iter & 31;
    if (m == 0) m = 1;
    if (m > iter_max()) m = iter_max();
    return m;
  endfunction

  // expected G, I and miss for a descriptor, by the slack calculation of the interface
  function automatic void slack_choice(input int graph, input int z, input int blocks, input longint ticks,
                              output int g_out, output int i_out, output bit miss_out);
    int g;
    int i;
    bit fits;
    g_out = 0;
    i_out = 1;
    miss_out = 0;
    if (shadow_force >= 1 && shadow_force <= 4) begin
      g_out = shadow_force;
      miss_out = need_cycles(graph, z, blocks, g_out, iter_min()) > avail_cycles(ticks, g_out);
    end else begin
      for (g = 1; g <= 4 && g_out == 0; g++) begin
        if (need_cycles(graph, z, blocks, g, iter_min()) <= avail_cycles(ticks, g)) g_out = g;
      end
      if (g_out == 0) begin
        g_out = 4;
        miss_out = 1;
      end
    end
    fits = 0;
    if (!miss_out) begin
      for (i = iter_max(); i >= iter_min() && !fits; i--) begin
        if (need_cycles(graph, z, blocks, g_out, i) <= avail_cycles(ticks, g_out)) begin
          i_out = i;
          fits = 1;
        end
      end
    end else begin
      for (i = iter_max(); i >= 1 && !fits; i--) begin
        if (need_cycles(graph, z, blocks, g_out, i) <= avail_cycles(ticks, g_out)) begin
          i_out = i;
          fits = 1;
        end
      end
      if (!fits) i_out = 1;
    end
  endfunction

  // CLOCKS
  task automatic start_clocks();
    fork
      begin
        clk = 0;
        forever begin
          #(clk_low_ns) clk = 1;
          #(clk_high_ns) clk = 0;
        end
      end
      begin
        cfg_clk = 0;
        #1.3;
        forever begin
          #(CFG_PERIOD_NS / 2) cfg_clk = 1;
          #(CFG_PERIOD_NS / 2) cfg_clk = 0;
        end
      end
    join_none
  endtask

  // CORE DOMAIN: DRIVE AFTER EACH EDGE
  function automatic void core_drive();
    bit reset_falling;
    bit busy_gap;
    cycle++;

    // reset edges seen
    reset_falling = rst_n && reset_hold > 0;
    if (!rst_n) begin
      reset_low_edges++;
      reset_high_edges = 0;
      if (reset_low_edges >= 2 && !core_held) begin
        core_held = 1;
        reset_seen = 1;
        core_held_since_ns = $realtime;
      end
    end else begin
      reset_low_edges = 0;
      reset_high_edges++;
    end
    first_cycle = core_held && rst_n && reset_high_edges == 2;
    if (core_held && rst_n && reset_high_edges >= 3) core_held = 0;

    if (reset_hold > 0) begin
      rst_n = 0;
      reset_hold--;
    end else begin
      rst_n = 1;
    end

    // descriptor strobe and ticks
    tmr_valid = 0;
    tmr_tick = 0;
    busy_gap = gap_busy_seen && reset_seen && !core_held && rst_n && pwr_busy === 1'b0;
    if (pwr_busy === 1'b1 && (busy_gap_ticks > 0 || (strobe_request && strobe_when == STROBE_BUSY_GAP))) gap_busy_seen = 1;
    if (tick_next) begin
      tmr_tick = 1;
      tick_next = 0;
    end
    if (busy_gap && busy_gap_ticks > 0) begin
      tmr_tick = 1;
      busy_gap_ticks--;
      gap_busy_seen = 0;
    end
    if (strobe_request && (strobe_when == STROBE_NEXT || (strobe_when == STROBE_AFTER_RESET && first_cycle)
                           || (strobe_when == STROBE_RESET_LAST && core_held && rst_n && reset_high_edges == 1)
                           || (strobe_when == STROBE_BUSY_GAP && busy_gap)
                           || (strobe_when == STROBE_RESET_FALL && reset_falling))) begin
      tmr_valid = 1;
      tmr_tag = strobe_tag;
      tmr_graph = strobe_graph;
      tmr_blocks = strobe_blocks;
      tmr_lift = strobe_lift;
      tmr_deadline = strobe_deadline;
      strobe_request = 0;
      strobe_edge = cycle + 1;
      if (strobe_when == STROBE_BUSY_GAP) gap_busy_seen = 0;
      if (strobe_ticked) begin
        tmr_tick = 1;
        tick_next = 1;
        strobe_ticked = 0;
      end
    end else if (burst_active) begin
      if (pwr_groups !== 4'b0) begin
        burst_active = 0;
      end else begin
        tmr_valid = 1;
        {tmr_tag, tmr_graph, tmr_blocks, tmr_lift, tmr_deadline} = {4'h0, 1'b1, 8'd1, 9'd10, 20'd5000};
        burst_count++;
      end
    end else if (idle_noise) begin
      {tmr_tag, tmr_graph, tmr_blocks, tmr_lift} = misc_random();
      tmr_deadline = misc_random();
    end
    if (!tmr_valid && !tmr_tick && ticks_wanted > 0 && cycle >= strobe_edge + 1 && cycle >= last_tick_cycle + tick_spacing) begin
      tmr_tick = 1;
      ticks_wanted--;
      last_tick_cycle = cycle;
    end

    // soft-bit stream
    if (sb_moved) begin
      void'(sb_queue.pop_front());
      sb_moved = 0;
      sb_presenting = 0;
    end
    if (sb_flush) begin
      sb_queue.delete();
      sb_presenting = 0;
      sb_flush = 0;
    end
    if (!sb_presenting && sb_queue.size() > 0) begin
      if (sb_queue[0].index == ENTRY_GAP) begin
        void'(sb_queue.pop_front());
      end else if (core_held || !sb_gap_now()) begin
        sb_presenting = 1;
        sb_current = sb_queue[0].index == ENTRY_RANDOM ? random_word() : sb_words[sb_queue[0].index];
      end
    end
    if (sb_presenting) begin
      sb_valid = 1;
      sb_data = sb_current;
      sb_first = sb_queue[0].first;
      sb_tag = sb_queue[0].tag;
    end else begin
      sb_valid = 0;
      if (idle_noise) begin
        sb_data = random_word();
        {sb_first, sb_tag} = misc_random();
      end
    end

    // hard-decision stream
    if (hd_force >= 0) hd_ready = hd_force[0];
    else hd_ready = !hd_stall_now();
    status_holding = 0;
    if (status_hold_cycles > 0 && !core_held && hd_valid === 1'b1 && hd_last === 1'b1 && !status_held) begin
      hold_left = status_hold_cycles;
      hold_groups = pwr_groups;
      status_held = 1;
      status_holds++;
    end
    if (hold_left > 0) begin
      hd_ready = 0;
      hold_left--;
      status_holding = 1;
    end
  endfunction

  // CORE DOMAIN: SAMPLE BEFORE EACH EDGE
  function automatic void core_sample();
    hd_entry_t expected;
    int s;
    int p;

    if (!reset_seen) return;
    if (core_held) begin
      check(sb_ready === 1'b0, "sb_ready high while the core is in reset");
      check(hd_valid === 1'b0, "hd_valid high while the core is in reset");
      check(pwr_busy === 1'b0, "pwr_busy high while the core is in reset");
      check(pwr_groups === 4'b0, "pwr_groups not 0 while the core is in reset");
      check(pwr_target === 3'b0, "pwr_target not 0 while the core is in reset");
      check(pwr_miss === 1'b0, "pwr_miss high while the core is in reset");
      hd_waiting = 0;
      last_groups = 0;
      idle_run = 0;
      hold_left = 0;
      status_held = 0;
      return;
    end

    // a status beat waiting on hd_ready holds the next load and the group setting
    if (status_holding) begin
      check(sb_ready === 1'b0, "sb_ready high while a status beat waits on hd_ready");
      check(pwr_busy === 1'b1 && pwr_groups === hold_groups,
            $sformatf("pwr_busy %b pwr_groups %b while a status beat waits on hd_ready, groups were %b",
                      pwr_busy, pwr_groups, hold_groups));
    end

    check(!$isunknown({sb_ready, hd_valid, pwr_busy, pwr_groups, pwr_target, pwr_miss}), "unknown value on a control output");
    check(pwr_target <= 4, $sformatf("pwr_target %0d out of range", pwr_target));
    if (!pwr_busy) begin
      check(!sb_ready, "sb_ready high while pwr_busy is low");
      check(!hd_valid, "hd_valid high while pwr_busy is low");
    end

    // group steps
    if (pwr_groups !== last_groups) begin
      check($countones(pwr_groups ^ last_groups) == 1,
            $sformatf("pwr_groups stepped from %b to %b in one cycle", last_groups, pwr_groups));
      if (($countones(pwr_groups) > $countones(last_groups)) == last_step_up && gate_step_now > 0) begin
        check(cycle - last_step_cycle >= gate_step_now,
              $sformatf("group steps %0d cycles apart, GATE_STEP is %0d", cycle - last_step_cycle, gate_step_now));
      end
      last_step_up = $countones(pwr_groups) > $countones(last_groups);
      last_step_cycle = cycle;
      last_groups = pwr_groups;
    end

    if (!pwr_busy && pwr_groups == 0 && pwr_target == 0 && !sb_ready && !hd_valid) idle_run++;
    else idle_run = 0;

    // first sb_ready of a transport block
    if (ready_watch >= 0 && sb_ready) begin
      s = ready_watch;
      ready_watch = -1;
      check($countones(pwr_groups) == sub_groups[s],
            $sformatf("load of transport block %0d starts with pwr_groups %b, G is %0d", s, pwr_groups, sub_groups[s]));
      if (sub_idle_take[s]) begin
        check(cycle - sub_strobe_edge[s] <= sub_start_limit[s],
              $sformatf("transport block %0d: first sb_ready %0d cycles after the descriptor, U(G) is %0d",
                        s, cycle - sub_strobe_edge[s], sub_start_limit[s]));
      end
    end

    // soft-bit transfer at the next edge
    if (sb_valid && sb_ready) begin
      sb_moved = 1;
      sb_accepted++;
      s = sb_queue[0].sub;
      if (s >= 0) begin
        if (sub_beats_accepted[s] == 0 && background_reads && sub_background[s]) budget_notes.push_back(s);
        sub_beats_accepted[s]++;
        if (sb_queue[0].last_of_block) begin
          blocks_loaded++;
          if (first_load_end_ns == 0) first_load_end_ns = $realtime;
        end
      end
    end

    // hard-decision stream
    if (hd_waiting && rst_n) begin
      check(hd_valid === 1'b1, "hd_valid fell before the beat was taken");
      check({hd_last, hd_data} === hd_waiting_beat,
            $sformatf("hd beat changed from %h to %h before it was taken", hd_waiting_beat, {hd_last, hd_data}));
    end
    if (hd_valid && hd_ready) begin
      hd_taken++;
      if (hd_queue.size() == 0) begin
        check(0, $sformatf("unexpected hd beat %h (last %b)", hd_data, hd_last));
      end else begin
        expected = hd_queue.pop_front();
        s = expected.sub;
        sub_hd_seen[s]++;
        if (expected.index == 0 && expected.block == sub_blocks[s] - 1) last_unload_start_ns = $realtime;
        check({hd_last, hd_data} === expected.beat,
              $sformatf("transport block %0d (tag %0d) code block %0d beat %0d: got %b %h, expected %b %h",
                        s, sub_tag[s], expected.block, expected.index, hd_last, hd_data, expected.beat[32], expected.beat[31:0]));
        check(pwr_busy && pwr_target == sub_groups[s] && $countones(pwr_groups) == sub_groups[s] && pwr_miss == sub_miss[s],
              $sformatf("transport block %0d: pwr_ busy %b target %0d groups %b miss %b during unload, expected G %0d miss %b",
                        s, pwr_busy, pwr_target, pwr_groups, pwr_miss, sub_groups[s], sub_miss[s]));
        if (!hd_last) begin
          p = lift_positions(sub_lift[s]);
          if (p < 32) check(hd_data >> p == 0, $sformatf("hd beat sets bits at positions %0d and above", p));
        end else begin
          status_taken++;
          status_held = 0;
          check_status(s, expected.block, hd_data);
          sub_status_seen[s]++;
          if (sub_status_seen[s] == sub_blocks[s]) begin
            sub_done_edge[s] = cycle + 1;
            check(ticks_wanted == 0, "bench: ticks for a pending descriptor still queued when the transport block before it ended");
          end
          if (background_reads && sub_background[s]) last_notes.push_back('{s, expected.block, hd_data, blocks_loaded});
        end
      end
    end
    hd_waiting = hd_valid && !hd_ready;
    hd_waiting_beat = {hd_last, hd_data};
  endfunction

  function automatic void check_status(input int s, input int block, input logic [31:0] status);
    int iterations;
    iterations = status[5:0];
    check(status[11:8] == sub_tag[s][3:0],
          $sformatf("status tag %0d, transport block %0d has tag %0d", status[11:8], s, sub_tag[s]));
    check(status[23:16] == block, $sformatf("status code-block index %0d, expected %0d", status[23:16], block));
    check(status[14:12] == sub_groups[s],
          $sformatf("status G %0d, the slack calculation gives %0d for transport block %0d", status[14:12], sub_groups[s], s));
    check(status[7] == sub_miss[s],
          $sformatf("status miss %b, the slack calculation gives %b for transport block %0d", status[7], sub_miss[s], s));
    check(iterations >= 1 && iterations <= sub_budget[s],
          $sformatf("status iterations %0d, budget I is %0d", iterations, sub_budget[s]));
    check(status[6] || iterations == sub_budget[s],
          $sformatf("status shows %0d iterations without a pass, budget I is %0d", iterations, sub_budget[s]));
    check(status[15] == 0 && status[31:24] == 0, $sformatf("status reserved bits set: %h", status));
  endfunction

  // REGISTER PORT
  bit   reg_lock;
  bit   host_read;
  real  request_raised_ns;
  bit   request_in_reset;                // raised while the core was in reset
  real  ack_seen_ns;
  int   cfg_low_edges;
  int   cfg_high_edges;
  bit   cfg_held;
  bit   cfg_reset_seen;
  bit   cfg_last_ack;
  logic [31:0] cfg_last_rdata;

  task automatic cfg_drive_point();
    @(posedge cfg_clk);
    #(CFG_DRIVE_NS);
  endtask

  task automatic cfg_sample_point();
    @(posedge cfg_clk);
    #(CFG_SAMPLE_NS);
  endtask

  function automatic void raise_request(input bit we, input logic [7:0] addr, input logic [31:0] wdata);
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_req = 1;
    host_read = !we;
    request_raised_ns = $realtime;
    request_in_reset = core_held;
  endfunction

  // called at a drive point with the request raised; returns after cfg_ack is low again
  task automatic complete_request(output logic [31:0] rdata);
    int waited;
    waited = 0;
    #(CFG_SAMPLE_NS - CFG_DRIVE_NS);
    while (cfg_ack !== 1'b1) begin
      cfg_sample_point();
      if (!core_held && rst_n) waited++;
      if (waited > ack_timeout()) abort($sformatf("no cfg_ack for an access to register 0x%02h (cfg_we %b)", cfg_addr, cfg_we));
    end
    ack_seen_ns = $realtime;
    rdata = cfg_rdata;
    cfg_drive_point();
    cfg_req = 0;
    if (idle_noise) begin
      cfg_we = misc_random();
      cfg_addr = misc_random();
      cfg_wdata = misc_random();
    end
    #(CFG_SAMPLE_NS - CFG_DRIVE_NS);
    waited = 0;
    while (cfg_ack !== 1'b0) begin
      cfg_sample_point();
      waited++;
      if (waited > ACK_TIMEOUT) abort("cfg_ack stays high after cfg_req fell");
    end
  endtask

  // One process carries out every access, since each call of a task with timing is expanded in place.
  bit          host_claimed;
  bit          host_pending;
  bit          host_we;
  logic [7:0]  host_addr;
  logic [31:0] host_wdata;
  logic [31:0] host_rdata;

  task automatic register_host();
    logic [31:0] rdata;
    forever begin
      cfg_drive_point();
      if (host_pending && !reg_lock) begin
        reg_lock = 1;
        raise_request(host_we, host_addr, host_wdata);
        complete_request(rdata);
        host_rdata = rdata;
        host_pending = 0;
        reg_lock = 0;
      end
    end
  endtask

  // the request is raised at the next cfg_clk drive point
  task automatic reg_access(input bit we, input logic [7:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    while (host_claimed) @(posedge cfg_clk);
    host_claimed = 1;
    host_we = we;
    host_addr = addr;
    host_wdata = wdata;
    host_pending = 1;
    while (host_pending) @(posedge cfg_clk);
    rdata = host_rdata;
    host_claimed = 0;
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] value);
    logic [31:0] unused;
    reg_access(1, addr, value, unused);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] value);
    reg_access(0, addr, 32'h0, value);
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] got;
    reg_read(addr, got);
    check((got & mask) === (value & mask),
          $sformatf("register 0x%02h (%s) reads %h, expected %h under mask %h", addr, what, got, value, mask));
  endtask

  // register-port checks at every cfg_clk sample point
  task automatic cfg_monitor();
    forever begin
      @(posedge cfg_clk);
      #(CFG_DRIVE_NS / 2);
      if (!cfg_rst_n) begin
        cfg_low_edges++;
        cfg_high_edges = 0;
        if (cfg_low_edges >= 2) cfg_held = 1;
      end else begin
        cfg_low_edges = 0;
        cfg_high_edges++;
        if (cfg_held && cfg_high_edges >= 3) cfg_held = 0;
      end
      #(CFG_SAMPLE_NS - CFG_DRIVE_NS / 2);
      if (cfg_held) begin
        cfg_reset_seen = 1;
        check(cfg_ack === 1'b0, "cfg_ack high while the register port is in reset");
      end else if (cfg_rst_n && cfg_reset_seen) begin
        check(!$isunknown(cfg_ack), "cfg_ack unknown");
        if (cfg_ack && !cfg_last_ack) begin
          check(cfg_req === 1'b1, "cfg_ack rose without a request");
          check(!(core_held && request_raised_ns > core_held_since_ns),
                "register access acknowledged while the core is in reset");
        end
        if (!cfg_ack && cfg_last_ack) check(cfg_req === 1'b0, "cfg_ack fell while cfg_req was high");
        if (cfg_ack && cfg_last_ack && host_read) check(cfg_rdata === cfg_last_rdata, "cfg_rdata changed while cfg_ack was high");
      end
      cfg_last_ack = cfg_ack;
      cfg_last_rdata = cfg_rdata;
    end
  endtask

  // SHIFT TABLE AND CONFIGURATION
  task automatic table_write_run(input int first, input int last);
    reg_write(REG_TABLE_ADDR, first);
    for (int w = first; w <= last; w++) begin
      reg_write(REG_TABLE_LO, table_words[w][31:0]);
      reg_write(REG_TABLE_HI, table_words[w][38:32]);
      table_loaded[w] = 1;
    end
  endtask

  // only the words of the set indices that the case uses, since each write costs a register access
  task automatic load_table_for_case();
    bit needed [TABLE_WORDS];
    int first;
    int words;
    for (int w = 0; w < TABLE_WORDS; w++) needed[w] = 0;
    for (int t = 0; t < case_tbs; t++) begin
      for (int n = 0; n < graph_edges(case_graph[t]); n++) begin
        needed[3 * (graph_first_entry(case_graph[t]) + n) + lift_set(case_lift[t]) / 3] = 1;
      end
    end
    words = 0;
    first = -1;
    for (int w = 0; w <= TABLE_WORDS; w++) begin
      if (w < TABLE_WORDS && needed[w] && !table_loaded[w]) begin
        if (first < 0) first = w;
        words++;
      end else if (first >= 0) begin
        table_write_run(first, w - 1);
        first = -1;
      end
    end
    if (words > 0) $display("TABLE %0d words written", words);
  endtask

  function automatic logic [31:0] register_mask(input logic [7:0] addr);
    case (addr)
      REG_ITER:        return 32'h0000_1F1F;
      REG_GATE_STEP:   return 32'h0000_00FF;
      REG_ALLOW:       return 32'h0000_00FF;
      REG_FIXED:       return 32'h0000_0FFF;
      REG_SWITCH:      return 32'h0000_FFFF;
      REG_FORCE:       return 32'h0000_0007;
      REG_START_BG1:   return 32'h0000_0FFF;
      REG_START_BG2:   return 32'h0000_0FFF;
      REG_TABLE_ADDR:  return 32'h0000_07FF;
      REG_TABLE_LO:    return 32'hFFFF_FFFF;
      REG_TABLE_HI:    return 32'h0000_007F;
      default: begin
        if (addr >= 8'h10 && addr <= 8'h13) return 32'h0000_FFFF;
        if (addr >= 8'h18 && addr <= 8'h1F) return 32'h0000_FFFF;
        return 32'h0;
      end
    endcase
  endfunction

  task automatic read_slack_registers();
    logic [31:0] value [32];
    for (int a = REG_ITER; a < 8'h20; a++) begin
      if (register_mask(a) != 0) reg_read(a, value[a]);
    end
    shadow_iter = value[REG_ITER][12:0];
    shadow_gate_step = value[REG_GATE_STEP][7:0];
    shadow_allow = value[REG_ALLOW][7:0];
    shadow_fixed = value[REG_FIXED][11:0];
    shadow_switch = value[REG_SWITCH][15:0];
    shadow_force = value[REG_FORCE][2:0];
    shadow_start[0] = value[REG_START_BG1][11:0];
    shadow_start[1] = value[REG_START_BG2][11:0];
    for (int g = 1; g <= 4; g++) begin
      shadow_cycle_time[g] = value[REG_CYCLE_TIME1 + g - 1][15:0];
      shadow_work[0][g] = value[REG_WORK_BG1_S1 + g - 1][15:0];
      shadow_work[1][g] = value[REG_WORK_BG2_S1 + g - 1][15:0];
    end
    gate_step_now = shadow_gate_step;
    $display("SLACK ITER %h GATE_STEP %0d ALLOW %0d FIXED %0d SWITCH %0d FORCE %0d START %0d %0d CYCLE_TIME %0d %0d %0d %0d",
             shadow_iter, shadow_gate_step, shadow_allow, shadow_fixed, shadow_switch, shadow_force,
             shadow_start[0], shadow_start[1], shadow_cycle_time[1], shadow_cycle_time[2], shadow_cycle_time[3], shadow_cycle_time[4]);
    $display("SLACK WORK_BG1 %0d %0d %0d %0d WORK_BG2 %0d %0d %0d %0d",
             shadow_work[0][1], shadow_work[0][2], shadow_work[0][3], shadow_work[0][4],
             shadow_work[1][1], shadow_work[1][2], shadow_work[1][3], shadow_work[1][4]);
    check(iter_max() >= 1, "ITER.max is 0, the interface gives no budget for it");
  endtask

  task automatic apply_case_registers();
    logic [7:0]  addr;
    logic [31:0] value;
    for (int i = 0; i < case_cfg_count; i++) begin
      addr = cfg_words[i][39:32];
      value = cfg_words[i][31:0];
      reg_write(addr, value);
    end
    for (int i = 0; i < case_cfg_count; i++) begin
      addr = cfg_words[i][39:32];
      if (register_mask(addr) != 0 && addr != REG_TABLE_ADDR && addr != REG_TABLE_HI) begin
        value = cfg_words[i][31:0];
        for (int j = i + 1; j < case_cfg_count; j++) begin
          if (cfg_words[j][39:32] == addr) value = cfg_words[j][31:0];
        end
        reg_expect(addr, register_mask(addr), value, "written by the case");
      end
    end
    read_slack_registers();
  endtask

  // SCENARIO SERVICES
  // Submissions and case set-up run in processes of their own and are requested by the tests,
  // since every call of a task with timing is expanded in place and the bench would not compile
  // in reasonable time otherwise.
  bit    submit_claimed;
  bit    submit_pending;
  int    submit_args [7];
  int    submit_result;
  bit    prepare_pending;
  string prepare_name;

  task automatic submission_service();
    int s;
    forever begin
      wait (submit_pending);
      carry_out_submission(submit_args[0], submit_args[1], submit_args[2], submit_args[3],
                           submit_args[4], submit_args[5], submit_args[6], s);
      submit_result = s;
      submit_pending = 0;
    end
  endtask

  task automatic submit(input int t, input int tag, input bit idle_take, input int when,
                        input int ticks, input bit feed, input bit expect_out, output int s);
    wait (!submit_claimed);
    submit_claimed = 1;
    submit_args = '{t, tag, idle_take, when, ticks, feed, expect_out};
    submit_pending = 1;
    wait (!submit_pending);
    s = submit_result;
    submit_claimed = 0;
  endtask

  task automatic case_service();
    forever begin
      wait (prepare_pending);
      load_case(prepare_name);
      load_table_for_case();
      apply_case_registers();
      prepare_pending = 0;
    end
  endtask

  task automatic prepare_case(input string name);
    prepare_name = name;
    prepare_pending = 1;
    wait (!prepare_pending);
  endtask

  // SCENARIO HELPERS
  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic core_reset(input int low_cycles);
    @(posedge clk);
    reset_hold = low_cycles;
    core_resets++;
    while (!core_held) @(posedge clk);
  endtask

  // waits until the drive point of the first cycle after a core reset has passed
  task automatic wait_core_release();
    int waited;
    waited = 0;
    while (core_held) begin
      @(posedge clk);
      waited++;
      if (waited > 10000) abort("core reset does not end");
    end
  endtask

  function automatic void push_gap(input int cycles);
    sb_entry_t entry;
    entry = '{ENTRY_GAP, 0, 4'h0, -1, 0, 0};
    repeat (cycles) sb_queue.push_back(entry);
  endfunction

  function automatic void push_block_beats(input int t, input int tag, input int s, input int block, input int from, input int to);
    sb_entry_t entry;
    for (int j = from; j <= to; j++) begin
      entry.index = case_sb_base[t] + block * case_sb_per_block[t] + j;
      entry.first = j == 0;
      entry.tag = tag;
      entry.sub = s;
      entry.block = block;
      entry.last_of_block = j == case_sb_per_block[t] - 1;
      sb_queue.push_back(entry);
    end
  endfunction

  function automatic void push_random_beats(input int count, input int tag, input bit first);
    sb_entry_t entry;
    for (int j = 0; j < count; j++) begin
      entry = '{ENTRY_RANDOM, first && j == 0, tag[3:0], -1, 0, 0};
      sb_queue.push_back(entry);
    end
  endfunction

  function automatic void push_transport_block(input int t, input int tag, input int s);
    push_gap(2);
    for (int b = 0; b < case_blocks[t]; b++) begin
      push_block_beats(t, tag, s, b, 0, case_sb_per_block[t] - 1);
    end
  endfunction

  function automatic void expect_transport_block(input int t, input int tag, input int s);
    hd_entry_t entry;
    for (int b = 0; b < case_blocks[t]; b++) begin
      for (int j = 0; j < case_hd_per_block[t]; j++) begin
        entry.beat = hd_words[case_hd_base[t] + b * case_hd_per_block[t] + j][32:0];
        if (entry.beat[32]) entry.beat[11:8] = tag;
        entry.sub = s;
        entry.block = b;
        entry.index = j;
        hd_queue.push_back(entry);
      end
    end
  endfunction

  // creates a submission and strobes its descriptor; ticks are sent while it is pending and added to its deadline
  task automatic carry_out_submission(input int t, input int tag, input bit idle_take, input int when,
                                      input int ticks, input bit feed, input bit expect_out, output int s);
    longint deadline;
    bit take_tick;
    int waited;
    if (sub_count >= MAX_SUBMISSIONS) abort("too many submissions");
    s = sub_count++;
    sub_tb[s] = t;
    sub_tag[s] = tag;
    sub_graph[s] = case_graph[t];
    sub_lift[s] = case_lift[t];
    sub_blocks[s] = case_blocks[t];
    sub_idle_take[s] = idle_take;
    sub_status_seen[s] = 0;
    sub_beats_accepted[s] = 0;
    sub_hd_seen[s] = 0;
    sub_done_edge[s] = 0;
    sub_background[s] = expect_out;
    slack_choice(case_graph[t], case_lift[t], case_blocks[t], case_deadline[t], sub_groups[s], sub_budget[s], sub_miss[s]);
    sub_need[s] = need_cycles(case_graph[t], case_lift[t], case_blocks[t], sub_groups[s], sub_budget[s]);
    sub_avail[s] = avail_cycles(case_deadline[t], sub_groups[s]);
    sub_start_limit[s] = start_cycles(case_graph[t], sub_groups[s]);
    $display("SUBMIT %0d: case %s block %0d tag %0d BG%0d Z=%0d B=%0d T=%0d ticks %0d: G %0d I %0d miss %b need %0d",
             s, case_name, t, tag, case_graph[t] + 1, case_lift[t], case_blocks[t], case_deadline[t], ticks,
             sub_groups[s], sub_budget[s], sub_miss[s], sub_need[s]);

    // A tick in the cycle that takes the descriptor counts in T, so the strobe carries one tick
    // more and T is the case's deadline.
    take_tick = (idle_take && strobe_ticked) || (!idle_take && busy_gap_ticks > 0);
    deadline = longint'(case_deadline[t]) + ticks + take_tick;
    if (case_deadline[t] == 0 && ticks > 1) deadline = ticks / 2;
    if (deadline > 20'hFFFFF) abort("deadline plus ticks exceeds 20 bits");

    if (feed) push_transport_block(t, tag, s);
    if (expect_out) expect_transport_block(t, tag, s);

    strobe_tag = tag;
    strobe_graph = case_graph[t];
    strobe_blocks = case_blocks[t];
    strobe_lift = case_lift[t];
    strobe_deadline = deadline;
    strobe_when = when;
    strobe_request = 1;
    waited = 0;
    while (strobe_request) begin
      @(posedge clk);
      waited++;
      if (waited > 100000) abort("descriptor strobe never sent");
    end
    sub_strobe_edge[s] = strobe_edge;
    if (feed && idle_take) ready_watch = s;
    ticks_wanted += ticks;
  endtask

  // strobes a descriptor that the engine must not take as a transport block
  task automatic strobe_raw(input int tag, input int graph, input int blocks, input int lift, input int deadline,
                            input int when = 0);
    int waited;
    strobe_tag = tag;
    strobe_graph = graph;
    strobe_blocks = blocks;
    strobe_lift = lift;
    strobe_deadline = deadline;
    strobe_when = when;
    strobe_request = 1;
    waited = 0;
    while (strobe_request) begin
      @(posedge clk);
      waited++;
      if (waited > 100000) abort("descriptor strobe never sent");
    end
  endtask

  function automatic longint wait_limit(input int s);
    longint total;
    total = 0;
    for (int i = 0; i < sub_count; i++) begin
      if (sub_status_seen[i] < sub_blocks[i]) total += sub_need[i];
    end
    return 4 * total + 20000;
  endfunction

  function automatic int unused_tag();
    bit used [16];
    int tag;
    foreach (used[i]) used[i] = 0;
    for (int t = 0; t < case_tbs; t++) used[case_tag[t]] = 1;
    tag = 15;
    while (tag > 0 && used[tag]) tag--;
    return tag;
  endfunction

  task automatic wait_started(input int s);
    longint waited;
    longint limit;
    waited = 0;
    limit = wait_limit(s);
    while (sub_beats_accepted[s] == 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit && sub_beats_accepted[s] == 0) abort($sformatf("transport block %0d never starts its load", s));
    end
  endtask

  task automatic wait_loaded(input int s);
    longint waited;
    longint limit;
    waited = 0;
    limit = wait_limit(s);
    while (sub_beats_accepted[s] < sub_blocks[s] * case_sb_per_block[sub_tb[s]]) begin
      @(posedge clk);
      waited++;
      if (waited > limit && sub_beats_accepted[s] < sub_blocks[s] * case_sb_per_block[sub_tb[s]]) abort($sformatf("transport block %0d: load stops after %0d beats", s, sub_beats_accepted[s]));
    end
  endtask

  task automatic wait_done(input int s);
    longint waited;
    longint limit;
    waited = 0;
    limit = wait_limit(s);
    while (sub_status_seen[s] < sub_blocks[s]) begin
      @(posedge clk);
      waited++;
      if (waited > limit && sub_status_seen[s] < sub_blocks[s]) begin
        abort($sformatf("transport block %0d: %0d of %0d code blocks finished, %0d beats loaded, %0d hd beats",
                        s, sub_status_seen[s], sub_blocks[s], sub_beats_accepted[s], sub_hd_seen[s]));
      end
    end
    // a transport block not flagged as a miss fits its deadline
    if (check_need && sub_idle_take[s] && hd_stall_percent == 0 && sb_gap_percent == 0 && !sub_miss[s]) begin
      check(sub_done_edge[s] - sub_strobe_edge[s] <= sub_avail[s],
            $sformatf("transport block %0d ends %0d cycles after its descriptor, its deadline allows %0d",
                      s, sub_done_edge[s] - sub_strobe_edge[s], sub_avail[s]));
      if (sub_done_edge[s] - sub_strobe_edge[s] > sub_need[s]) begin
        $display("NOTE transport block %0d ends %0d cycles after its descriptor, need(G, I) is %0d",
                 s, sub_done_edge[s] - sub_strobe_edge[s], sub_need[s]);
      end
    end
  endtask

  task automatic wait_idle();
    int waited;
    waited = 0;
    while (hd_queue.size() > 0 || idle_run < 4 || last_notes.size() > 0 || budget_notes.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > 400000) abort($sformatf("engine does not become idle (%0d hd beats outstanding)", hd_queue.size()));
    end
    check(ticks_wanted == 0, "ticks still queued at idle");
  endtask

  // a submission not yet taken follows the slack registers as they read now
  task automatic recompute_submission(input int s);
    int t;
    int budget;
    t = sub_tb[s];
    budget = sub_budget[s];
    slack_choice(case_graph[t], case_lift[t], case_blocks[t], case_deadline[t], sub_groups[s], sub_budget[s], sub_miss[s]);
    sub_need[s] = need_cycles(case_graph[t], case_lift[t], case_blocks[t], sub_groups[s], sub_budget[s]);
    sub_avail[s] = avail_cycles(case_deadline[t], sub_groups[s]);
    sub_start_limit[s] = start_cycles(case_graph[t], sub_groups[s]);
    if (sub_budget[s] != budget) abort($sformatf("bench: new registers change the budget of transport block %0d", s));
    foreach (hd_queue[i]) begin
      if (hd_queue[i].sub == s && hd_queue[i].beat[32]) begin
        hd_queue[i].beat[14:12] = sub_groups[s];
        hd_queue[i].beat[7] = sub_miss[s];
      end
    end
    $display("RECOMPUTE %0d: G %0d I %0d miss %b need %0d", s, sub_groups[s], sub_budget[s], sub_miss[s], sub_need[s]);
  endtask

  // clk cycles from the raise of the last request to its acknowledge
  function automatic int access_cycles();
    return $rtoi((ack_seen_ns - request_raised_ns) / period_ns);
  endfunction

  // four cfg_clk cycles and three clk cycles, as seen at the sample point after the edge
  function automatic int access_limit();
    return $rtoi($ceil((4 * CFG_PERIOD_NS + CFG_SAMPLE_NS) / period_ns)) + 3;
  endfunction

  // runs transport blocks first..last of the case; pending ones are strobed while the previous one loads
  task automatic run_blocks(input int first, input int last, input bit pending);
    int s;
    int previous;
    previous = -1;
    for (int t = first; t <= last; t++) begin
      if (!pending || previous < 0) begin
        wait_idle();
        submit(t, case_tag[t], 1, 0, 0, 1, 1, s);
      end else begin
        wait_started(previous);
        check(sub_status_seen[previous] < sub_blocks[previous], "bench: previous transport block ended before the next descriptor");
        submit(t, case_tag[t], 0, 0, 1 + misc_random() % 12, 1, 1, s);
      end
      previous = s;
    end
    wait_done(previous);
    wait_idle();
  endtask

  task automatic run_case(input string name, input bit pending);
    prepare_case(name);
    run_blocks(0, case_tbs - 1, pending);
  endtask

  // returns every register to its reset value between cases
  task automatic next_case_reset();
    wait_idle();
    core_reset(4);
    wait_core_release();
    wait_cycles(2);
  endtask

  // BACKGROUND REGISTER CHECKS
  task automatic background_checker();
    block_note_t note;
    logic [31:0] last_iter;
    logic [31:0] last_cycles;
    logic [31:0] budget;
    logic [31:0] status;
    int s;
    int iterations;
    int p;
    int d;
    longint model;
    int per_iteration;
    forever begin
      @(posedge clk);
      if (budget_notes.size() > 0) begin
        s = budget_notes[0];
        reg_read(REG_LAST_BUDGET, budget);
        reg_read(REG_STATUS, status);
        check(budget[4:0] == sub_budget[s] && budget[10:8] == sub_groups[s],
              $sformatf("LAST_BUDGET %h for transport block %0d, expected I %0d G %0d", budget, s, sub_budget[s], sub_groups[s]));
        check(status[0] && status[8:6] == sub_groups[s] && status[9] == sub_miss[s] && status[5:2] == pwr_groups,
              $sformatf("STATUS %h during the load of transport block %0d (G %0d miss %b, pwr_groups %b)",
                        status, s, sub_groups[s], sub_miss[s], pwr_groups));
        void'(budget_notes.pop_front());
      end
      if (last_notes.size() > 0) begin
        note = last_notes[0];
        s = note.sub;
        reg_read(REG_LAST_ITER, last_iter);
        reg_read(REG_LAST_CYCLES, last_cycles);
        void'(last_notes.pop_front());
        if (blocks_loaded == note.loaded) begin
          iterations = note.status[5:0];
          check(last_iter[6:0] == note.status[6:0],
                $sformatf("LAST_ITER %h, the status beat of transport block %0d code block %0d shows %h",
                          last_iter, s, note.block, note.status[6:0]));
          p = lift_positions(sub_lift[s]);
          d = sub_lift[s] / p;
          model = longint'(iterations) * (longint'(d) * shadow_work[sub_graph[s]][passes(p, sub_groups[s])]
                  + longint'(graph_layers(sub_graph[s])) * shadow_allow) + shadow_fixed;
          per_iteration = iterations > 0 ? (last_cycles[23:0] + iterations - 1) / iterations : 0;
          $display("BLOCK %0d.%0d: BG%0d Z=%0d G=%0d iterations %0d passed %b, %0d cycles, %0d an iteration, cycle model %0d",
                   s, note.block, sub_graph[s] + 1, sub_lift[s], sub_groups[s], iterations, note.status[6],
                   last_cycles[23:0], per_iteration, model);
          if (last_cycles[23:0] > model) begin
            $display("NOTE decode of %0d cycles exceeds the cycle model's %0d for %0d iterations",
                     last_cycles[23:0], model, iterations);
          end
          if (sub_graph[s] == 0 && sub_lift[s] == 384 && sub_groups[s] == 4) begin
            workload_blocks++;
            if (per_iteration > worst_iteration_cycles) worst_iteration_cycles = per_iteration;
          end
        end
      end
    end
  endtask

  // TESTS
  // One case of the long regression, named on the command line with its vector folder.
  task automatic test_case();
    string name;
    if (!$value$plusargs("case=%s", name)) abort("the case test needs +case=NAME");
    run_case(name, 1);
  endtask

  task automatic test_workload();
    real idle_from;
    hd_stall_percent = 20;
    sb_gap_percent = 0;
    idle_noise = 0;
    run_case("workload", 1);
    if (workload_blocks == 0) check(0, "the workload decoded no BG1 Z=384 code block at four groups");
    $display("FIGURE iteration_cycles %0d", worst_iteration_cycles);
    $display("FIGURE power_from_ns %0d", longint'(first_load_end_ns));
    $display("FIGURE power_to_ns %0d", longint'(last_unload_start_ns));
    wait_cycles(200);
    idle_from = $realtime;
    wait_cycles(2000);
    $display("FIGURE idle_from_ns %0d", longint'(idle_from));
    $display("FIGURE idle_to_ns %0d", longint'($realtime));
  endtask

  task automatic test_groups();
    string cases [3] = '{"groups", "groups2", "groups3"};
    hd_stall_percent = 30;
    sb_gap_percent = 20;
    foreach (cases[i]) begin
      if (i > 0) next_case_reset();
      run_case(cases[i], i % 2);
    end
  endtask

  task automatic test_small();
    int s0;
    int s1;
    int s2;
    hd_stall_percent = 50;
    sb_gap_percent = 30;
    status_hold_cycles = 40;
    prepare_case("small");
    if (case_tbs < 5) abort("case small needs five transport blocks");
    if (shadow_force != 0) abort("case small must leave FORCE at 0");

    // FORCE written while one transport block runs and the next is pending: the running one
    // keeps its setting, the pending one is calculated with the new value when it is taken
    submit(0, case_tag[0], 1, STROBE_NEXT, 0, 1, 1, s0);
    wait_started(s0);
    submit(1, case_tag[1], 0, STROBE_NEXT, 1 + misc_random() % 12, 1, 1, s1);
    reg_write(REG_FORCE, 3);
    check(sub_status_seen[s0] == 0, "bench: the first transport block ended before FORCE was written");
    read_slack_registers();
    recompute_submission(s1);
    wait_started(s1);
    submit(2, case_tag[2], 0, STROBE_NEXT, 1 + misc_random() % 12, 1, 1, s2);
    reg_write(REG_FORCE, 0);
    check(sub_status_seen[s1] == 0, "bench: the second transport block ended before FORCE was cleared");
    read_slack_registers();
    recompute_submission(s2);
    wait_done(s2);
    check(sub_groups[s0] != 3 && sub_groups[s1] == 3 && sub_groups[s2] != 3,
          $sformatf("bench: FORCE did not separate the settings (G %0d %0d %0d)", sub_groups[s0], sub_groups[s1], sub_groups[s2]));
    run_blocks(3, case_tbs - 1, 1);
    check(status_holds >= case_tbs, $sformatf("bench: only %0d status beats held", status_holds));
  endtask

  task automatic test_slack();
    string cases [2] = '{"slack", "slack_force"};
    logic [31:0] value;
    int misses;
    int overruns;
    int s;
    int s_next;
    int tm;
    int g;
    int budget;
    bit miss;
    int read_cycles;
    int other_cycles;
    int held_cycles;
    hd_stall_percent = 0;
    sb_gap_percent = 0;
    check_need = 1;
    foreach (cases[i]) begin
      if (i > 0) next_case_reset();
      prepare_case(cases[i]);
      misses = 0;
      overruns = 0;
      // a tick in the cycle of the strobe is not counted and one in the next, which takes the
      // descriptor, is; most of these deadlines lie on a fit boundary
      for (int t = 0; t < case_tbs; t++) begin
        strobe_ticked = 1;
        run_blocks(t, t, 0);
        misses += sub_miss[sub_count - 1];
      end
      // pending descriptors count their deadline down by the ticks they see, the one in the
      // cycle in which they are taken included
      for (int t = 0; t + 1 < case_tbs; t += 2) begin
        busy_gap_ticks = 1;
        gap_busy_seen = 0;
        run_blocks(t, t + 1, 1);
        check(busy_gap_ticks == 0, "bench: no tick in the cycle that takes the pending descriptor");
        misses += sub_miss[sub_count - 2] + sub_miss[sub_count - 1];
      end

      // a miss decided while a strobe arrives in every cycle, and register accesses while the
      // calculation runs
      if (i == 0) begin
        tm = -1;
        for (int t = 0; t + 1 < case_tbs && tm < 0; t++) begin
          slack_choice(case_graph[t], case_lift[t], case_blocks[t], case_deadline[t], g, budget, miss);
          if (miss) tm = t;
        end
        if (tm < 0) abort("case slack needs a miss followed by another transport block");
        wait_idle();
        submit(tm, case_tag[tm], 1, STROBE_NEXT, 0, 1, 1, s);
        submit(tm + 1, case_tag[tm + 1], 0, STROBE_NEXT, 0, 1, 1, s_next);
        burst_count = 0;
        burst_active = 1;
        reg_read(REG_ALLOW, value);
        read_cycles = access_cycles();
        reg_write(REG_TABLE_LO, 32'h0F0F_3C3C);
        other_cycles = access_cycles();
        check(cycle - sub_strobe_edge[s] < 150, "bench: the calculation may be over before the held write");
        reg_write(REG_ALLOW, value);
        held_cycles = access_cycles();
        $display("ACCESS cycles during the calculation: read %0d, other write %0d, held write %0d",
                 read_cycles, other_cycles, held_cycles);
        check(read_cycles <= access_limit() && other_cycles <= access_limit(),
              $sformatf("accesses during the calculation took %0d and %0d clk cycles", read_cycles, other_cycles));
        check(held_cycles > access_limit() && held_cycles <= access_limit() + CALCULATION_CYCLES,
              $sformatf("write of ALLOW during the calculation acknowledged after %0d clk cycles", held_cycles));
        while (burst_active) @(posedge clk);
        wait_done(s);
        wait_done(s_next);
        misses += sub_miss[s] + sub_miss[s_next];
        overruns = burst_count > 255 ? 255 : burst_count;
        check(sub_miss[s] && burst_count > 100, "bench: no miss during the burst of strobes");
        reg_expect(REG_ERRORS, 32'h0000_0001, 32'h1, "ERRORS.overrun after the burst");
      end
      reg_expect(REG_COUNTS, 32'h0000_FFFF, (misses << 8) | overruns, "COUNTS");
      reg_expect(REG_ERRORS, 32'h0000_0008, misses > 0 ? 32'h8 : 32'h0, "ERRORS.miss");
      if (misses > 0) begin
        reg_write(REG_ERRORS, 32'h0000_0008);
        reg_expect(REG_ERRORS, 32'h0000_0008, 32'h0, "ERRORS.miss after clear");
      end
      reg_read(REG_STATUS, value);
      check(value[9] == sub_miss[sub_count - 1] && value[0] == 0,
            $sformatf("STATUS %h after the last transport block, its miss is %b", value, sub_miss[sub_count - 1]));
    end
  endtask

  task automatic test_descriptors();
    int s0;
    int s1;
    int s2;
    int spare;
    int order [3];
    longint longest;
    logic [31:0] value;
    hd_stall_percent = 20;
    sb_gap_percent = 10;
    prepare_case("descriptors");
    if (case_tbs < 3) abort("case descriptors needs three transport blocks");
    spare = unused_tag();

    // the longest transport block stays busy while the overruns are sent
    order[0] = 0;
    longest = 0;
    for (int t = 0; t < case_tbs; t++) begin
      if (need_cycles(case_graph[t], case_lift[t], case_blocks[t], 1, iter_max()) > longest) begin
        longest = need_cycles(case_graph[t], case_lift[t], case_blocks[t], 1, iter_max());
        order[0] = t;
      end
    end
    order[1] = (order[0] + 1) % case_tbs;
    order[2] = (order[0] + 2) % case_tbs;

    // malformed while idle, every lifting size outside the table among them
    strobe_raw(spare, 0, 0, 384, 5000);
    strobe_raw(spare, 1, 1, 100, 5000);
    strobe_raw(spare, 0, 1, 0, 5000);
    for (int z = 0; z < 512; z++) begin
      if (lift_set(z) < 0) begin
        strobe_raw(spare, z % 2, 1 + z % 255, z, 5000);
        wait_cycles(1);
      end
    end
    wait_cycles(40);
    check(idle_run > 30, "a malformed descriptor started the engine");
    reg_expect(REG_ERRORS, 32'hF, 32'h2, "ERRORS after malformed descriptors");
    reg_expect(REG_STATUS, 32'h3, 32'h0, "STATUS after malformed descriptors");
    reg_write(REG_ERRORS, 32'h0000_0001);
    reg_expect(REG_ERRORS, 32'hF, 32'h2, "ERRORS after clearing another bit");
    reg_write(REG_ERRORS, 32'h0000_0002);
    reg_expect(REG_ERRORS, 32'hF, 32'h0, "ERRORS after clear");

    // first block busy; ticks while it runs with nothing pending change nothing
    submit(order[0], case_tag[order[0]], 1, 0, 0, 1, 1, s0);
    wait_started(s0);
    ticks_wanted += 8;
    while (ticks_wanted > 0) @(posedge clk);

    // malformed while busy, then a pending descriptor with its own ticks
    strobe_raw(spare, 0, 0, 384, 5000);
    submit(order[1], case_tag[order[1]], 0, 0, 1 + misc_random() % 12, 1, 1, s1);
    reg_expect(REG_STATUS, 32'h3, 32'h3, "STATUS with one descriptor pending");

    // overruns, and a malformed strobe while one is pending
    for (int i = 0; i < 3; i++) begin
      strobe_raw(spare, 1, 1, 10, 5000);
      wait_cycles(1);
    end
    reg_expect(REG_COUNTS, 32'hFF, 32'h3, "COUNTS.overruns after three overruns");
    reg_expect(REG_ERRORS, 32'h3, 32'h3, "ERRORS after overruns");
    strobe_raw(spare, 1, 0, 10, 5000);
    reg_expect(REG_COUNTS, 32'hFF, 32'h3, "COUNTS.overruns after a malformed strobe while pending");
    for (int i = 0; i < 260; i++) begin
      strobe_raw(spare, 1, 1, 10, 5000);
      wait_cycles(1);
    end
    check(sub_status_seen[s0] == 0, "bench: the first transport block ended before the overruns were sent");
    reg_expect(REG_COUNTS, 32'hFF, 32'hFF, "COUNTS.overruns saturates at 255");
    reg_expect(REG_STATUS, 32'h3, 32'h3, "STATUS keeps the first pending descriptor");

    wait_done(s0);
    wait_done(s1);
    wait_idle();
    reg_write(REG_ERRORS, 32'hF);
    reg_expect(REG_ERRORS, 32'hF, 32'h0, "ERRORS after clearing all");
    reg_expect(REG_COUNTS, 32'hFF, 32'hFF, "COUNTS.overruns after clearing ERRORS");

    // a strobe in the cycle rst_n falls is lost with the reset, strobes during core reset are
    // ignored, and a strobe in the first cycle after it is taken
    strobe_tag = spare;
    strobe_graph = 1;
    strobe_blocks = 1;
    strobe_lift = 10;
    strobe_deadline = 5000;
    strobe_when = STROBE_RESET_FALL;
    strobe_request = 1;
    core_reset(6);
    check(!strobe_request, "bench: no strobe in the cycle rst_n fell");
    strobe_raw(spare, 1, 1, 10, 5000);
    strobe_raw(spare, 1, 0, 10, 5000);
    strobe_raw(spare, 1, 1, 10, 5000, STROBE_RESET_LAST);
    hd_force = 1;
    submit(order[2], case_tag[order[2]], 1, STROBE_AFTER_RESET, 0, 1, 1, s2);
    hd_force = -1;
    reg_expect(REG_COUNTS, 32'hFFFF, 32'h0, "COUNTS after core reset");
    reg_expect(REG_STATUS, 32'h3, 32'h1, "STATUS after a descriptor in the first cycle after core reset");

    // a strobe in the cycle in which the pending descriptor is taken becomes the next pending one
    submit(order[1], case_tag[order[1]], 0, STROBE_NEXT, 0, 1, 1, s0);
    submit(order[0], case_tag[order[0]], 0, STROBE_BUSY_GAP, 0, 1, 1, s1);
    check(sub_status_seen[s2] == sub_blocks[s2] && sub_status_seen[s0] == 0,
          "bench: the strobe in the gap of pwr_busy did not follow the first transport block");
    reg_expect(REG_STATUS, 32'h3, 32'h3, "STATUS after a strobe in the cycle that takes the pending descriptor");
    reg_expect(REG_COUNTS, 32'hFF, 32'h0, "COUNTS.overruns after a strobe in the cycle that takes the pending descriptor");
    wait_done(s2);
    wait_done(s0);
    wait_done(s1);
    wait_idle();
    reg_expect(REG_ERRORS, 32'hF, (sub_miss[s2] | sub_miss[s0] | sub_miss[s1]) ? 32'h8 : 32'h0,
               "ERRORS after the decodes that follow core reset");
    reg_expect(REG_COUNTS, 32'hFF, 32'h0, "COUNTS.overruns after the reset");
  endtask

  // core reset alone in load, decode and unload, with every clk port used in the first cycle after it
  task automatic reset_and_resubmit(input int t, output int s);
    bit read_done;
    int spare;
    read_done = 0;
    spare = unused_tag();
    core_reset(12 + misc_random() % 4);
    sb_flush = 1;
    hd_queue.delete();
    hd_waiting = 0;
    ready_watch = -1;
    fork
      begin
        reg_expect(REG_ERRORS, 32'hF, 32'h0, "ERRORS read during core reset");
        reg_expect(REG_LAST_ITER, 32'hFFFF_FFFF, 32'h0, "LAST_ITER after core reset");
        read_done = 1;
      end
    join_none
    @(posedge clk);
    strobe_raw(spare, 1, 1, 10, 5000);
    strobe_raw(spare, 1, 1, 10, 5000, 2);
    hd_force = 1;
    submit(t, case_tag[t], 1, STROBE_AFTER_RESET, 0, 1, 1, s);
    hd_force = -1;
    while (!read_done) @(posedge clk);
    reg_expect(REG_ID, 32'hFFFF_FFFF, ENGINE_ID, "ID after core reset");
    reg_expect(REG_STATUS, 32'h3, 32'h1, "STATUS after core reset and a new descriptor");
  endtask

  task automatic test_core_reset();
    int s;
    int s_next;
    int half;
    int hd_before;
    hd_stall_percent = 30;
    sb_gap_percent = 10;
    background_reads = 0;
    prepare_case("resets");
    if (case_tbs < 3) abort("case resets needs three transport blocks");
    if (case_cfg_count != 0) abort("case resets must leave the registers at their reset values");

    // ERRORS.descriptor set before the reset must read 0 after it
    strobe_raw(0, 0, 0, 384, 100);

    // mid-load
    submit(0, case_tag[0], 1, 0, 0, 1, 1, s);
    half = case_sb_per_block[0] / 2;
    while (sub_beats_accepted[s] < half) @(posedge clk);
    reset_and_resubmit(0, s);
    wait_done(s);

    // mid-decode, with a pending descriptor that the reset must drop
    wait_idle();
    submit(1, case_tag[1], 1, 0, 0, 1, 1, s);
    wait_loaded(s);
    hd_before = sub_hd_seen[s];
    submit(2, case_tag[2], 0, 0, 0, 1, 1, s_next);
    wait_cycles(20);
    check(sub_hd_seen[s] == hd_before, "bench: decode ended before the core reset");
    reset_and_resubmit(1, s);
    wait_done(s);

    // mid-unload, with a beat waiting on hd_ready
    wait_idle();
    submit(2, case_tag[2], 1, 0, 0, 1, 1, s);
    while (sub_hd_seen[s] < 3) @(posedge clk);
    hd_force = 0;
    wait_cycles(3);
    reset_and_resubmit(2, s);
    wait_done(s);
    wait_idle();
    reg_expect(REG_STATUS, 32'h3, 32'h0, "STATUS at the end");
  endtask

  // register-port reset with cfg_req held, in mid-access
  task automatic cfg_reset_in_access(input int delay_cycles, input logic [10:0] old_addr, input logic [10:0] new_addr);
    logic [31:0] value;
    while (reg_lock) @(posedge cfg_clk);
    reg_lock = 1;
    cfg_drive_point();
    raise_request(1, REG_TABLE_ADDR, new_addr);
    repeat (delay_cycles) cfg_drive_point();
    cfg_rst_n = 0;
    repeat (4) cfg_drive_point();
    cfg_req = 0;
    repeat (3) cfg_drive_point();
    cfg_rst_n = 1;

    // the register host raises a request at the drive point after the edge it is posted on
    repeat (2) @(posedge cfg_clk);
    reg_lock = 0;
    reg_read(REG_TABLE_ADDR, value);
    check(value[10:0] == old_addr || value[10:0] == new_addr,
          $sformatf("TABLE_ADDR reads %h after a write cut by register-port reset, expected %h or %h", value, old_addr, new_addr));
    reg_expect(REG_ID, 32'hFFFF_FFFF, ENGINE_ID, "ID after register-port reset");
  endtask

  task automatic test_cfg_reset();
    int s;
    int hd_before;
    logic [31:0] value;
    hd_stall_percent = 20;
    sb_gap_percent = 10;
    background_reads = 0;
    prepare_case("resets");

    // during decoding, in mid-access at three points
    submit(0, case_tag[0], 1, 0, 0, 1, 1, s);
    wait_loaded(s);
    hd_before = sub_hd_seen[s];
    reg_write(REG_TABLE_ADDR, 11'h123);
    cfg_reset_in_access(0, 11'h123, 11'h456);
    reg_write(REG_TABLE_ADDR, 11'h123);
    cfg_reset_in_access(2, 11'h123, 11'h456);
    reg_write(REG_TABLE_ADDR, 11'h123);
    cfg_reset_in_access(5, 11'h123, 11'h456);
    check(sub_hd_seen[s] == hd_before, "bench: decode ended before the register-port resets");
    wait_done(s);

    // alone during decoding with no access, then a write in the first cfg_clk cycle after it
    wait_idle();
    submit(1, case_tag[1], 1, 0, 0, 1, 1, s);
    wait_loaded(s);
    while (reg_lock) @(posedge cfg_clk);
    reg_lock = 1;
    cfg_drive_point();
    cfg_rst_n = 0;
    repeat (5) cfg_drive_point();
    cfg_rst_n = 1;

    // the register host raises a request at the drive point after the edge it is posted on
    repeat (2) @(posedge cfg_clk);
    reg_lock = 0;
    reg_write(REG_TABLE_LO, 32'h5A5A_0FF0);
    reg_expect(REG_TABLE_LO, 32'hFFFF_FFFF, 32'h5A5A_0FF0, "TABLE_LO written in the first cycle after register-port reset");
    reg_expect(REG_STATUS, 32'h1, 32'h1, "STATUS.busy after register-port reset");
    wait_done(s);
    wait_idle();
  endtask

  task automatic test_realign();
    int s;
    int s0;
    int alias_tag;
    int half;
    int t;
    logic [31:0] value;
    hd_stall_percent = 25;
    sb_gap_percent = 25;
    prepare_case("realign");
    if (case_tbs < 3) abort("case realign needs three transport blocks");
    alias_tag = unused_tag();

    // a dropped descriptor whose beats still arrive
    submit(0, case_tag[0], 1, 0, 0, 1, 1, s0);
    wait_started(s0);
    submit(1, case_tag[1], 0, 0, 1 + misc_random() % 8, 1, 1, s);
    // the dropped block has the size of the next one, so only its tag tells them apart
    t = 2 % case_tbs;
    strobe_raw(alias_tag, case_graph[t], 1, case_lift[t], 5000);
    push_gap(2);
    push_random_beats(case_sb_per_block[t], alias_tag, 1);
    wait_done(s);
    wait_idle();
    reg_expect(REG_ERRORS, 32'h1, 32'h1, "ERRORS.overrun after the dropped descriptor");
    submit(t, case_tag[t], 1, 0, 0, 1, 1, s);
    wait_done(s);
    wait_idle();

    // core reset in mid-load while the buffer goes on sending under the old tag
    t = 3 % case_tbs;
    submit(t, alias_tag, 1, 0, 0, 1, 0, s);
    half = case_sb_per_block[t] / 2;
    while (sub_beats_accepted[s] < half) @(posedge clk);
    core_reset(5);
    ready_watch = -1;
    wait_core_release();
    wait_cycles(3);
    submit(t, case_tag[t], 1, 0, 0, 1, 1, s);
    wait_done(s);
    wait_idle();

    // a first beat with the right tag restarts the load
    t = 4 % case_tbs;
    submit(t, case_tag[t], 1, 0, 0, 0, 1, s);
    push_gap(2);
    push_block_beats(t, case_tag[t], -1, 0, 0, case_sb_per_block[t] / 3);
    for (int b = 0; b < case_blocks[t]; b++) push_block_beats(t, case_tag[t], s, b, 0, case_sb_per_block[t] - 1);
    ready_watch = s;
    wait_done(s);
    wait_idle();

    // a first beat with another tag sends the load back to waiting
    t = 5 % case_tbs;
    submit(t, case_tag[t], 1, 0, 0, 0, 1, s);
    push_gap(2);
    push_block_beats(t, case_tag[t], -1, 0, 0, case_sb_per_block[t] / 2);
    push_random_beats(1, alias_tag, 1);
    push_random_beats(4, case_tag[t], 0);
    for (int b = 0; b < case_blocks[t]; b++) push_block_beats(t, case_tag[t], s, b, 0, case_sb_per_block[t] - 1);
    ready_watch = s;
    wait_done(s);
    wait_idle();
  endtask

  // every readable register, to compare after each core reset with the power-on reset
  logic [7:0]  snapshot_addresses [$];
  logic [31:0] snapshot_values [$];

  task automatic take_reset_snapshot();
    logic [31:0] value;
    snapshot_addresses.delete();
    snapshot_values.delete();
    for (int a = 0; a < 8'h40; a++) begin
      if (a <= REG_START_BG2 || (a >= 8'h10 && a <= 8'h13) || (a >= REG_WORK_BG1_S1 && a <= REG_TABLE_HI)
          || (a >= REG_LAST_ITER && a <= REG_LAST_BUDGET)) begin
        reg_read(a, value);
        snapshot_addresses.push_back(a);
        snapshot_values.push_back(value);
      end
    end
  endtask

  task automatic compare_reset_snapshot(input string when);
    logic [31:0] value;
    string mismatches;
    mismatches = "";
    for (int i = 0; i < snapshot_addresses.size(); i++) begin
      reg_read(snapshot_addresses[i], value);
      if (value !== snapshot_values[i]) begin
        mismatches = {mismatches, $sformatf(" 0x%02h reads %h, %h after power-on", snapshot_addresses[i], value, snapshot_values[i])};
      end
    end
    check(mismatches == "", {"registers after core reset ", when, " differ from their reset values:", mismatches});
  endtask

  task automatic test_registers();
    logic [7:0] rw_registers [22];
    logic [7:0] unused_addresses [8] = '{8'h0C, 8'h0F, 8'h14, 8'h17, 8'h24, 8'h2F, 8'h33, 8'hFF};
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] high_before;
    int n;
    int s;
    int word;
    int hd_before;
    string mismatches;
    hd_stall_percent = 10;
    sb_gap_percent = 10;

    // reset values
    take_reset_snapshot();
    reg_expect(REG_ID, 32'hFFFF_FFFF, ENGINE_ID, "ID");
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS at reset");
    reg_expect(REG_ERRORS, 32'hFFFF_FFFF, 32'h0, "ERRORS at reset");
    reg_expect(REG_COUNTS, 32'hFFFF_FFFF, 32'h0, "COUNTS at reset");
    reg_expect(REG_ITER, 32'hFFFF_FFFF, 32'h0000_0801, "ITER at reset");
    reg_expect(REG_GATE_STEP, 32'hFFFF_FFFF, 32'h8, "GATE_STEP at reset");
    reg_expect(REG_SWITCH, 32'hFFFF_FFFF, 32'h0, "SWITCH at reset");
    reg_expect(REG_FORCE, 32'hFFFF_FFFF, 32'h0, "FORCE at reset");
    for (int g = 0; g < 4; g++) reg_expect(REG_CYCLE_TIME1 + g, 32'hFFFF_FFFF, 32'd256, "CYCLE_TIME at reset");
    reg_expect(REG_TABLE_ADDR, 32'hFFFF_FFFF, 32'h0, "TABLE_ADDR at reset");
    reg_expect(REG_ALLOW, 32'hFFFF_FFFF, 32'd9, "ALLOW at reset");
    reg_expect(REG_FIXED, 32'hFFFF_FFFF, 32'd96, "FIXED at reset");
    reg_expect(REG_START_BG1, 32'hFFFF_FFFF, 32'd1024, "START_BG1 at reset");
    reg_expect(REG_START_BG2, 32'hFFFF_FFFF, 32'd768, "START_BG2 at reset");
    reg_expect(REG_LAST_ITER, 32'hFFFF_FFFF, 32'h0, "LAST_ITER at reset");
    reg_expect(REG_LAST_CYCLES, 32'hFFFF_FFFF, 32'h0, "LAST_CYCLES at reset");
    reg_expect(REG_LAST_BUDGET, 32'hFFFF_FFFF, 32'h0, "LAST_BUDGET at reset");
    mismatches = "";
    for (int g = 0; g < 2; g++) begin
      for (int step = 1; step <= 4; step++) begin
        reg_read(REG_WORK_BG1_S1 + 4 * g + step - 1, value);
        if (value !== work_formula(g, step)) begin
          mismatches = {mismatches, $sformatf(" WORK_BG%0d_S%0d %0d (model %0d)", g + 1, step, value, work_formula(g, step))};
        end
      end
    end
    check(mismatches == "", {"WORK reset values differ from the cycle model:", mismatches});

    // writable bits
    n = 0;
    foreach (rw_registers[i]) rw_registers[i] = 0;
    rw_registers[n++] = REG_ITER;
    rw_registers[n++] = REG_GATE_STEP;
    rw_registers[n++] = REG_ALLOW;
    rw_registers[n++] = REG_FIXED;
    rw_registers[n++] = REG_SWITCH;
    rw_registers[n++] = REG_FORCE;
    rw_registers[n++] = REG_START_BG1;
    rw_registers[n++] = REG_START_BG2;
    for (int g = 0; g < 4; g++) rw_registers[n++] = REG_CYCLE_TIME1 + g;
    for (int g = 0; g < 8; g++) rw_registers[n++] = REG_WORK_BG1_S1 + g;
    rw_registers[n++] = REG_TABLE_ADDR;
    rw_registers[n++] = REG_TABLE_LO;
    for (int i = 0; i < n; i++) reg_write(rw_registers[i], 32'hFFFF_FFFF);
    for (int i = 0; i < n; i++) reg_expect(rw_registers[i], 32'hFFFF_FFFF, register_mask(rw_registers[i]), "all ones written");
    for (int i = 0; i < n; i++) reg_write(rw_registers[i], 32'h5A5A_5A5A ^ (i << 3));
    for (int i = 0; i < n; i++) begin
      reg_expect(rw_registers[i], 32'hFFFF_FFFF, (32'h5A5A_5A5A ^ (i << 3)) & register_mask(rw_registers[i]), "pattern written");
    end

    // unused addresses and read-only registers
    foreach (unused_addresses[i]) reg_write(unused_addresses[i], 32'hFFFF_FFFF);
    foreach (unused_addresses[i]) reg_expect(unused_addresses[i], 32'hFFFF_FFFF, 32'h0, "unused address");
    for (int i = 0; i < n; i++) begin
      reg_expect(rw_registers[i], 32'hFFFF_FFFF, (32'h5A5A_5A5A ^ (i << 3)) & register_mask(rw_registers[i]), "after unused writes");
    end
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_COUNTS, 32'hFFFF_FFFF);
    reg_expect(REG_ID, 32'hFFFF_FFFF, ENGINE_ID, "ID after a write");
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after a write");
    reg_expect(REG_COUNTS, 32'hFFFF_FFFF, 32'h0, "COUNTS after a write");

    // table words in the engine's area: write, address increment, read back
    reg_write(REG_TABLE_ADDR, 2040);
    for (int i = 0; i < 4; i++) begin
      reg_write(REG_TABLE_LO, 32'hC0DE_0000 + i * 32'h1111);
      reg_write(REG_TABLE_HI, 7'h41 + i);
    end
    reg_expect(REG_TABLE_ADDR, 32'hFFFF_FFFF, 2044, "TABLE_ADDR after four table writes");
    for (int i = 3; i >= 0; i--) begin
      reg_write(REG_TABLE_ADDR, 2040 + i);
      reg_write(REG_TABLE_READ, 0);
      reg_expect(REG_TABLE_LO, 32'hFFFF_FFFF, 32'hC0DE_0000 + i * 32'h1111, "TABLE_LO read back");
      reg_expect(REG_TABLE_HI, 32'hFFFF_FFFF, 7'h41 + i, "TABLE_HI read back");
    end

    // a table write raised during core reset is carried out after it, on the reset values of
    // TABLE_ADDR and TABLE_LO
    core_reset(60);
    reg_write(REG_TABLE_HI, 32'hFFFF_FF2B);
    check(request_in_reset, "bench: the table write was not raised during core reset");
    reg_expect(REG_TABLE_ADDR, 32'hFFFF_FFFF, 32'h1, "TABLE_ADDR after a table write raised during core reset");
    reg_expect(REG_TABLE_HI, 32'hFFFF_FFFF, 32'h2B, "TABLE_HI after a table write raised during core reset");
    reg_write(REG_TABLE_ADDR, 0);
    reg_write(REG_TABLE_READ, 0);
    reg_expect(REG_TABLE_LO, 32'hFFFF_FFFF, 32'h0, "table word 0 after a table write raised during core reset");
    reg_expect(REG_TABLE_HI, 32'hFFFF_FFFF, 32'h2B, "table word 0 after a table write raised during core reset");
    table_write_run(0, 0);

    // back to reset values, then access while decoding
    core_reset(4);
    wait_core_release();
    reg_expect(REG_ITER, 32'hFFFF_FFFF, 32'h0000_0801, "ITER after core reset");
    reg_expect(REG_FORCE, 32'hFFFF_FFFF, 32'h0, "FORCE after core reset");
    reg_expect(REG_TABLE_ADDR, 32'hFFFF_FFFF, 32'h0, "TABLE_ADDR after core reset");
    compare_reset_snapshot("after register writes");
    prepare_case("resets");
    word = 3 * graph_first_entry(case_graph[0]) + lift_set(case_lift[0]) / 3;
    submit(0, case_tag[0], 1, STROBE_NEXT, 0, 1, 1, s);

    // a table write during the preparation is dropped; TABLE_LO is 0 here, so a write carried
    // out would also break the decode
    reg_read(REG_TABLE_HI, high_before);
    reg_write(REG_TABLE_ADDR, word);
    reg_write(REG_TABLE_HI, ~table_words[word][38:32]);
    check(pwr_groups == 0 && sub_beats_accepted[s] == 0, "bench: the preparation ended before the table write");
    reg_expect(REG_ERRORS, 32'h7, 32'h4, "ERRORS.table after a table write during the preparation");
    reg_expect(REG_TABLE_ADDR, 32'hFFFF_FFFF, word, "TABLE_ADDR after a table write dropped during the preparation");
    reg_expect(REG_TABLE_HI, 32'hFFFF_FFFF, high_before, "TABLE_HI after a table write dropped during the preparation");
    reg_write(REG_ERRORS, 32'h0000_0004);
    wait_loaded(s);
    hd_before = sub_hd_seen[s];
    reg_read(REG_STATUS, status);
    check(sub_hd_seen[s] == hd_before, "bench: decode ended before the registers were read");
    check(status[0] && status[10] && status[8:6] == sub_groups[s] && status[5:2] == pwr_groups,
          $sformatf("STATUS %h while decoding with G %0d", status, sub_groups[s]));
    reg_write(REG_TABLE_ADDR, word);
    reg_write(REG_TABLE_LO, ~table_words[word][31:0]);
    reg_write(REG_TABLE_HI, ~table_words[word][38:32]);
    reg_expect(REG_ERRORS, 32'h7, 32'h4, "ERRORS.table after a table write while busy");
    reg_expect(REG_TABLE_ADDR, 32'hFFFF_FFFF, word, "TABLE_ADDR after a dropped table write");
    reg_expect(REG_TABLE_HI, 32'hFFFF_FFFF, high_before, "TABLE_HI after a dropped table write");
    reg_write(REG_TABLE_LO, 32'h1234_5678);
    reg_write(REG_TABLE_READ, 0);
    reg_expect(REG_TABLE_LO, 32'hFFFF_FFFF, 32'h1234_5678, "TABLE_LO after a dropped table read");
    reg_read(REG_ITER, value);
    reg_write(REG_ITER, value);
    reg_expect(REG_ITER, 32'hFFFF_FFFF, value, "ITER written while decoding");
    reg_write(REG_ERRORS, 32'h0000_0004);
    reg_expect(REG_ERRORS, 32'h7, 32'h0, "ERRORS after clearing the table bit");
    check(sub_hd_seen[s] == hd_before, "bench: decode ended before the table accesses");
    wait_done(s);
    wait_idle();

    // the table kept its word
    reg_write(REG_TABLE_ADDR, word);
    reg_write(REG_TABLE_READ, 0);
    reg_expect(REG_TABLE_LO, 32'hFFFF_FFFF, table_words[word][31:0], "table word after a dropped write");
    reg_expect(REG_TABLE_HI, 32'hFFFF_FFFF, table_words[word][38:32], "table word after a dropped write");
    reg_expect(REG_ERRORS, 32'h7, 32'h0, "ERRORS after an idle table read");
    run_blocks(0, case_tbs - 1, 1);

    // the results of the last code block do not outlive a core reset
    reg_read(REG_LAST_ITER, value);
    check(value[6] == 1'b1, $sformatf("bench: LAST_ITER %h, the last code block of case resets should pass", value));
    core_reset(4);
    wait_core_release();
    compare_reset_snapshot("after decoding");
    reg_expect(REG_LAST_ITER, 32'hFFFF_FFFF, 32'h0, "LAST_ITER after core reset");
    reg_expect(REG_LAST_CYCLES, 32'hFFFF_FFFF, 32'h0, "LAST_CYCLES after core reset");
    reg_expect(REG_LAST_BUDGET, 32'hFFFF_FFFF, 32'h0, "LAST_BUDGET after core reset");
  endtask

  // RESET CUTS
  // Bound on the first access after a register-port reset that cut an access, from cfg_req to
  // the sample point that sees cfg_ack, in cfg_clk cycles and as many clk cycles.
  localparam int CUT_ACCESS_CYCLES = 8;
  localparam int CUT_HELD_STEPS    = 24;      // six cut points around the calculation's end, four phases each
  localparam int CUT_IDLE_STEPS    = 16;
  localparam int CORE_CUT_STEPS    = 72;

  typedef struct {
    bit          we;
    logic [7:0]  addr;
    logic [31:0] value;                  // write data, or what a read returns
    logic [31:0] other;                  // the read may return this instead
    logic [31:0] mask;
    string       what;
  } step_t;

  step_t       steps [$];
  logic [31:0] step_reads [$];
  bit          sub_gap_done [MAX_SUBMISSIONS];   // taken in a gap of pwr_busy, or dropped by core reset

  function automatic step_t write_step(input logic [7:0] addr, input logic [31:0] value);
    step_t step;
    step = '{1'b1, addr, value, value, 32'h0, ""};
    return step;
  endfunction

  function automatic step_t read_step(input logic [7:0] addr, input logic [31:0] value, input logic [31:0] other,
                                      input logic [31:0] mask, input string what);
    step_t step;
    step = '{1'b0, addr, value, other, mask, what};
    return step;
  endfunction

  function automatic void push_table_word(input int address, input logic [38:0] word);
    steps.push_back(write_step(REG_TABLE_ADDR, address));
    steps.push_back(write_step(REG_TABLE_LO, word[31:0]));
    steps.push_back(write_step(REG_TABLE_HI, {25'h0, word[38:32]}));
  endfunction

  function automatic void push_word_check(input int address, input logic [38:0] word, input logic [31:0] mask, input string what);
    steps.push_back(write_step(REG_TABLE_ADDR, address));
    steps.push_back(write_step(REG_TABLE_READ, 0));
    steps.push_back(read_step(REG_TABLE_LO, word[31:0], word[31:0], mask, what));
    steps.push_back(read_step(REG_TABLE_HI, {25'h0, word[38:32]}, {25'h0, word[38:32]}, mask, what));
  endfunction

  // carries out the queued accesses and keeps every read's data in step_reads
  task automatic run_steps();
    step_t step;
    logic [31:0] got;
    while (steps.size() > 0) begin
      step = steps.pop_front();
      reg_access(step.we, step.addr, step.value, got);
      if (!step.we) begin
        step_reads.push_back(got);
        check(((got ^ step.value) & step.mask) == 0 || ((got ^ step.other) & step.mask) == 0,
              $sformatf("register 0x%02h (%s) reads %h, expected %h or %h under mask %h",
                        step.addr, step.what, got, step.value, step.other, step.mask));
      end
    end
  endtask

  // The power controller changes the clk period. The change is made in the low phase after a
  // sample point, so the next cycle is the first at the new period.
  task automatic set_clk_period(input real ns);
    @(negedge clk);
    #(clk_low_ns * 0.75);
    period_ns = ns;
    clk_high_ns = $rtoi(ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = $rtoi(ns * 1000.0 + 0.5) / 1000.0 - clk_high_ns;
    drive_ns = clk_high_ns / 2;
    sample_ns = clk_high_ns / 2 + clk_low_ns / 2;
  endtask

  // the request is raised at a drive point and cfg_ack seen at a sample point
  function automatic real cut_access_limit_ns();
    return CUT_ACCESS_CYCLES * (CFG_PERIOD_NS + period_ns) + CFG_SAMPLE_NS - CFG_DRIVE_NS;
  endfunction

  // An access cut by cfg_rst_n low for two cfg_clk edges, delay_cycles after its request, then
  // an access raised in the first cfg_clk cycle after the reset. cfg_req stays high until the
  // reset ends, so the port sees the cut request for delay_cycles plus two cycles.
  task automatic cut_access(input step_t cut, input int delay_cycles, input step_t first,
                            output logic [31:0] first_rdata, output real first_ns);
    while (reg_lock) @(posedge cfg_clk);
    reg_lock = 1;
    cfg_drive_point();
    raise_request(cut.we, cut.addr, cut.value);
    repeat (delay_cycles) cfg_drive_point();
    cfg_rst_n = 0;
    repeat (2) cfg_drive_point();
    cfg_rst_n = 1;
    cfg_req = 0;
    repeat (2) @(posedge cfg_clk);
    #(CFG_DRIVE_NS);
    raise_request(first.we, first.addr, first.value);
    complete_request(first_rdata);
    first_ns = ack_seen_ns - request_raised_ns;
    reg_lock = 0;
  endtask

  // cfg_clk cycles from the raise of a write held by the calculation to the sample point that sees its cfg_ack
  task automatic held_write_cycles(input logic [7:0] addr, input logic [31:0] value, output int cycles);
    int waited;
    while (reg_lock) @(posedge cfg_clk);
    reg_lock = 1;
    cfg_drive_point();
    raise_request(1, addr, value);
    #(CFG_SAMPLE_NS - CFG_DRIVE_NS);
    cycles = 0;
    while (cfg_ack !== 1'b1) begin
      cfg_sample_point();
      cycles++;
      if (cycles > 4 * ACK_TIMEOUT) abort($sformatf("no cfg_ack for a write of register 0x%02h held by the calculation", addr));
    end
    cfg_drive_point();
    cfg_req = 0;
    #(CFG_SAMPLE_NS - CFG_DRIVE_NS);
    waited = 0;
    while (cfg_ack !== 1'b0) begin
      cfg_sample_point();
      waited++;
      if (waited > ACK_TIMEOUT) abort("cfg_ack stays high after cfg_req fell");
    end
    reg_lock = 0;
  endtask

  // BG1, Z = 384, B = 255 with deadline 0 is a miss at four groups, and with ITER.max 31 its
  // calculation is the longest there is. No soft bits follow, so only a core reset ends it.
  task automatic start_long_calculation(input logic [31:0] switch_value, input int shift_cycles);
    steps.push_back(write_step(REG_TABLE_ADDR, 32'h30));
    steps.push_back(write_step(REG_ITER, 32'h1F1F));
    steps.push_back(write_step(REG_SWITCH, switch_value));
    steps.push_back(read_step(REG_ID, ENGINE_ID, ENGINE_ID, 32'hFFFF_FFFF, "ID before the cut"));
    run_steps();
    wait_cycles(shift_cycles);
    strobe_raw(15, 0, 255, 384, 0);
  endtask

  task automatic test_cfg_cut();
    real         periods [4] = '{0.941, 1.882, 3.764, 5.0};
    real         run_period;
    real         longest;
    real         first_ns;
    logic [31:0] first_rdata;
    logic [31:0] old_switch;
    logic [31:0] new_switch;
    logic [31:0] low;
    logic [6:0]  cut_high;
    logic [6:0]  first_high;
    logic [38:0] words [3];
    step_t       cut;
    step_t       first;
    int          calculation;
    int          delay;
    int          base;
    int          written;
    int          cut_done;
    int          table_words_used;
    bit          table_cut;
    bit          table_first;
    hd_stall_percent = 0;
    sb_gap_percent = 0;
    background_reads = 0;
    run_period = period_ns;
    table_words_used = 0;
    foreach (periods[p]) begin
      set_clk_period(periods[p]);
      longest = 0;

      // the held write uncut, to find the end of the calculation
      start_long_calculation(32'h11, 0);
      held_write_cycles(REG_SWITCH, 32'h22, calculation);
      core_reset(4);
      wait_core_release();
      $display("CUT clk %0.3f ns: write held by the calculation acknowledged %0d cfg_clk cycles after its request",
               period_ns, calculation);

      // held write cut across the end of the calculation, at four phases of the take
      for (int step = 0; step < CUT_HELD_STEPS; step++) begin
        old_switch = 32'h100 + step;
        new_switch = 32'h200 + step;
        delay = calculation - 9 + step / 4;
        table_first = (step + step / 4) % 2;
        start_long_calculation(old_switch, step % 4);
        cut = write_step(REG_SWITCH, new_switch);
        if (table_first) first = write_step(REG_TABLE_HI, 32'h5A);
        else first = read_step(REG_TABLE_ADDR, 32'h30, 32'h30, 32'hFFFF_FFFF, "");
        cut_access(cut, delay, first, first_rdata, first_ns);
        if (first_ns > longest) longest = first_ns;
        check(table_first || first_rdata === 32'h30,
              $sformatf("clk %0.3f ns: first read after a cut held write (cut %0d cycles after it) returns %h, TABLE_ADDR is 30",
                        period_ns, delay, first_rdata));
        check(first_ns <= cut_access_limit_ns(),
              $sformatf("clk %0.3f ns: first access after a cut held write acknowledged after %0.1f ns, the bound is %0.1f ns",
                        period_ns, first_ns, cut_access_limit_ns()));
        steps.push_back(read_step(REG_SWITCH, old_switch, new_switch, 32'hFFFF_FFFF, "SWITCH after a cut held write"));
        steps.push_back(read_step(REG_TABLE_ADDR, 32'h30, 32'h30, 32'hFFFF_FFFF, "TABLE_ADDR after a cut held write"));
        steps.push_back(read_step(REG_ERRORS, table_first ? 32'h4 : 32'h0, table_first ? 32'h4 : 32'h0, 32'h4, "ERRORS.table after a cut held write"));
        steps.push_back(read_step(REG_ID, ENGINE_ID, ENGINE_ID, 32'hFFFF_FFFF, "ID after a cut held write"));
        steps.push_back(read_step(REG_TABLE_HI, 32'h0, 32'h0, 32'hFFFF_FFFF, "TABLE_HI after a cut held write"));
        run_steps();
        core_reset(4);
        wait_core_release();
      end

      // idle engine, a SWITCH or TABLE_HI write cut 0 to 3 cfg_clk cycles after its request
      for (int step = 0; step < CUT_IDLE_STEPS; step++) begin
        delay = step % 4;
        table_cut = (step / 4) % 2;
        table_first = step / 8;
        base = 1540 + 4 * table_words_used;
        table_words_used++;
        low = misc_random();
        cut_high = 7'h11 + step;
        first_high = 7'h62 - step;
        old_switch = 32'h300 + step;
        new_switch = 32'h400 + step;
        for (int j = 0; j < 3; j++) begin
          words[j] = {7'h7F ^ 7'(j), ~low ^ 32'(j)};
          push_table_word(base + j, words[j]);
        end
        steps.push_back(write_step(REG_TABLE_ADDR, base));
        steps.push_back(write_step(REG_TABLE_LO, low));
        steps.push_back(write_step(REG_SWITCH, old_switch));
        steps.push_back(read_step(REG_ID, ENGINE_ID, ENGINE_ID, 32'hFFFF_FFFF, "ID before the cut"));
        run_steps();
        if (table_cut) cut = write_step(REG_TABLE_HI, cut_high);
        else cut = write_step(REG_SWITCH, new_switch);
        if (table_first) first = write_step(REG_TABLE_HI, first_high);
        else first = read_step(REG_TABLE_ADDR, base, base, 32'hFFFF_FFFF, "");
        cut_access(cut, delay, first, first_rdata, first_ns);
        if (first_ns > longest) longest = first_ns;
        check(first_ns <= cut_access_limit_ns(),
              $sformatf("clk %0.3f ns: first access after a cut idle write acknowledged after %0.1f ns, the bound is %0.1f ns",
                        period_ns, first_ns, cut_access_limit_ns()));

        // TABLE_ADDR counts the table writes carried out
        step_reads.delete();
        steps.push_back(read_step(REG_TABLE_ADDR, 0, 0, 32'h0, "TABLE_ADDR after the cut"));
        run_steps();
        written = step_reads[0] - base;
        cut_done = written - table_first;
        check(cut_done == 0 || (table_cut && cut_done == 1),
              $sformatf("clk %0.3f ns: %s write cut %0d cycles after its request, then a %s: TABLE_ADDR advanced by %0d",
                        period_ns, table_cut ? "TABLE_HI" : "SWITCH", delay, table_first ? "TABLE_HI write" : "read",
                        written));
        check(table_first || first_rdata === step_reads[0],
              $sformatf("clk %0.3f ns: first read after a cut idle write returns %h, TABLE_ADDR reads %h after it",
                        period_ns, first_rdata, step_reads[0]));
        written = 0;
        if (table_cut && cut_done == 1) words[written++] = {cut_high, low};
        if (table_first) words[written++] = {first_high, low};
        for (int j = 0; j < 3; j++) push_word_check(base + j, words[j], 32'hFFFF_FFFF, "table word after a cut write");
        if (table_cut) steps.push_back(read_step(REG_SWITCH, old_switch, old_switch, 32'hFFFF_FFFF, "SWITCH after a cut table write"));
        else steps.push_back(read_step(REG_SWITCH, old_switch, new_switch, 32'hFFFF_FFFF, "SWITCH after a cut write of it"));
        steps.push_back(read_step(REG_ID, ENGINE_ID, ENGINE_ID, 32'hFFFF_FFFF, "ID after a cut write"));
        run_steps();
      end
      $display("CUT clk %0.3f ns: first access after the reset acknowledged after %0.1f ns at most, bound %0.1f ns",
               period_ns, longest, cut_access_limit_ns());
    end
    set_clk_period(run_period);
  endtask

  // A TABLE_HI write, an ALLOW write or an ALLOW read, with rst_n falling 3 to 11 clk cycles
  // after cfg_req and staying low for 3 to 8 clk edges. Exactly one access is carried out,
  // before the reset or after it on the reset values.
  task automatic test_core_cut();
    step_t       access;
    logic [31:0] rdata;
    logic [31:0] low;
    logic [6:0]  high;
    logic [38:0] word_zero;
    logic [38:0] word_old;
    logic [38:0] word_a;
    logic [38:0] word_0;
    logic [31:0] allow_old;
    logic [31:0] allow_new;
    int          kind;                   // 0 TABLE_HI write, 1 ALLOW write, 2 ALLOW read
    int          fall;
    int          low_edges;
    int          a;
    int          before_count;
    int          after_count;
    bit          done_before;
    bit          done_after;
    hd_stall_percent = 0;
    sb_gap_percent = 0;
    background_reads = 0;
    before_count = 0;
    after_count = 0;
    word_zero = table_words[0];
    for (int step = 0; step < CORE_CUT_STEPS; step++) begin
      if (step < 54) begin
        kind = 0;
        fall = 3 + step / 6;
        low_edges = 3 + step % 6;
      end else begin
        kind = 1 + (step - 54) % 2;
        fall = 3 + (step - 54) / 2;
        low_edges = 3 + (step * 5) % 6;
      end
      a = 10 + misc_random() % 1491;
      low = misc_random();
      high = 7'(misc_random()) | 7'h1;
      if ({high, 32'h0} == word_zero) high = high ^ 7'h40;
      word_old = ~{high, low};
      allow_old = 32'h40 + step;
      allow_new = 32'h80 + step;
      if (kind == 0) begin
        push_table_word(0, word_zero);
        push_table_word(a, word_old);
        steps.push_back(write_step(REG_TABLE_ADDR, a));
        steps.push_back(write_step(REG_TABLE_LO, low));
        access = write_step(REG_TABLE_HI, {25'h0, high});
      end else begin
        steps.push_back(write_step(REG_ALLOW, allow_old));
        if (kind == 1) access = write_step(REG_ALLOW, allow_new);
        else access = read_step(REG_ALLOW, allow_old, 32'd9, 32'hFFFF_FFFF, "");
      end
      run_steps();

      while (reg_lock) @(posedge cfg_clk);
      reg_lock = 1;
      cfg_drive_point();
      raise_request(access.we, access.addr, access.value);
      repeat (fall) @(posedge clk);
      reset_hold = low_edges;
      core_resets++;
      complete_request(rdata);
      reg_lock = 0;

      step_reads.delete();
      if (kind == 0) begin
        steps.push_back(read_step(REG_TABLE_ADDR, 0, 0, 32'h0, ""));
        steps.push_back(read_step(REG_TABLE_HI, 0, 0, 32'h0, ""));
        push_word_check(a, 0, 32'h0, "");
        push_word_check(0, 0, 32'h0, "");
        run_steps();
        word_a = {step_reads[3][6:0], step_reads[2]};
        word_0 = {step_reads[5][6:0], step_reads[4]};
        done_before = step_reads[0] == 0 && step_reads[1] == 0 && word_a == {high, low} && word_0 == word_zero;
        done_after = step_reads[0] == 1 && step_reads[1] == {25'h0, high} && word_0 == {high, 32'h0} && word_a == word_old;
        before_count += done_before;
        after_count += done_after;
        check(done_before || done_after,
              $sformatf("TABLE_HI write %h at word %0d (TABLE_LO %h), rst_n low %0d clk cycles after cfg_req for %0d edges: TABLE_ADDR %0d, TABLE_HI %h, word %0d %h (was %h), word 0 %h (was %h)",
                        high, a, low, fall, low_edges, step_reads[0], step_reads[1], a, word_a, word_old, word_0, word_zero));
      end else if (kind == 1) begin
        steps.push_back(read_step(REG_ALLOW, 32'd9, allow_new, 32'hFFFF_FFFF, "ALLOW after a write cut by core reset"));
      end else begin
        check(rdata == allow_old || rdata == 32'd9,
              $sformatf("read of ALLOW %h, rst_n low %0d clk cycles after cfg_req for %0d edges, returns %h",
                        allow_old, fall, low_edges, rdata));
      end
      steps.push_back(read_step(REG_ID, ENGINE_ID, ENGINE_ID, 32'hFFFF_FFFF, "ID after core reset in an access"));
      steps.push_back(read_step(REG_TABLE_ADDR, 0, 0, 32'hFFFF_FFFF, "TABLE_ADDR after core reset in an access"));
      run_steps();
    end
    $display("CORE CUT table writes carried out before the reset %0d, after it %0d", before_count, after_count);
  endtask

  // With a descriptor pending, pwr_busy is low for exactly one cycle between two transport
  // blocks. Judged in the low phase, ahead of the sample point.
  task automatic busy_gap_monitor();
    bit busy_before;
    bit gap_open;
    int pending_count;
    busy_before = 0;
    gap_open = 0;
    forever begin
      @(negedge clk);
      #(clk_low_ns / 4);
      if (!reset_seen || core_held) begin
        for (int s = 0; s < sub_count; s++) begin
          if (sub_strobe_edge[s] != 0) sub_gap_done[s] = 1;
        end
        busy_before = 0;
        gap_open = 0;
      end else begin
        if (gap_open) check(pwr_busy === 1'b1, "pwr_busy low for more than one cycle between two transport blocks with one pending");
        gap_open = 0;
        if (busy_before && pwr_busy === 1'b0) begin
          pending_count = 0;
          for (int s = 0; s < sub_count; s++) begin
            if (!sub_idle_take[s] && !sub_gap_done[s] && sub_strobe_edge[s] != 0 && sub_strobe_edge[s] <= cycle) begin
              pending_count++;
              sub_gap_done[s] = 1;
            end
          end
          gap_open = pending_count > 0;
        end
        busy_before = pwr_busy === 1'b1;
      end
    end
  endtask

`ifdef BENCH_PROBES
  // The shift table sees no write while the core is in reset. This probe reaches inside the
  // design, so only make builds it (BENCH_PROBES), and sign-off's runs on RTL and netlists do not.
  always @(negedge clk) begin
    if (reset_seen && dut.reset === 1'b1 && dut.u_table_ram.ce === 1'b1 && dut.u_table_ram.we === 1'b1) begin
      check(0, $sformatf("shift table written at word %0d while the core is in reset (table_to_prep %b, table_to_decoder %b)",
                         dut.u_table_ram.addr, dut.table_to_prep, dut.table_to_decoder));
    end
  end
`endif

  // SLOW CLOCK RATES AND SHORT STREAMS
  localparam real SLOWEST_PERIOD_NS = 3.764;  // clk at one group

  string test_list [$];                  // +test=NAME,NAME runs the tests in turn

  function automatic void split_tests(input string names);
    int from;
    from = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names.getc(i) == 8'h2C) begin
        if (i > from) test_list.push_back(names.substr(from, i - 1));
        from = i + 1;
      end
    end
  endfunction

  // A held write waits for the slack calculation, which takes longer in cfg_clk cycles at a slow clk.
  function automatic int ack_timeout();
    return ACK_TIMEOUT + $rtoi($ceil(CALCULATION_CYCLES * period_ns / CFG_PERIOD_NS));
  endfunction

  // a core reset between two tests of one run, and the bench settings back to their defaults
  task automatic between_tests(input string name);
    next_case_reset();
    hd_stall_percent = 20;
    sb_gap_percent = 10;
    status_hold_cycles = 0;
    hd_force = -1;
    idle_noise = 1;
    background_reads = 1;
    check_need = 0;
    strobe_ticked = 0;
    busy_gap_ticks = 0;
    gate_step_now = 8;
    time_base_on = 0;
    follow_target = 0;
    $display("TEST %s", name);
  endtask

  // TICK TIME BASE
  // Ticks of a fixed-rate time base, each sent as a one-cycle pulse at the drive point after it
  // falls due. A tick due in a strobe cycle or in the cycle that takes a pending descriptor is
  // sent one cycle later, and the base keeps its period from there. The count in those two
  // cycles has rules of its own, which the slack run checks.
  bit     time_base_on;
  real    tick_period_ns;
  real    tick_due_ns;
  longint tick_cycles [$];               // cycle of every tick sent
  bit     take_watch;                    // a pending descriptor waits to be taken
  int     ticks_at_take;

  task automatic time_base();
    forever begin
      @(posedge clk);
      #(drive_ns + sample_ns / 4);
      if (take_watch && !core_held && pwr_busy === 1'b0) begin
        take_watch = 0;
        ticks_at_take = tick_cycles.size();
      end else if (time_base_on && $realtime >= tick_due_ns && !tmr_valid && !tmr_tick) begin
        tmr_tick = 1;
        tick_cycles.push_back(cycle);
        tick_due_ns = $realtime + tick_period_ns - 0.001;  // 1 ps for rounding
      end
    end
  endtask

  // POWER CONTROLLER
  // clk follows pwr_target at 4 x 941 ps / G, and the idle rate is the run's period. A new rate
  // is set after the sample point, so it applies from the next rising edge and every cycle keeps
  // its drive and sample points.
  bit  follow_target;
  real idle_period_ns;

  function automatic real group_period_ns(input int g);
    return g == 0 ? idle_period_ns : $rtoi(4 * 941.0 / g + 0.5) / 1000.0;
  endfunction

  function automatic void apply_clk_period(input real period);
    clk_high_ns = $rtoi(period * 500.0 + 0.5) / 1000.0;
    clk_low_ns = $rtoi(period * 1000.0 + 0.5) / 1000.0 - clk_high_ns;
    drive_ns = clk_high_ns / 2;
    sample_ns = clk_high_ns / 2 + clk_low_ns / 2;
  endfunction

  task automatic power_controller();
    forever begin
      @(posedge clk);
      #(drive_ns + sample_ns + clk_low_ns / 4);
      if (follow_target && !$isunknown(pwr_target) && pwr_target <= 4) apply_clk_period(group_period_ns(pwr_target));
    end
  endtask

  // ticks sent after cycle first and before cycle last
  function automatic int ticks_between(input longint first, input longint last);
    int count;
    count = 0;
    foreach (tick_cycles[i]) begin
      if (tick_cycles[i] > first && tick_cycles[i] < last) count++;
    end
    return count;
  endfunction

  // smallest deadline in ticks at which G groups fit with I_min
  function automatic longint fit_ticks(input int graph, input int z, input int blocks, input int g);
    longint period;
    period = shadow_cycle_time[g] == 0 ? 1 : shadow_cycle_time[g];
    return shadow_switch + (need_cycles(graph, z, blocks, g, iter_min()) * period + 255) / 256;
  endfunction

  // Ticks come at twice the slowest clk period while a descriptor is pending, and its T is then
  // put one tick below and at the G = 1 fit boundary, so one tick lost or counted twice changes
  // its G. clk stays at this run's period, or with rate_change follows pwr_target.
  task automatic test_ticks(input bit rate_change);
    int     s_busy;
    int     s_pending;
    int     cycle_time;
    int     spacing;
    int     hold;
    int     tail;
    int     strobe_ticks;
    int     late;
    longint fit;
    longint deadline;
    longint counted;
    longint strobe_cycle;
    longint waited;
    int     switch_ticks;
    int     start_cycles_most;
    real    edge_ns;
    string  clock_mode;
    hd_stall_percent = 0;
    sb_gap_percent = 0;
    prepare_case("ticks");
    if (case_tbs < 2 || lift_positions(case_lift[1]) != 32 || iter_min() != iter_max()) begin
      abort("case ticks needs a busy transport block, then one with P = 32, and ITER pinned");
    end

    // clock plan of this run
    clock_mode = rate_change ? " idle and following pwr_target" : "";
    tick_period_ns = 2 * SLOWEST_PERIOD_NS;
    if (!rate_change) begin
      cycle_time = $rtoi($ceil(256.0 * period_ns / tick_period_ns - 0.001));
      spacing = $rtoi($ceil(tick_period_ns / period_ns - 0.001));
      for (int g = 0; g < 4; g++) reg_write(REG_CYCLE_TIME1 + g, cycle_time);
      reg_write(REG_SWITCH, 1);
    end else begin
      if (period_ns > SLOWEST_PERIOD_NS) abort("rate_change needs an idle rate no slower than one group's");
      idle_period_ns = period_ns;
      spacing = 2;                       // cycles a tick at the slowest rate
      for (int g = 1; g <= 4; g++) reg_write(REG_CYCLE_TIME1 + g - 1, $rtoi($ceil(256.0 * group_period_ns(g) / tick_period_ns - 0.001)));
      read_slack_registers();

      // One tick for the change, which takes effect within a cycle, one for the tick phase, and
      // the start-up at the idle rate instead of the four-group rate.
      start_cycles_most = (shadow_start[0] > shadow_start[1] ? shadow_start[0] : shadow_start[1]) + 4 * shadow_gate_step;
      switch_ticks = 2 + $rtoi($ceil(start_cycles_most * (idle_period_ns - group_period_ns(4)) / tick_period_ns - 0.001));
      reg_write(REG_SWITCH, switch_ticks);
      follow_target = 1;
    end
    read_slack_registers();
    fit = fit_ticks(case_graph[1], case_lift[1], case_blocks[1], 1);
    time_base_on = 1;
    tick_due_ns = $realtime;

    // The first pass measures the ticks between the release of the busy block and the take, and
    // the others place T below and at the boundary.
    tail = 0;
    for (int pass = 0; pass < 3; pass++) begin
      wait_idle();
      submit(0, case_tag[0], 1, STROBE_NEXT, 0, 1, 1, s_busy);
      wait_started(s_busy);
      hd_force = 0;
      hold = sub_need[s_busy] / spacing + 100;
      deadline = hold + tail + fit - (pass == 2 ? 0 : 1);
      case_deadline[1] = deadline;
      submit(1, case_tag[1], 0, STROBE_NEXT, 0, 1, 1, s_pending);
      take_watch = 1;
      strobe_cycle = sub_strobe_edge[s_pending] - 1;
      strobe_ticks = tick_cycles.size();

      // the busy block waits at its unload until the pending descriptor has seen its ticks
      waited = 0;
      while (tick_cycles.size() - strobe_ticks < hold) begin
        @(posedge clk);
        waited++;
        if (waited > 2 * hold * spacing + 10000) abort("the time base stopped");
      end
      check(hd_valid === 1'b1 && sub_hd_seen[s_busy] == 0, "bench: the busy transport block was not held at its unload");
      hd_force = -1;
      waited = 0;
      while (take_watch) begin
        @(posedge clk);
        waited++;
        if (waited > 100000) abort("the pending descriptor is never taken");
      end

      counted = ticks_at_take - strobe_ticks;
      if (pass == 0) tail = counted - hold;
      case_deadline[1] = deadline - counted;
      recompute_submission(s_pending);
      $display("TICKS pass %0d: clk %0.3f ns%s, tick %0.3f ns, CYCLE_TIME %0d %0d %0d %0d, SWITCH %0d, deadline %0d, %0d ticks while pending, T %0d, G = 1 fits from %0d",
               pass, period_ns, clock_mode, tick_period_ns,
               shadow_cycle_time[1], shadow_cycle_time[2], shadow_cycle_time[3], shadow_cycle_time[4], shadow_switch,
               deadline, counted, deadline - counted, fit);
      if (pass > 0) begin
        check(deadline - counted == fit - (pass == 2 ? 0 : 1), "bench: the take moved between passes, so T is off the boundary");
        check(sub_groups[s_pending] == (pass == 2 ? 1 : 2) && !sub_miss[s_pending],
              $sformatf("bench: T at the boundary gives G %0d miss %b", sub_groups[s_pending], sub_miss[s_pending]));
      end
      if (rate_change) begin
        while (sub_beats_accepted[s_pending] == 0) @(posedge clk);
        @(posedge clk);
        edge_ns = $realtime;
        @(posedge clk);
        check($realtime - edge_ns > group_period_ns(sub_groups[s_pending]) - 0.002
              && $realtime - edge_ns < group_period_ns(sub_groups[s_pending]) + 0.002,
              $sformatf("clk period %0.3f ns during the load at G %0d", $realtime - edge_ns, sub_groups[s_pending]));
      end
      wait_done(s_pending);
      late = ticks_between(strobe_cycle, sub_done_edge[s_pending]);
      check(late <= deadline, $sformatf("transport block %0d ends %0d ticks after its strobe, its deadline is %0d ticks",
                                        s_pending, late, deadline));
    end
    time_base_on = 0;
    wait_idle();
    follow_target = 0;
    apply_clk_period(period_ns);
  endtask

  // the hard decisions of code block from_block of the case's transport block t, as code block as_block
  function automatic void expect_code_block(input int t, input int tag, input int s, input int from_block, input int as_block);
    hd_entry_t entry;
    for (int j = 0; j < case_hd_per_block[t]; j++) begin
      entry.beat = hd_words[case_hd_base[t] + from_block * case_hd_per_block[t] + j][32:0];
      if (entry.beat[32]) begin
        entry.beat[11:8] = tag;
        entry.beat[23:16] = as_block;
      end
      entry.sub = s;
      entry.block = as_block;
      entry.index = j;
      hd_queue.push_back(entry);
    end
  endfunction

  // busy, sb_ready high and nothing on hd_ for a number of cycles
  task automatic expect_waiting(input int cycles, input string what);
    string  seen;
    longint taken;
    seen = "";
    taken = hd_taken;

    // the load starts a few cycles after the status beat
    for (int i = 0; i < 16 && sb_ready !== 1'b1; i++) begin
      @(posedge clk);
      #(drive_ns);
    end
    repeat (cycles) begin
      @(posedge clk);
      #(drive_ns);
      if (seen == "" && !(pwr_busy === 1'b1 && sb_ready === 1'b1 && hd_valid === 1'b0)) begin
        seen = $sformatf(" (cycle %0d: pwr_busy %b sb_ready %b hd_valid %b)", cycle, pwr_busy, sb_ready, hd_valid);
      end
    end
    check(seen == "" && hd_taken == taken, {what, ": the engine did not wait on the soft-bit stream", seen});
  endtask

  task automatic wait_stream_taken(input string what);
    int waited;
    waited = 0;
    while (sb_queue.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > 100000) abort({what, ": beats not taken"});
    end
  endtask

  // A stream short of a code block leaves the engine waiting, and the next beats with its tag
  // are taken as the missing ones, even from another transport block or an interrupted stream.
  task automatic test_short_stream();
    int     s_short;
    int     s_next;
    int     s_old;
    int     s_again;
    int     s_cut;
    int     waited;
    longint taken;
    hd_stall_percent = 10;
    sb_gap_percent = 10;
    prepare_case("resets");
    if (case_tbs < 3 || case_blocks[0] < 2 || case_blocks[2] != 1) begin
      abort("case resets needs two code blocks in its first transport block and one in its third");
    end

    // two code blocks announced and one sent: the engine decodes it and waits for the other
    submit(0, case_tag[0], 1, STROBE_NEXT, 0, 0, 0, s_short);
    push_gap(2);
    push_block_beats(0, case_tag[0], s_short, 0, 0, case_sb_per_block[0] - 1);
    expect_code_block(0, case_tag[0], s_short, 0, 0);
    waited = 0;
    while (sub_status_seen[s_short] == 0) begin
      @(posedge clk);
      waited++;
      if (waited > wait_limit(s_short)) abort("the first code block of the short transport block is not decoded");
    end
    expect_waiting(2000, "transport block short of a code block");
    reg_expect(REG_STATUS, 32'h0000_0403, 32'h0000_0001, "STATUS while a code block is missing");

    // the next descriptor is held, and its beats, with another tag, are taken and discarded
    submit(1, case_tag[1], 0, STROBE_NEXT, 0, 0, 0, s_next);
    taken = sb_accepted;
    push_gap(2);
    push_block_beats(1, case_tag[1], -1, 0, 0, case_sb_per_block[1] - 1);
    wait_stream_taken("beats of the next transport block");
    check(sb_accepted - taken == case_sb_per_block[1],
          $sformatf("%0d of %0d beats with another tag taken while a code block is missing", sb_accepted - taken, case_sb_per_block[1]));
    expect_waiting(200, "transport block short of a code block, after another tag's beats");
    reg_expect(REG_STATUS, 32'h0000_0403, 32'h0000_0003, "STATUS with a code block missing and a descriptor pending");

    // the first tag again: its code block 0 is decoded as the missing code block 1, and nothing is flagged
    push_gap(2);
    push_block_beats(0, case_tag[0], s_short, 0, 0, case_sb_per_block[0] - 1);
    expect_code_block(0, case_tag[0], s_short, 0, 1);
    wait_done(s_short);
    reg_expect(REG_ERRORS, 32'hF, sub_miss[s_short] ? 32'h8 : 32'h0, "ERRORS after a repeated tag");
    reg_expect(REG_COUNTS, 32'hFFFF, sub_miss[s_short] ? 32'h100 : 32'h0, "COUNTS after a repeated tag");

    // the held descriptor is taken, and its transport block loads when the buffer sends it again
    push_transport_block(1, case_tag[1], s_next);
    expect_transport_block(1, case_tag[1], s_next);
    wait_done(s_next);
    wait_idle();

    // a core reset in mid-load, then the same tag again while the buffer goes on with the old
    // stream: the rest of code block 0 is discarded and code block 1 is decoded as code block 0
    submit(0, case_tag[0], 1, STROBE_NEXT, 0, 0, 0, s_old);
    push_gap(2);
    push_block_beats(0, case_tag[0], s_old, 0, 0, case_sb_per_block[0] - 1);
    while (sub_beats_accepted[s_old] < case_sb_per_block[0] / 2) @(posedge clk);
    core_reset(4);
    wait_core_release();
    wait_cycles(2);
    submit(0, case_tag[0], 1, STROBE_NEXT, 0, 0, 0, s_again);
    push_block_beats(0, case_tag[0], s_again, 1, 0, case_sb_per_block[0] - 1);
    expect_code_block(0, case_tag[0], s_again, 1, 0);
    waited = 0;
    while (sub_status_seen[s_again] == 0) begin
      @(posedge clk);
      waited++;
      if (waited > wait_limit(s_again)) abort("the same tag after a core reset: no code block decoded");
    end
    expect_waiting(2000, "same tag after a core reset in mid-load");
    core_reset(4);
    wait_core_release();
    wait_cycles(2);
    reg_expect(REG_STATUS, 32'h0000_0403, 32'h0, "STATUS after the core reset that ends the wait");

    // a code block cut short waits until a core reset
    submit(2, case_tag[2], 1, STROBE_NEXT, 0, 0, 0, s_cut);
    push_gap(2);
    push_block_beats(2, case_tag[2], s_cut, 0, 0, case_sb_per_block[2] / 2);
    wait_stream_taken("first half of a code block");
    expect_waiting(2000, "code block cut short");
    core_reset(4);
    wait_core_release();
    wait_cycles(2);
    reg_expect(REG_STATUS, 32'h0000_0403, 32'h0, "STATUS after the core reset that ends the wait");
    submit(2, case_tag[2], 1, STROBE_NEXT, 0, 1, 1, s_cut);
    wait_done(s_cut);
    wait_idle();
  endtask

  // MAIN
  initial begin
    rst_n = 0;
    cfg_rst_n = 0;
    sb_data = '0;
    sb_valid = 0;
    sb_first = 0;
    sb_tag = 0;
    hd_ready = 0;
    tmr_valid = 0;
    tmr_tag = 0;
    tmr_blocks = 0;
    tmr_graph = 0;
    tmr_lift = 0;
    tmr_deadline = 0;
    tmr_tick = 0;
    cfg_req = 0;
    cfg_we = 0;
    cfg_addr = 0;
    cfg_wdata = 0;
    scan_en = 0;
    scan_in = 0;
    clk = 0;
    cfg_clk = 0;

    errors = 0;
    finished = 0;
    cycle = 0;
    reset_hold = 12;
    reset_low_edges = 0;
    reset_high_edges = 0;
    core_held = 0;
    first_cycle = 0;
    core_held_since_ns = 0;
    core_resets = 0;
    reset_seen = 0;
    sb_presenting = 0;
    sb_moved = 0;
    sb_flush = 0;
    sb_current = '0;
    sb_accepted = 0;
    blocks_loaded = 0;
    hd_force = -1;
    status_hold_cycles = 0;
    hold_left = 0;
    status_held = 0;
    status_holding = 0;
    hold_groups = 0;
    status_holds = 0;
    hd_waiting = 0;
    hd_waiting_beat = 0;
    hd_taken = 0;
    status_taken = 0;
    strobe_request = 0;
    strobe_when = STROBE_NEXT;
    strobe_ticked = 0;
    busy_gap_ticks = 0;
    gap_busy_seen = 0;
    tick_next = 0;
    burst_active = 0;
    burst_count = 0;
    strobe_edge = 0;
    ticks_wanted = 0;
    tick_spacing = 3;
    last_tick_cycle = 0;
    last_groups = 0;
    last_step_cycle = 0;
    last_step_up = 0;
    idle_run = 0;
    gate_step_now = 8;
    sub_count = 0;
    ready_watch = -1;
    worst_iteration_cycles = 0;
    workload_blocks = 0;
    first_load_end_ns = 0;
    last_unload_start_ns = 0;
    reg_lock = 0;
    host_claimed = 0;
    host_pending = 0;
    submit_claimed = 0;
    submit_pending = 0;
    prepare_pending = 0;
    host_read = 0;
    request_raised_ns = 0;
    request_in_reset = 0;
    ack_seen_ns = 0;
    cfg_low_edges = 0;
    cfg_high_edges = 0;
    cfg_held = 0;
    cfg_reset_seen = 0;
    cfg_last_ack = 0;
    cfg_last_rdata = 0;
    idle_noise = 1;
    background_reads = 1;
    check_need = 0;
    hd_stall_percent = 20;
    sb_gap_percent = 10;
    time_base_on = 0;
    tick_period_ns = 2 * SLOWEST_PERIOD_NS;
    tick_due_ns = 0;
    take_watch = 0;
    ticks_at_take = 0;
    follow_target = 0;
    idle_period_ns = 0.941;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    if (!$value$plusargs("vectors=%s", vector_dir)) vector_dir = "build/vectors";
    if (period_ns < 0.1) period_ns = 0.941;
    clk_high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = $rtoi(period_ns * 1000.0 + 0.5) / 1000.0 - clk_high_ns;
    drive_ns = clk_high_ns / 2;
    sample_ns = clk_high_ns / 2 + clk_low_ns / 2;
    random_sb = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    random_hd = 32'h85EB_CA6B ^ (seed * 32'h0003_0007);
    random_misc = 32'hC2B2_AE35 ^ (seed * 32'h0100_0193);
    split_tests(test_name);
    watchdog_cycles = test_name == "workload" ? 1500000 : 1000000 * test_list.size();
    $display("TEST %s seed %0d clk %0.3f ns, cfg_clk %0.1f ns", test_name, seed, period_ns, CFG_PERIOD_NS);

    start_clocks();
    fork
      begin
        forever begin
          @(posedge clk);
          #(drive_ns);
          core_drive();
          #(sample_ns);
          core_sample();
        end
      end
      cfg_monitor();
      register_host();
      submission_service();
      case_service();
      background_checker();
      busy_gap_monitor();
      time_base();
      power_controller();
      begin
        #(watchdog_cycles * period_ns);
        abort("watchdog: the run did not finish");
      end
    join_none

    // power-on reset of both domains
    repeat (6) @(posedge cfg_clk);
    #(CFG_DRIVE_NS);
    cfg_rst_n = 1;
    while (core_held || reset_hold > 0 || cycle < 16) @(posedge clk);
    repeat (4) @(posedge cfg_clk);

    load_table();
    foreach (test_list[i]) begin
      if (i > 0) between_tests(test_list[i]);
      case (test_list[i])
        "workload":     test_workload();
        "groups":       test_groups();
        "small":        test_small();
        "slack":        test_slack();
        "descriptors":  test_descriptors();
        "core_reset":   test_core_reset();
        "cfg_reset":    test_cfg_reset();
        "realign":      test_realign();
        "registers":    test_registers();
        "cfg_cut":      test_cfg_cut();
        "core_cut":     test_core_cut();
        "cuts":         begin test_cfg_cut(); test_core_cut(); end
        "case":         test_case();
        "ticks":        test_ticks(0);
        "rate_change":  test_ticks(1);
        "short_stream": test_short_stream();
        default:        abort({"unknown test ", test_list[i]});
      endcase
    end
    wait_idle();
    check(hd_queue.size() == 0, "hard-decision beats still expected at the end");
    $display("SUMMARY %0d transport blocks, %0d soft-bit beats taken, %0d hd beats, %0d status beats, %0d core resets",
             sub_count, sb_accepted, hd_taken, status_taken, core_resets);
    finish_run();
  end

endmodule
