// Lane-group stepping and the power-setting outputs.
module gating_sequencer (
  input            clk,
  input            reset,

  input            step_on,      // pulse: turn groups 0 to count-1 on
  input            step_off,     // pulse: turn them off again
  input      [2:0] count,        // G, 1 to 4
  input            miss,
  input      [7:0] gate_step,    // cycles between steps
  input            busy,         // from a register, since pwr_busy may be sampled asynchronously
  output reg       on_done,
  output reg       off_done,

  output     [3:0] pwr_groups,
  output     [2:0] pwr_target,
  output           pwr_busy,
  output           pwr_miss
);

  reg [3:0] groups_on;
  reg [2:0] target;
  reg       target_miss;
  reg       stepping_on;
  reg       stepping_off;
  reg [2:0] steps_left;
  reg [7:0] wait_left;

  wire step_due = (wait_left == 8'd0) | (wait_left == 8'd1);

  // STEP TIMER
  // A step takes GATE_STEP cycles, or one if GATE_STEP is 0. Groups go on in
  // ascending order and off in descending order.
  always @(posedge clk) begin
    if (reset) begin
      groups_on <= 4'd0;
      target <= 3'd0;
      target_miss <= 1'b0;
      stepping_on <= 1'b0;
      stepping_off <= 1'b0;
      steps_left <= 3'd0;
      wait_left <= 8'd0;
      on_done <= 1'b0;
      off_done <= 1'b0;
    end else begin
      on_done <= 1'b0;
      off_done <= 1'b0;
      if (step_on) begin
        target <= count;
        target_miss <= miss;
        stepping_on <= 1'b1;
        steps_left <= count - 3'd1;
        wait_left <= gate_step;
        groups_on <= 4'b0001;
      end else if (step_off) begin
        stepping_off <= 1'b1;
        steps_left <= target - 3'd1;
        wait_left <= gate_step;
        groups_on <= groups_on & {1'b0, groups_on[3:1]};
      end else if (stepping_on | stepping_off) begin
        if (!step_due) begin
          wait_left <= wait_left - 8'd1;
        end else if (steps_left != 3'd0) begin
          steps_left <= steps_left - 3'd1;
          wait_left <= gate_step;
          if (stepping_on) begin
            groups_on <= {groups_on[2:0], 1'b1};
          end else begin
            groups_on <= groups_on & {1'b0, groups_on[3:1]};
          end
        end else begin
          stepping_on <= 1'b0;
          stepping_off <= 1'b0;
          on_done <= stepping_on;
          off_done <= stepping_off;
          if (stepping_off) begin
            target <= 3'd0;
            target_miss <= 1'b0;
          end
        end
      end
    end
  end

  // OUTPUTS
  // Reset acts on these pins at once, so nothing reads a group as on while the
  // core is in reset.
  assign pwr_groups = groups_on & {4{~reset}};
  assign pwr_target = target & {3{~reset}};
  assign pwr_busy = busy & ~reset;
  assign pwr_miss = target_miss & ~reset;

endmodule
