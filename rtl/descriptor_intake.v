// Descriptor strobe, one-deep pending register and deadline countdown.
module descriptor_intake (
  input             clk,
  input             reset,
  input             scan_en,

  input             tmr_valid,
  input      [3:0]  tmr_tag,
  input      [7:0]  tmr_blocks,
  input             tmr_graph,
  input      [8:0]  tmr_lift,
  input      [19:0] tmr_deadline,
  input             tmr_tick,

  input             idle,          // engine can take a descriptor in this cycle
  output            take,
  output            pending,
  output reg        overrun,       // event pulses for the register file
  output reg        malformed,

  output reg [3:0]  current_tag,
  output reg [7:0]  current_blocks,
  output reg        current_graph,
  output reg [8:0]  current_lift,
  output reg [2:0]  current_set,
  output reg [5:0]  current_positions,
  output reg [3:0]  current_words,
  output     [19:0] current_deadline  // counts the tick of the cycle before
);

  // INPUT STAGE
  // The strobe and tick are registered before any decision, because they arrive
  // late in the cycle. The stage therefore acts one cycle after the strobe, and
  // the pending register below holds what survives from the cycle before.
  reg        strobe;
  reg        tick;
  reg [3:0]  stage_tag;
  reg [7:0]  stage_blocks;
  reg        stage_graph;
  reg [8:0]  stage_lift;
  reg [19:0] stage_deadline;
  wire       stage_clk;

  always @(posedge clk) begin
    if (reset) begin
      strobe <= 1'b0;
      tick <= 1'b0;
    end else begin
      strobe <= tmr_valid;
      tick <= tmr_tick;
    end
  end

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (tmr_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always @(posedge stage_clk) begin
    stage_tag <= tmr_tag;
    stage_blocks <= tmr_blocks;
    stage_graph <= tmr_graph;
    stage_lift <= tmr_lift;
    stage_deadline <= tmr_deadline;
  end

  // CHECK
  wire       lift_valid;
  wire [2:0] stage_set;
  wire [5:0] stage_positions;
  wire [3:0] stage_words;

  lift_decode u_lift_decode (
    .lift      (stage_lift),
    .valid     (lift_valid),
    .set_index (stage_set),
    .positions (stage_positions),
    .words     (stage_words)
  );

  wire well_formed = lift_valid & (stage_blocks != 8'd0);
  wire accepted = strobe & well_formed;

  // PENDING REGISTER
  reg        pend_valid;
  reg [3:0]  pend_tag;
  reg [7:0]  pend_blocks;
  reg        pend_graph;
  reg [8:0]  pend_lift;
  reg [2:0]  pend_set;
  reg [5:0]  pend_positions;
  reg [3:0]  pend_words;
  reg [19:0] pend_deadline;

  wire [19:0] pend_counted = (tick && pend_deadline != 20'd0) ? pend_deadline - 20'd1 : pend_deadline;
  reg  [19:0] current_remaining;
  wire [19:0] current_counted = (tick && current_remaining != 20'd0) ? current_remaining - 20'd1 : current_remaining;

  // The tick of the cycle that takes a descriptor is registered after the take, so the
  // calculation, which starts one cycle later, reads the deadline with that tick counted.
  assign current_deadline = current_counted;

  // The descriptor that is pending in this cycle: the surviving one, else the
  // strobe of the cycle before.
  wire        next_valid = pend_valid | accepted;
  wire [3:0]  next_tag = pend_valid ? pend_tag : stage_tag;
  wire [7:0]  next_blocks = pend_valid ? pend_blocks : stage_blocks;
  wire        next_graph = pend_valid ? pend_graph : stage_graph;
  wire [8:0]  next_lift = pend_valid ? pend_lift : stage_lift;
  wire [2:0]  next_set = pend_valid ? pend_set : stage_set;
  wire [5:0]  next_positions = pend_valid ? pend_positions : stage_positions;
  wire [3:0]  next_words = pend_valid ? pend_words : stage_words;
  wire [19:0] next_deadline = pend_valid ? pend_counted : stage_deadline;

  assign take = next_valid & idle;
  assign pending = pend_valid;

  always @(posedge clk) begin
    if (reset) begin
      pend_valid <= 1'b0;
      overrun <= 1'b0;
      malformed <= 1'b0;
    end else begin
      pend_valid <= next_valid & ~idle;
      overrun <= accepted & pend_valid;
      malformed <= strobe & ~well_formed;
    end
  end

  wire fields_enable = strobe | pend_valid | ~idle | reset;
  wire fields_clk;

  clock_gate u_fields_gate (
    .clk         (clk),
    .enable      (fields_enable),
    .test_enable (scan_en),
    .gated_clk   (fields_clk)
  );

  always @(posedge fields_clk) begin
    if (next_valid) begin
      pend_tag <= next_tag;
      pend_blocks <= next_blocks;
      pend_graph <= next_graph;
      pend_lift <= next_lift;
      pend_set <= next_set;
      pend_positions <= next_positions;
      pend_words <= next_words;
      pend_deadline <= next_deadline;
    end
  end

  // CURRENT DESCRIPTOR
  always @(posedge fields_clk) begin
    if (reset) begin
      current_tag <= 4'd0;
      current_blocks <= 8'd0;
      current_graph <= 1'b0;
      current_lift <= 9'd0;
      current_set <= 3'd0;
      current_positions <= 6'd0;
      current_words <= 4'd0;
      current_remaining <= 20'd0;
    end else if (take) begin
      current_tag <= next_tag;
      current_blocks <= next_blocks;
      current_graph <= next_graph;
      current_lift <= next_lift;
      current_set <= next_set;
      current_positions <= next_positions;
      current_words <= next_words;
      current_remaining <= next_deadline;
    end else begin
      current_remaining <= current_counted;
    end
  end

endmodule
