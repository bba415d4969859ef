// NR PDSCH layered LDPC decoder engine with deadline-driven lane-group scaling.
module ldpc_engine (
  input          clk,
  input          rst_n,
  input          cfg_clk,
  input          cfg_rst_n,

  input  [255:0] sb_data,
  input          sb_valid,
  input          sb_first,
  input  [3:0]   sb_tag,
  output         sb_ready,

  output [31:0]  hd_data,
  output         hd_valid,
  output         hd_last,
  input          hd_ready,

  input          tmr_valid,
  input  [3:0]   tmr_tag,
  input  [7:0]   tmr_blocks,
  input          tmr_graph,
  input  [8:0]   tmr_lift,
  input  [19:0]  tmr_deadline,
  input          tmr_tick,

  output [3:0]   pwr_groups,
  output [2:0]   pwr_target,
  output         pwr_busy,
  output         pwr_miss,

  input          cfg_req,
  input          cfg_we,
  input  [7:0]   cfg_addr,
  input  [31:0]  cfg_wdata,
  output         cfg_ack,
  output [31:0]  cfg_rdata,

  input          scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  [7:0]   scan_in,          // connected by scan insertion
  // verilator lint_on UNUSEDSIGNAL
  output [7:0]   scan_out
);

  assign scan_out = 8'd0;

  // RESETS
  wire reset;
  wire cfg_reset;

  reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (reset)
  );

  reset_sync u_cfg_reset_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .reset (cfg_reset)
  );

  // REGISTER PORT
  wire        request;
  wire        request_we;
  wire [7:0]  request_addr;
  wire [31:0] request_wdata;
  wire        answer;
  wire [31:0] answer_rdata;
  wire        flush;
  wire        flush_done;

  cfg_port u_cfg_port (
    .cfg_clk       (cfg_clk),
    .cfg_reset     (cfg_reset),
    .scan_en       (scan_en),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .request       (request),
    .request_we    (request_we),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .answer        (answer),
    .answer_rdata  (answer_rdata),
    .flush         (flush),
    .flush_done    (flush_done)
  );

  wire [4:0]  iter_min;
  wire [4:0]  iter_max;
  wire [7:0]  gate_step;
  wire [7:0]  allowance;
  wire [11:0] fixed;
  wire [15:0] switch_time;
  wire [2:0]  force_groups;
  wire [11:0] start_bg1;
  wire [11:0] start_bg2;
  wire [63:0] cycle_times;
  wire [63:0] work_bg1;
  wire [63:0] work_bg2;
  wire        host_table_ce;
  wire        host_table_we;
  wire [10:0] host_table_addr;
  wire [38:0] host_table_wdata;
  wire [38:0] table_rdata;

  wire        busy;
  wire        pending;
  wire        decoding;
  wire        calc_running;
  wire        overrun;
  wire        malformed;
  wire        calc_done;
  wire [2:0]  calc_groups;
  wire [2:0]  calc_passes;
  wire [4:0]  calc_budget;
  wire        calc_miss;
  wire        decoder_done;
  wire [5:0]  decoder_iterations;
  wire        decoder_passed;
  wire [23:0] decoder_cycles;
  wire [3:0]  groups_on;
  wire [2:0]  target;

  register_file u_register_file (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .request            (request),
    .request_we         (request_we),
    .request_addr       (request_addr),
    .request_wdata      (request_wdata),
    .answer             (answer),
    .answer_rdata       (answer_rdata),
    .flush              (flush),
    .flush_done         (flush_done),
    .busy               (busy),
    .pending            (pending),
    .groups_on          (groups_on),
    .target             (target),
    .decoding           (decoding),
    .calculating        (calc_running),
    .overrun            (overrun),
    .malformed          (malformed),
    .budget_set         (calc_done),
    .budget_groups      (calc_groups),
    .budget_iterations  (calc_budget),
    .budget_miss        (calc_miss),
    .decoded            (decoder_done),
    .decoded_iterations (decoder_iterations),
    .decoded_passed     (decoder_passed),
    .decoded_cycles     (decoder_cycles),
    .iter_min           (iter_min),
    .iter_max           (iter_max),
    .gate_step          (gate_step),
    .allowance          (allowance),
    .fixed              (fixed),
    .switch_time        (switch_time),
    .force_groups       (force_groups),
    .start_bg1          (start_bg1),
    .start_bg2          (start_bg2),
    .cycle_times        (cycle_times),
    .work_bg1           (work_bg1),
    .work_bg2           (work_bg2),
    .table_ce           (host_table_ce),
    .table_we           (host_table_we),
    .table_addr         (host_table_addr),
    .table_wdata        (host_table_wdata),
    .table_rdata        (table_rdata)
  );

  // DESCRIPTORS
  wire        idle;
  wire        take;
  wire [3:0]  current_tag;
  wire [7:0]  current_blocks;
  wire        current_graph;
  wire [8:0]  current_lift;
  wire [2:0]  current_set;
  wire [5:0]  current_positions;
  wire [3:0]  current_words;
  wire [19:0] current_deadline;

  descriptor_intake u_descriptor_intake (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .tmr_valid         (tmr_valid),
    .tmr_tag           (tmr_tag),
    .tmr_blocks        (tmr_blocks),
    .tmr_graph         (tmr_graph),
    .tmr_lift          (tmr_lift),
    .tmr_deadline      (tmr_deadline),
    .tmr_tick          (tmr_tick),
    .idle              (idle),
    .take              (take),
    .pending           (pending),
    .overrun           (overrun),
    .malformed         (malformed),
    .current_tag       (current_tag),
    .current_blocks    (current_blocks),
    .current_graph     (current_graph),
    .current_lift      (current_lift),
    .current_set       (current_set),
    .current_positions (current_positions),
    .current_words     (current_words),
    .current_deadline  (current_deadline)
  );

  // SEQUENCE
  wire        prep_start;
  wire        prep_done;
  wire        calc_start;
  wire [7:0]  step_time;
  wire        step_on;
  wire        on_done;
  wire        step_off;
  wire        off_done;
  wire        load_start;
  wire        load_done;
  wire        decode_start;
  wire        unload_start;
  wire        unload_done;
  wire [9:0]  load_last;
  wire [9:0]  unload_last;
  wire [31:0] position_mask;
  wire [31:0] status;
  wire        app_to_decoder;
  wire        app_to_load;
  wire        table_to_prep;
  wire        table_to_decoder;

  engine_control u_engine_control (
    .clk               (clk),
    .reset             (reset),
    .take              (take),
    .tag               (current_tag),
    .blocks            (current_blocks),
    .graph             (current_graph),
    .positions         (current_positions),
    .words             (current_words),
    .gate_step         (gate_step),
    .idle              (idle),
    .busy              (busy),
    .decoding          (decoding),
    .prep_start        (prep_start),
    .prep_done         (prep_done),
    .calc_start        (calc_start),
    .calc_done         (calc_done),
    .calc_groups       (calc_groups),
    .calc_miss         (calc_miss),
    .step_time         (step_time),
    .step_on           (step_on),
    .on_done           (on_done),
    .step_off          (step_off),
    .off_done          (off_done),
    .load_start        (load_start),
    .load_done         (load_done),
    .decode_start      (decode_start),
    .decode_done       (decoder_done),
    .decode_iterations (decoder_iterations),
    .decode_passed     (decoder_passed),
    .unload_start      (unload_start),
    .unload_done       (unload_done),
    .load_last         (load_last),
    .unload_last       (unload_last),
    .position_mask     (position_mask),
    .status            (status),
    .app_to_decoder    (app_to_decoder),
    .app_to_load       (app_to_load),
    .table_to_prep     (table_to_prep),
    .table_to_decoder  (table_to_decoder)
  );

  // ENGINE CLOCK
  // Everything that works only on a transport block runs on a clock that stops while the
  // engine is idle, so that its branch of the tree is quiet between slots. The register port,
  // descriptor intake, sequence, gating sequencer, stream ports and shift-table SRAM stay on
  // clk. The engine leaves IDLE at the edge that takes a descriptor, and every start that
  // reaches a gated unit follows that edge.
  // The gate sits ahead of the tree, so its enable comes straight from a register of its own,
  // placed beside it. The register looks one cycle ahead: a take, a busy sequence or the core
  // reset lets the next edge through. A reset that starts while idle reaches the gated units
  // from its second edge on, and rst_n must be low for at least two edges, so they see one.
  // One more edge passes after a reset ends and after the sequence returns to IDLE.
  reg  engine_on;
  wire engine_clk;

  always @(posedge clk) begin
    engine_on <= reset | busy | take;
  end

  clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_on),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  slack_calculator u_slack_calculator (
    .clk          (engine_clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .start        (calc_start),
    .graph        (current_graph),
    .positions    (current_positions),
    .words        (current_words),
    .blocks       (current_blocks),
    .deadline     (current_deadline),
    .iter_min     (iter_min),
    .iter_max     (iter_max),
    .gate_step    (gate_step),
    .allowance    (allowance),
    .fixed        (fixed),
    .switch_time  (switch_time),
    .force_groups (force_groups),
    .start_time   (current_graph ? start_bg2 : start_bg1),
    .cycle_times  (cycle_times),
    .work         (current_graph ? work_bg2 : work_bg1),
    .running      (calc_running),
    .done         (calc_done),
    .groups       (calc_groups),
    .passes       (calc_passes),
    .budget       (calc_budget),
    .miss         (calc_miss)
  );

  wire        prep_table_ce;
  wire        prep_table_we;
  wire [10:0] prep_table_addr;
  wire [38:0] prep_table_wdata;

  table_prep u_table_prep (
    .clk         (engine_clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .start       (prep_start),
    .graph       (current_graph),
    .set_index   (current_set),
    .lift        (current_lift),
    .words       (current_words),
    .done        (prep_done),
    .table_ce    (prep_table_ce),
    .table_we    (prep_table_we),
    .table_addr  (prep_table_addr),
    .table_wdata (prep_table_wdata),
    .table_rdata (table_rdata[34:0])
  );

  gating_sequencer u_gating_sequencer (
    .clk        (clk),
    .reset      (reset),
    .step_on    (step_on),
    .step_off   (step_off),
    .count      (calc_groups),
    .miss       (calc_miss),
    .gate_step  (step_time),
    .busy       (busy),
    .on_done    (on_done),
    .off_done   (off_done),
    .pwr_groups (groups_on),
    .pwr_target (target),
    .pwr_busy   (pwr_busy),
    .pwr_miss   (pwr_miss)
  );

  assign pwr_groups = groups_on;
  assign pwr_target = target;

  // SOFT BITS AND HARD DECISIONS
  wire [3:0]   load_ce;
  wire         load_we;
  wire [7:0]   load_row;
  wire [255:0] load_wdata;
  wire [3:0]   unload_ce;
  wire [7:0]   unload_row;
  wire [127:0] app_signs;

  soft_bit_load u_soft_bit_load (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .start     (load_start),
    .tag       (current_tag),
    .words     (current_words),
    .last_addr (load_last),
    .done      (load_done),
    .sb_data   (sb_data),
    .sb_valid  (sb_valid),
    .sb_first  (sb_first),
    .sb_tag    (sb_tag),
    .sb_ready  (sb_ready),
    .app_ce    (load_ce),
    .app_we    (load_we),
    .app_row   (load_row),
    .app_wdata (load_wdata)
  );

  hard_decision_unload u_hard_decision_unload (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .start         (unload_start),
    .last_addr     (unload_last),
    .position_mask (position_mask),
    .status        (status),
    .done          (unload_done),
    .app_ce        (unload_ce),
    .app_row       (unload_row),
    .app_signs     (app_signs),
    .hd_data       (hd_data),
    .hd_valid      (hd_valid),
    .hd_last       (hd_last),
    .hd_ready      (hd_ready)
  );

  // DECODE CORE
  wire          decoder_table_ce;
  wire [10:0]   decoder_table_addr;
  wire [3:0]    decoder_app_ce;
  wire [3:0]    decoder_app_we;
  wire [31:0]   decoder_app_addr;
  wire [1023:0] decoder_app_wdata;
  wire [1023:0] app_rdata;
  wire          state_ce;
  wire          state_we;
  wire [10:0]   state_addr;
  wire [194:0]  state_wdata;
  wire [194:0]  state_rdata;

  ldpc_decoder u_ldpc_decoder (
    .clk           (engine_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .start         (decode_start),
    .graph         (current_graph),
    .lift_p        (current_positions),
    .lift_d        (current_words),
    .groups        (calc_groups),
    .passes        (calc_passes),
    .budget        (calc_budget),
    // verilator lint_off PINCONNECTEMPTY
    .busy          (),
    // verilator lint_on PINCONNECTEMPTY
    .done          (decoder_done),
    .iterations    (decoder_iterations),
    .passed        (decoder_passed),
    .decode_cycles (decoder_cycles),
    .table_ce      (decoder_table_ce),
    .table_addr    (decoder_table_addr),
    .table_rdata   (table_rdata),
    .app_ce        (decoder_app_ce),
    .app_we        (decoder_app_we),
    .app_addr      (decoder_app_addr),
    .app_wdata     (decoder_app_wdata),
    .app_rdata     (app_rdata),
    .state_ce      (state_ce),
    .state_we      (state_we),
    .state_addr    (state_addr),
    .state_wdata   (state_wdata),
    .state_rdata   (state_rdata)
  );

  // APP BANKS
  // The decoder owns the banks while it decodes; otherwise the load or the
  // unload does. The select comes from the sequence state, so it is static
  // around every access.
  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : app_bank
      wire [255:0] bank_rdata;
      wire         bank_ce = app_to_decoder ? decoder_app_ce[b] : (load_ce[b] | unload_ce[b]);
      wire         bank_we = app_to_decoder ? decoder_app_we[b] : (load_we & load_ce[b]);
      wire [7:0]   bank_addr = app_to_decoder ? decoder_app_addr[8*b +: 8] : (app_to_load ? load_row : unload_row);
      wire [255:0] bank_wdata = app_to_decoder ? decoder_app_wdata[256*b +: 256] : load_wdata;

      app_ram u_app_ram (
        .clk     (engine_clk),
        .scan_en (scan_en),
        .ce      (bank_ce),
        .we      (bank_we),
        .addr    (bank_addr),
        .wdata   (bank_wdata),
        .rdata   (bank_rdata)
      );

      assign app_rdata[256*b +: 256] = bank_rdata;

      genvar m;
      for (m = 0; m < 32; m = m + 1) begin : sign
        assign app_signs[32*b + m] = bank_rdata[8*m + 7];
      end
    end
  endgenerate

  // SHIFT TABLE
  wire        table_ce = table_to_prep ? prep_table_ce : (table_to_decoder ? decoder_table_ce : host_table_ce);
  wire        table_we = table_to_prep ? prep_table_we : (~table_to_decoder & host_table_we);
  wire [10:0] table_addr = table_to_prep ? prep_table_addr : (table_to_decoder ? decoder_table_addr : host_table_addr);
  wire [38:0] table_wdata = table_to_prep ? prep_table_wdata : host_table_wdata;

  state_ram u_table_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (table_ce),
    .we      (table_we),
    .addr    (table_addr),
    .wdata   (table_wdata),
    .rdata   (table_rdata)
  );

  // CHECK-NODE STATE
  generate
    for (b = 0; b < 5; b = b + 1) begin : state_column
      state_ram u_state_ram (
        .clk     (engine_clk),
        .scan_en (scan_en),
        .ce      (state_ce),
        .we      (state_we),
        .addr    (state_addr),
        .wdata   (state_wdata[39*b +: 39]),
        .rdata   (state_rdata[39*b +: 39])
      );
    end
  endgenerate

endmodule
