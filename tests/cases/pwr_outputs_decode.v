module ldpc_engine(clk, rst_n, pwr_groups, pwr_target, pwr_busy, pwr_miss);
  input clk;
  wire clk;
  input rst_n;
  wire rst_n;
  output [3:0] pwr_groups;
  wire [3:0] pwr_groups;
  output [2:0] pwr_target;
  wire [2:0] pwr_target;
  output pwr_busy;
  wire pwr_busy;
  output pwr_miss;
  wire pwr_miss;
  wire reset;
  wire reset_n;
  wire _000_;
  wire _001_;
  wire _002_;
  wire _003_;
  wire _004_;
  wire _005_;
  wire _006_;
  wire _007_;
  wire _008_;
  wire _009_;
  wire _010_;
  wire _011_;
  wire _012_;
  wire _013_;
  wire \u_reset_sync.stage1 ;
  DFFHQNx1_ASAP7_75t_L \u_reset_sync.stage1$_DFF_P_  (
    .CLK(clk),
    .D(rst_n),
    .QN(_000_)
  );
  INVx1_ASAP7_75t_R _100_ (
    .A(_000_),
    .Y(\u_reset_sync.stage1 )
  );
  DFFHQNx1_ASAP7_75t_L \u_reset_sync.stage2$_DFF_P_  (
    .CLK(clk),
    .D(\u_reset_sync.stage1 ),
    .QN(reset)
  );
  INVx1_ASAP7_75t_R _101_ (
    .A(reset),
    .Y(reset_n)
  );
  DFFHQNx1_ASAP7_75t_L \u_engine_control.state[0]$_DFF_P_  (
    .CLK(clk),
    .D(_001_),
    .QN(_002_)
  );
  DFFHQNx1_ASAP7_75t_L \u_engine_control.state[1]$_DFF_P_  (
    .CLK(clk),
    .D(_002_),
    .QN(_003_)
  );
  DFFHQNx1_ASAP7_75t_L \u_engine_control.state[2]$_DFF_P_  (
    .CLK(clk),
    .D(_003_),
    .QN(_001_)
  );
  AND3x1_ASAP7_75t_R _102_ (
    .A(_001_),
    .B(_002_),
    .C(_003_),
    .Y(_004_)
  );
  BUFx2_ASAP7_75t_SL _103_ (
    .A(_004_),
    .Y(_005_)
  );
  NOR2x1_ASAP7_75t_R _104_ (
    .A(reset_n),
    .B(_005_),
    .Y(pwr_busy)
  );
  DFFHQNx1_ASAP7_75t_L \u_gating_sequencer.groups_on[0]$_DFF_P_  (
    .CLK(clk),
    .D(_006_),
    .QN(_006_)
  );
  NOR2x1_ASAP7_75t_R _105_ (
    .A(_006_),
    .B(reset),
    .Y(pwr_groups[0])
  );
  DFFHQNx1_ASAP7_75t_L \u_gating_sequencer.groups_on[1]$_DFF_P_  (
    .CLK(clk),
    .D(_006_),
    .QN(_007_)
  );
  NOR2x1_ASAP7_75t_R _106_ (
    .A(_007_),
    .B(reset),
    .Y(pwr_groups[1])
  );
  DFFHQNx1_ASAP7_75t_L \u_gating_sequencer.groups_on[2]$_DFF_P_  (
    .CLK(clk),
    .D(_007_),
    .QN(_008_)
  );
  NOR2x1_ASAP7_75t_R _107_ (
    .A(_008_),
    .B(reset),
    .Y(pwr_groups[2])
  );
  DFFHQNx1_ASAP7_75t_L \u_gating_sequencer.groups_on[3]$_DFF_P_  (
    .CLK(clk),
    .D(_008_),
    .QN(_009_)
  );
  NOR2x1_ASAP7_75t_R _108_ (
    .A(_009_),
    .B(reset),
    .Y(pwr_groups[3])
  );
  DFFHQNx1_ASAP7_75t_L \u_gating_sequencer.target[0]$_DFF_P_  (
    .CLK(clk),
    .D(_009_),
    .QN(_010_)
  );
  NOR2x1_ASAP7_75t_R _109_ (
    .A(_010_),
    .B(reset),
    .Y(pwr_target[0])
  );
  DFFHQNx1_ASAP7_75t_L \u_gating_sequencer.target[1]$_DFF_P_  (
    .CLK(clk),
    .D(_010_),
    .QN(_011_)
  );
  NOR2x1_ASAP7_75t_R _110_ (
    .A(_011_),
    .B(reset),
    .Y(pwr_target[1])
  );
  DFFHQNx1_ASAP7_75t_L \u_gating_sequencer.target[2]$_DFF_P_  (
    .CLK(clk),
    .D(_011_),
    .QN(_012_)
  );
  NOR2x1_ASAP7_75t_R _111_ (
    .A(_012_),
    .B(reset),
    .Y(pwr_target[2])
  );
  DFFHQNx1_ASAP7_75t_L \u_gating_sequencer.target_miss$_DFF_P_  (
    .CLK(clk),
    .D(_012_),
    .QN(_013_)
  );
  NOR2x1_ASAP7_75t_R _112_ (
    .A(_013_),
    .B(reset),
    .Y(pwr_miss)
  );
endmodule
