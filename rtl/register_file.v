// Core-domain side of the register port and the interface registers.
module register_file (
  input             clk,
  input             reset,
  input             scan_en,

  // PORT CROSSING
  input             request,           // cfg_clk-domain level
  input             request_we,
  input      [7:0]  request_addr,
  input      [31:0] request_wdata,
  output reg        answer,
  output reg [31:0] answer_rdata,
  input             flush,             // cfg_clk-domain level
  output reg        flush_done,

  // ENGINE STATUS
  input             busy,
  input             pending,
  input      [3:0]  groups_on,
  input      [2:0]  target,
  input             decoding,
  input             calculating,       // slack calculation reads its registers
  input             overrun,
  input             malformed,
  input             budget_set,        // pulse with the slack calculation's result
  input      [2:0]  budget_groups,
  input      [4:0]  budget_iterations,
  input             budget_miss,
  input             decoded,           // pulse at the end of a decode
  input      [5:0]  decoded_iterations,
  input             decoded_passed,
  input      [23:0] decoded_cycles,

  // CONFIGURATION
  output reg [4:0]  iter_min,
  output reg [4:0]  iter_max,
  output reg [7:0]  gate_step,
  output reg [7:0]  allowance,
  output reg [11:0] fixed,
  output reg [15:0] switch_time,
  output reg [2:0]  force_groups,
  output reg [11:0] start_bg1,
  output reg [11:0] start_bg2,
  output     [63:0] cycle_times,
  output     [63:0] work_bg1,
  output     [63:0] work_bg2,

  // SHIFT TABLE ACCESS
  output            table_ce,
  output            table_we,
  output     [10:0] table_addr,
  output     [38:0] table_wdata,
  input      [38:0] table_rdata
);

  // RESET VALUES
  localparam [31:0] ID_VALUE       = 32'h4C445043;
  localparam [4:0]  ITER_MIN_RESET = 5'd1;
  localparam [4:0]  ITER_MAX_RESET = 5'd8;
  localparam [7:0]  GATE_STEP_RESET = 8'd8;
  localparam [7:0]  ALLOW_RESET    = 8'd9;
  localparam [11:0] FIXED_RESET    = 12'd96;
  localparam [11:0] START_BG1_RESET = 12'd1024;
  localparam [11:0] START_BG2_RESET = 12'd768;
  localparam [15:0] CYCLE_TIME_RESET = 16'd256;
  localparam [15:0] WORK_BG1_S1_RESET = 16'd355;
  localparam [15:0] WORK_BG1_S2_RESET = 16'd632;
  localparam [15:0] WORK_BG1_S3_RESET = 16'd948;
  localparam [15:0] WORK_BG1_S4_RESET = 16'd1264;
  localparam [15:0] WORK_BG2_S1_RESET = 16'd267;
  localparam [15:0] WORK_BG2_S2_RESET = 16'd394;
  localparam [15:0] WORK_BG2_S3_RESET = 16'd591;
  localparam [15:0] WORK_BG2_S4_RESET = 16'd788;

  // ADDRESSES
  localparam [7:0] ADDR_ID          = 8'h00;
  localparam [7:0] ADDR_STATUS      = 8'h01;
  localparam [7:0] ADDR_ERRORS      = 8'h02;
  localparam [7:0] ADDR_COUNTS      = 8'h03;
  localparam [7:0] ADDR_ITER        = 8'h04;
  localparam [7:0] ADDR_GATE_STEP   = 8'h05;
  localparam [7:0] ADDR_ALLOW       = 8'h06;
  localparam [7:0] ADDR_FIXED       = 8'h07;
  localparam [7:0] ADDR_SWITCH      = 8'h08;
  localparam [7:0] ADDR_FORCE       = 8'h09;
  localparam [7:0] ADDR_START_BG1   = 8'h0A;
  localparam [7:0] ADDR_START_BG2   = 8'h0B;
  localparam [7:0] ADDR_CYCLE_TIME  = 8'h10;   // to 0x13
  localparam [7:0] ADDR_WORK        = 8'h18;   // to 0x1F
  localparam [7:0] ADDR_TABLE_ADDR  = 8'h20;
  localparam [7:0] ADDR_TABLE_LO    = 8'h21;
  localparam [7:0] ADDR_TABLE_HI    = 8'h22;
  localparam [7:0] ADDR_TABLE_READ  = 8'h23;
  localparam [7:0] ADDR_LAST_ITER   = 8'h30;
  localparam [7:0] ADDR_LAST_CYCLES = 8'h31;
  localparam [7:0] ADDR_LAST_BUDGET = 8'h32;

  // ACCESS
  // The core answers a request once, and withdraws the answer when the request
  // falls. A write to a register that the slack calculation reads waits until
  // the calculation is over. Nothing is carried out during a core reset, and an
  // answer given before the reset is kept while its request is up, so that the
  // access is not carried out again when the reset ends.
  wire request_seen;
  wire flush_seen;

  sync_cell u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  sync_cell u_flush_sync (
    .clk (clk),
    .d   (flush),
    .q   (flush_seen)
  );

  wire calculation_register = (request_addr >= ADDR_ITER && request_addr <= ADDR_START_BG2) ||
                              (request_addr >= ADDR_CYCLE_TIME && request_addr <= ADDR_WORK + 8'd7);
  wire held_off = request_we & calculating & calculation_register;
  wire access = request_seen & ~answer & ~held_off & ~reset;
  wire write = access & request_we;
  wire read = access & ~request_we;

  always @(posedge clk) begin
    answer <= request_seen & (answer | access);
  end

  // The port's drain ends on this level, so it must rise only after the answer has fallen.
  always @(posedge clk) begin
    flush_done <= flush_seen & ~request_seen & ~answer;
  end

  // TABLE ACCESS
  // The engine uses the table while busy, so a host access then is dropped.
  wire table_write = write & (request_addr == ADDR_TABLE_HI);
  wire table_read = write & (request_addr == ADDR_TABLE_READ);
  wire table_refused = (table_write | table_read) & busy;
  reg  table_capture;              // table_rdata holds a host read
  reg  [10:0] table_address;
  reg  [31:0] table_low;
  reg  [6:0]  table_high;

  assign table_ce = (table_write | table_read) & ~busy;
  assign table_we = table_write;
  assign table_addr = table_address;
  assign table_wdata = {request_wdata[6:0], table_low};

  always @(posedge clk) begin
    if (reset) begin
      table_capture <= 1'b0;
    end else begin
      table_capture <= table_read & ~busy;
    end
  end

  // CONFIGURATION REGISTERS
  reg [15:0] cycle_time1;
  reg [15:0] cycle_time2;
  reg [15:0] cycle_time3;
  reg [15:0] cycle_time4;
  reg [15:0] work_bg1_s1;
  reg [15:0] work_bg1_s2;
  reg [15:0] work_bg1_s3;
  reg [15:0] work_bg1_s4;
  reg [15:0] work_bg2_s1;
  reg [15:0] work_bg2_s2;
  reg [15:0] work_bg2_s3;
  reg [15:0] work_bg2_s4;

  wire config_clk;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (write | table_capture | reset),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always @(posedge config_clk) begin
    if (reset) begin
      iter_min <= ITER_MIN_RESET;
      iter_max <= ITER_MAX_RESET;
      gate_step <= GATE_STEP_RESET;
      allowance <= ALLOW_RESET;
      fixed <= FIXED_RESET;
      switch_time <= 16'd0;
      force_groups <= 3'd0;
      start_bg1 <= START_BG1_RESET;
      start_bg2 <= START_BG2_RESET;
      cycle_time1 <= CYCLE_TIME_RESET;
      cycle_time2 <= CYCLE_TIME_RESET;
      cycle_time3 <= CYCLE_TIME_RESET;
      cycle_time4 <= CYCLE_TIME_RESET;
      work_bg1_s1 <= WORK_BG1_S1_RESET;
      work_bg1_s2 <= WORK_BG1_S2_RESET;
      work_bg1_s3 <= WORK_BG1_S3_RESET;
      work_bg1_s4 <= WORK_BG1_S4_RESET;
      work_bg2_s1 <= WORK_BG2_S1_RESET;
      work_bg2_s2 <= WORK_BG2_S2_RESET;
      work_bg2_s3 <= WORK_BG2_S3_RESET;
      work_bg2_s4 <= WORK_BG2_S4_RESET;
      table_address <= 11'd0;
      table_low <= 32'd0;
      table_high <= 7'd0;
    end else if (table_capture) begin
      table_low <= table_rdata[31:0];
      table_high <= table_rdata[38:32];
    end else if (write) begin
      case (request_addr)
        ADDR_ITER: begin
          iter_min <= request_wdata[4:0];
          iter_max <= request_wdata[12:8];
        end
        ADDR_GATE_STEP: gate_step <= request_wdata[7:0];
        ADDR_ALLOW: allowance <= request_wdata[7:0];
        ADDR_FIXED: fixed <= request_wdata[11:0];
        ADDR_SWITCH: switch_time <= request_wdata[15:0];
        ADDR_FORCE: force_groups <= request_wdata[2:0];
        ADDR_START_BG1: start_bg1 <= request_wdata[11:0];
        ADDR_START_BG2: start_bg2 <= request_wdata[11:0];
        ADDR_TABLE_ADDR: table_address <= request_wdata[10:0];
        ADDR_TABLE_LO: table_low <= request_wdata;
        ADDR_TABLE_HI: begin
          if (!busy) begin
            table_high <= request_wdata[6:0];
            table_address <= table_address + 11'd1;
          end
        end
        8'h10: cycle_time1 <= request_wdata[15:0];
        8'h11: cycle_time2 <= request_wdata[15:0];
        8'h12: cycle_time3 <= request_wdata[15:0];
        8'h13: cycle_time4 <= request_wdata[15:0];
        8'h18: work_bg1_s1 <= request_wdata[15:0];
        8'h19: work_bg1_s2 <= request_wdata[15:0];
        8'h1A: work_bg1_s3 <= request_wdata[15:0];
        8'h1B: work_bg1_s4 <= request_wdata[15:0];
        8'h1C: work_bg2_s1 <= request_wdata[15:0];
        8'h1D: work_bg2_s2 <= request_wdata[15:0];
        8'h1E: work_bg2_s3 <= request_wdata[15:0];
        8'h1F: work_bg2_s4 <= request_wdata[15:0];
        default: ;
      endcase
    end
  end

  assign cycle_times = {cycle_time4, cycle_time3, cycle_time2, cycle_time1};
  assign work_bg1 = {work_bg1_s4, work_bg1_s3, work_bg1_s2, work_bg1_s1};
  assign work_bg2 = {work_bg2_s4, work_bg2_s3, work_bg2_s2, work_bg2_s1};

  // EVENT REGISTERS
  reg [3:0]  errors;               // [0] overrun, [1] descriptor, [2] table, [3] miss
  reg [7:0]  overruns;
  reg [7:0]  misses;
  reg        last_miss;
  reg [5:0]  last_iterations;
  reg        last_passed;
  reg [23:0] last_cycles;
  reg [4:0]  last_budget;
  reg [2:0]  last_groups;

  wire [3:0] error_events = {budget_set & budget_miss, table_refused, malformed, overrun};
  wire [3:0] error_clears = (write && request_addr == ADDR_ERRORS) ? request_wdata[3:0] : 4'd0;

  // A flag raised in the cycle of a clearing write stays set.
  always @(posedge clk) begin
    if (reset) begin
      errors <= 4'd0;
      overruns <= 8'd0;
      misses <= 8'd0;
      last_miss <= 1'b0;
      last_iterations <= 6'd0;
      last_passed <= 1'b0;
      last_cycles <= 24'd0;
      last_budget <= 5'd0;
      last_groups <= 3'd0;
    end else begin
      errors <= (errors & ~error_clears) | error_events;
      if (overrun && overruns != 8'hFF) begin
        overruns <= overruns + 8'd1;
      end
      if (budget_set && budget_miss && misses != 8'hFF) begin
        misses <= misses + 8'd1;
      end
      if (budget_set) begin
        last_miss <= budget_miss;
        last_budget <= budget_iterations;
        last_groups <= budget_groups;
      end
      if (decoded) begin
        last_iterations <= decoded_iterations;
        last_passed <= decoded_passed;
        last_cycles <= decoded_cycles;
      end
    end
  end

  // READ DATA
  reg [31:0] read_value;

  always @(*) begin
    case (request_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_STATUS: read_value = {21'd0, decoding, last_miss, target, groups_on, pending, busy};
      ADDR_ERRORS: read_value = {28'd0, errors};
      ADDR_COUNTS: read_value = {16'd0, misses, overruns};
      ADDR_ITER: read_value = {19'd0, iter_max, 3'd0, iter_min};
      ADDR_GATE_STEP: read_value = {24'd0, gate_step};
      ADDR_ALLOW: read_value = {24'd0, allowance};
      ADDR_FIXED: read_value = {20'd0, fixed};
      ADDR_SWITCH: read_value = {16'd0, switch_time};
      ADDR_FORCE: read_value = {29'd0, force_groups};
      ADDR_START_BG1: read_value = {20'd0, start_bg1};
      ADDR_START_BG2: read_value = {20'd0, start_bg2};
      8'h10: read_value = {16'd0, cycle_time1};
      8'h11: read_value = {16'd0, cycle_time2};
      8'h12: read_value = {16'd0, cycle_time3};
      8'h13: read_value = {16'd0, cycle_time4};
      8'h18: read_value = {16'd0, work_bg1_s1};
      8'h19: read_value = {16'd0, work_bg1_s2};
      8'h1A: read_value = {16'd0, work_bg1_s3};
      8'h1B: read_value = {16'd0, work_bg1_s4};
      8'h1C: read_value = {16'd0, work_bg2_s1};
      8'h1D: read_value = {16'd0, work_bg2_s2};
      8'h1E: read_value = {16'd0, work_bg2_s3};
      8'h1F: read_value = {16'd0, work_bg2_s4};
      ADDR_TABLE_ADDR: read_value = {21'd0, table_address};
      ADDR_TABLE_LO: read_value = table_low;
      ADDR_TABLE_HI: read_value = {25'd0, table_high};
      ADDR_LAST_ITER: read_value = {25'd0, last_passed, last_iterations};
      ADDR_LAST_CYCLES: read_value = {8'd0, last_cycles};
      ADDR_LAST_BUDGET: read_value = {21'd0, last_groups, 3'd0, last_budget};
      default: read_value = 32'd0;
    endcase
  end

  always @(posedge clk) begin
    if (read) begin
      answer_rdata <= read_value;
    end
  end

endmodule
