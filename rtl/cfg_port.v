// Register-port handshake on cfg_clk and its crossing to the core.
module cfg_port (
  input             cfg_clk,
  input             cfg_reset,
  input             scan_en,

  input             cfg_req,
  input             cfg_we,
  input      [7:0]  cfg_addr,
  input      [31:0] cfg_wdata,
  output            cfg_ack,
  output reg [31:0] cfg_rdata,

  output reg        request,        // level to the core, held until the core answers
  output reg        request_we,     // stable while the core may act on request
  output reg [7:0]  request_addr,
  output reg [31:0] request_wdata,
  input             answer,         // core-domain level
  input      [31:0] answer_rdata,   // stable while answer is high
  output reg        flush,          // level to the core after a reset of this port
  input             flush_done      // core-domain level: request and answer are low
);

  localparam IDLE        = 3'd0;
  localparam REQUEST     = 3'd1;
  localparam ACKED       = 3'd2;
  localparam DRAIN_START = 3'd3;
  localparam DRAIN_ASK   = 3'd4;

  reg [2:0] state;
  reg       ack;
  wire      answer_seen;
  wire      flush_done_seen;

  sync_cell u_answer_sync (
    .clk (cfg_clk),
    .d   (answer),
    .q   (answer_seen)
  );

  sync_cell u_flush_done_sync (
    .clk (cfg_clk),
    .d   (flush_done),
    .q   (flush_done_seen)
  );

  // HANDSHAKE
  // A reset drops the request wherever the handshake stands, and the core may still see it,
  // carry it out and answer it. The port therefore drains after every reset: it raises flush
  // and waits until the core reports its request and answer low while it sees flush. Flush
  // rises after the request fell, so the core sees the two in that order, and no new request
  // or command word goes out before the cut access is over at any clk rate.
  always @(posedge cfg_clk) begin
    if (cfg_reset) begin
      state <= DRAIN_START;
      ack <= 1'b0;
      request <= 1'b0;
      flush <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          if (cfg_req && !answer_seen) begin
            state <= REQUEST;
            request <= 1'b1;
          end
        end
        REQUEST: begin
          if (answer_seen) begin
            state <= ACKED;
            request <= 1'b0;
            ack <= 1'b1;
            cfg_rdata <= answer_rdata;
          end
        end
        ACKED: begin
          if (!cfg_req && !answer_seen) begin
            state <= IDLE;
            ack <= 1'b0;
          end
        end
        DRAIN_START: begin
          if (!flush_done_seen) begin
            state <= DRAIN_ASK;
            flush <= 1'b1;
          end
        end
        default: begin
          if (flush_done_seen && !answer_seen) begin
            state <= IDLE;
            flush <= 1'b0;
          end
        end
      endcase
    end
  end

  // REQUEST HOLD
  wire hold_clk;

  clock_gate u_hold_gate (
    .clk         (cfg_clk),
    .enable      ((state == IDLE) & cfg_req),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always @(posedge hold_clk) begin
    request_we <= cfg_we;
    request_addr <= cfg_addr;
    request_wdata <= cfg_wdata;
  end

  assign cfg_ack = ack & ~cfg_reset;

endmodule
