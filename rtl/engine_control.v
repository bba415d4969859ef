// Transport-block sequence of preparation, group stepping, load, decode and unload.
module engine_control (
  input             clk,
  input             reset,

  // CURRENT DESCRIPTOR
  input             take,
  input      [3:0]  tag,
  input      [7:0]  blocks,
  input             graph,
  input      [5:0]  positions,
  input      [3:0]  words,
  input      [7:0]  gate_step,
  output            idle,
  output            busy,
  output            decoding,

  // PREPARATION
  output reg        prep_start,
  input             prep_done,
  output reg        calc_start,
  input             calc_done,
  input      [2:0]  calc_groups,
  input             calc_miss,
  output reg [7:0]  step_time,         // GATE_STEP taken at the calculation's start

  // GATING
  output reg        step_on,
  input             on_done,
  output reg        step_off,
  input             off_done,

  // CODE BLOCKS
  output reg        load_start,
  input             load_done,
  output reg        decode_start,
  input             decode_done,
  input      [5:0]  decode_iterations,
  input             decode_passed,
  output reg        unload_start,
  input             unload_done,
  output reg [9:0]  load_last,         // N*D - 1
  output reg [9:0]  unload_last,       // K*D - 1
  output reg [31:0] position_mask,
  output     [31:0] status,

  // MEMORY OWNERSHIP
  output            app_to_decoder,
  output            app_to_load,
  output            table_to_prep,
  output            table_to_decoder
);

  localparam IDLE     = 3'd0;
  localparam PREP     = 3'd1;
  localparam STEP_ON  = 3'd2;
  localparam LOAD     = 3'd3;
  localparam DECODE   = 3'd4;
  localparam UNLOAD   = 3'd5;
  localparam STEP_OFF = 3'd6;

  reg [2:0] state;
  reg       running;                 // state is not IDLE, from a register of its own
  reg       prep_finished;
  reg       calc_finished;
  reg [7:0] block;
  reg [5:0] iterations;
  reg       passed;

  assign idle = (state == IDLE);
  assign busy = running;
  assign decoding = (state == DECODE);
  assign app_to_decoder = (state == DECODE);
  assign app_to_load = (state == LOAD);
  assign table_to_prep = (state == PREP);
  assign table_to_decoder = (state == DECODE);

  // STATUS BEAT
  assign status = {8'd0, block, 1'b0, calc_groups, tag, calc_miss, passed, iterations};

  // WORD COUNTS
  wire [9:0] times_four = {4'd0, words, 2'd0};
  wire [9:0] times_two = {5'd0, words, 1'b0};
  wire [9:0] stream_words = graph ? {1'b0, words, 5'd0} + {2'd0, words, 4'd0} + times_four : {words, 6'd0} + times_four;
  wire [9:0] systematic_words = graph ? {3'd0, words, 3'd0} + times_two : {2'd0, words, 4'd0} + times_four + times_two;

  // SEQUENCE
  always @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      running <= 1'b0;
      prep_finished <= 1'b0;
      calc_finished <= 1'b0;
      block <= 8'd0;
      iterations <= 6'd0;
      passed <= 1'b0;
      prep_start <= 1'b0;
      calc_start <= 1'b0;
      step_on <= 1'b0;
      step_off <= 1'b0;
      load_start <= 1'b0;
      decode_start <= 1'b0;
      unload_start <= 1'b0;
      step_time <= 8'd0;
      load_last <= 10'd0;
      unload_last <= 10'd0;
      position_mask <= 32'd0;
    end else begin
      prep_start <= 1'b0;
      calc_start <= 1'b0;
      step_on <= 1'b0;
      step_off <= 1'b0;
      load_start <= 1'b0;
      decode_start <= 1'b0;
      unload_start <= 1'b0;
      if (calc_start) begin
        step_time <= gate_step;
      end
      case (state)
        IDLE: begin
          prep_finished <= 1'b0;
          calc_finished <= 1'b0;
          block <= 8'd0;
          if (take) begin
            state <= PREP;
            running <= 1'b1;
            prep_start <= 1'b1;
            calc_start <= 1'b1;
          end
        end
        PREP: begin
          load_last <= stream_words - 10'd1;
          unload_last <= systematic_words - 10'd1;
          position_mask <= ~(32'hFFFFFFFF << positions);
          if (prep_done) begin
            prep_finished <= 1'b1;
          end
          if (calc_done) begin
            calc_finished <= 1'b1;
          end
          if ((prep_finished | prep_done) & (calc_finished | calc_done)) begin
            state <= STEP_ON;
            step_on <= 1'b1;
          end
        end
        STEP_ON: begin
          if (on_done) begin
            state <= LOAD;
            load_start <= 1'b1;
          end
        end
        LOAD: begin
          if (load_done) begin
            state <= DECODE;
            decode_start <= 1'b1;
          end
        end
        DECODE: begin
          if (decode_done) begin
            state <= UNLOAD;
            unload_start <= 1'b1;
            iterations <= decode_iterations;
            passed <= decode_passed;
          end
        end
        UNLOAD: begin
          if (unload_done) begin
            if (block == blocks - 8'd1) begin
              state <= STEP_OFF;
              step_off <= 1'b1;
            end else begin
              state <= LOAD;
              load_start <= 1'b1;
              block <= block + 8'd1;
            end
          end
        end
        default: begin
          if (off_done) begin
            state <= IDLE;
            running <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
