// written by make gates-case from rtl/common/vmap_march.sv, with one AND2 gate turned into an OR2
module vmap_march(clk, rst_n, start, busy, done, bist);
  input clk;
  input rst_n;
  input start;
  output busy;
  output done;
  output [14:0] bist;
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
  wire _014_;
  wire _015_;
  wire _016_;
  wire _017_;
  wire _018_;
  wire _019_;
  wire _020_;
  wire _021_;
  wire _022_;
  wire _023_;
  wire _024_;
  wire _025_;
  wire _026_;
  wire _027_;
  wire _028_;
  wire _029_;
  wire _030_;
  wire _031_;
  wire _032_;
  wire _033_;
  wire _034_;
  wire _035_;
  wire _036_;
  wire _037_;
  wire _038_;
  wire _039_;
  wire _040_;
  wire _041_;
  wire _042_;
  wire _043_;
  wire _044_;
  wire _045_;
  wire _046_;
  wire _047_;
  wire _048_;
  wire _049_;
  wire _050_;
  wire _051_;
  wire _052_;
  wire _053_;
  wire _054_;
  wire _055_;
  wire _056_;
  wire _057_;
  wire _058_;
  wire _059_;
  wire _060_;
  wire _061_;
  wire _062_;
  wire _063_;
  wire _064_;
  wire _065_;
  wire _066_;
  wire _067_;
  wire _068_;
  wire _069_;
  wire _070_;
  wire _071_;
  wire _072_;
  wire _073_;
  wire _074_;
  wire _075_;
  wire _076_;
  wire _077_;
  wire _078_;
  wire _079_;
  wire _080_;
  wire _081_;
  wire _082_;
  wire _083_;
  wire _084_;
  wire _085_;
  wire _086_;
  wire _087_;
  wire _088_;
  wire _089_;
  wire _090_;
  wire _091_;
  wire _092_;
  wire _093_;
  wire _094_;
  wire _095_;
  wire _096_;
  wire _097_;
  wire _098_;
  wire _099_;
  wire _100_;
  wire _101_;
  wire _102_;
  wire _103_;
  wire _104_;
  wire _105_;
  wire _106_;
  wire _107_;
  wire _108_;
  wire _109_;
  wire _110_;
  wire _111_;
  wire _112_;
  wire _113_;
  wire _114_;
  wire _115_;
  wire _116_;
  wire _117_;
  wire _118_;
  wire _119_;
  wire _120_;
  wire _121_;
  wire _122_;
  wire _123_;
  wire _124_;
  wire _125_;
  wire _126_;
  wire _127_;
  wire _128_;
  wire _129_;
  wire _130_;
  wire _131_;
  wire _132_;
  wire _133_;
  wire _134_;
  DFFHQNx1_ASAP7_75t_R \bist[0]$_SDFF_PP0_  (
    .QN(_001_),
    .CLK(clk),
    .D(_047_)
  );
  DFFHQNx1_ASAP7_75t_R \bist[1]$_SDFF_PP0_  (
    .QN(_002_),
    .CLK(clk),
    .D(_051_)
  );
  DFFHQNx1_ASAP7_75t_R \bist[3]$_SDFF_PP0_  (
    .QN(_003_),
    .CLK(clk),
    .D(_053_)
  );
  DFFHQNx1_ASAP7_75t_R \bist[4]$_SDFF_PP0_  (
    .QN(_004_),
    .CLK(clk),
    .D(_055_)
  );
  DFFHQNx1_ASAP7_75t_R \bist[5]$_SDFF_PP0_  (
    .QN(_005_),
    .CLK(clk),
    .D(_056_)
  );
  DFFHQNx1_ASAP7_75t_R \bist[6]$_SDFF_PP0_  (
    .QN(_006_),
    .CLK(clk),
    .D(_058_)
  );
  DFFHQNx1_ASAP7_75t_R \bist[7]$_SDFF_PP0_  (
    .QN(_007_),
    .CLK(clk),
    .D(_059_)
  );
  DFFHQNx1_ASAP7_75t_R \bist[8]$_SDFF_PP0_  (
    .QN(_008_),
    .CLK(clk),
    .D(_060_)
  );
  DFFHQNx1_ASAP7_75t_R \bist[9]$_SDFF_PP0_  (
    .QN(_009_),
    .CLK(clk),
    .D(_062_)
  );
  DFFHQNx1_ASAP7_75t_R \bist[10]$_SDFF_PP0_  (
    .QN(_010_),
    .CLK(clk),
    .D(_063_)
  );
  DFFHQNx1_ASAP7_75t_R \bist[11]$_SDFF_PP0_  (
    .QN(_011_),
    .CLK(clk),
    .D(_064_)
  );
  DFFHQNx1_ASAP7_75t_R \bist[12]$_SDFF_PP0_  (
    .QN(_012_),
    .CLK(clk),
    .D(_050_)
  );
  DFFHQNx1_ASAP7_75t_R \bist[13]$_SDFF_PP0_  (
    .QN(_013_),
    .CLK(clk),
    .D(_065_)
  );
  DFFHQNx1_ASAP7_75t_R \bist[14]$_SDFF_PP0_  (
    .QN(_014_),
    .CLK(clk),
    .D(_075_)
  );
  DFFHQNx1_ASAP7_75t_R \address[0]$_SDFF_PP0_  (
    .QN(_015_),
    .CLK(clk),
    .D(_094_)
  );
  DFFHQNx1_ASAP7_75t_R \address[1]$_SDFF_PP0_  (
    .QN(_016_),
    .CLK(clk),
    .D(_099_)
  );
  DFFHQNx1_ASAP7_75t_R \address[2]$_SDFF_PP0_  (
    .QN(_017_),
    .CLK(clk),
    .D(_103_)
  );
  DFFHQNx1_ASAP7_75t_R \address[3]$_SDFF_PP0_  (
    .QN(_018_),
    .CLK(clk),
    .D(_107_)
  );
  DFFHQNx1_ASAP7_75t_R \address[4]$_SDFF_PP0_  (
    .QN(_019_),
    .CLK(clk),
    .D(_110_)
  );
  DFFHQNx1_ASAP7_75t_R \address[5]$_SDFF_PP0_  (
    .QN(_020_),
    .CLK(clk),
    .D(_114_)
  );
  DFFHQNx1_ASAP7_75t_R \address[6]$_SDFF_PP0_  (
    .QN(_021_),
    .CLK(clk),
    .D(_118_)
  );
  DFFHQNx1_ASAP7_75t_R \address[7]$_SDFF_PP0_  (
    .QN(_022_),
    .CLK(clk),
    .D(_121_)
  );
  DFFHQNx1_ASAP7_75t_R \element[0]$_SDFF_PP0_  (
    .QN(_023_),
    .CLK(clk),
    .D(_122_)
  );
  DFFHQNx1_ASAP7_75t_R \element[1]$_SDFF_PP0_  (
    .QN(_024_),
    .CLK(clk),
    .D(_124_)
  );
  DFFHQNx1_ASAP7_75t_R \element[2]$_SDFF_PP0_  (
    .QN(_025_),
    .CLK(clk),
    .D(_126_)
  );
  DFFHQNx1_ASAP7_75t_R \drain_count[0]$_SDFF_PP0_  (
    .QN(_026_),
    .CLK(clk),
    .D(_127_)
  );
  DFFHQNx1_ASAP7_75t_R \drain_count[1]$_SDFF_PP0_  (
    .QN(_027_),
    .CLK(clk),
    .D(_129_)
  );
  DFFHQNx1_ASAP7_75t_R \drain_count[2]$_SDFF_PP0_  (
    .QN(_028_),
    .CLK(clk),
    .D(_131_)
  );
  DFFHQNx1_ASAP7_75t_R \drain_count[3]$_SDFF_PP0_  (
    .QN(_029_),
    .CLK(clk),
    .D(_132_)
  );
  DFFHQNx1_ASAP7_75t_R second$_SDFFE_PP0P_ (
    .QN(_030_),
    .CLK(clk),
    .D(_133_)
  );
  DFFHQNx1_ASAP7_75t_R done$_SDFFE_PP0P_ (
    .QN(_031_),
    .CLK(clk),
    .D(_134_)
  );
  INVx1_ASAP7_75t_R _135_ (
    .Y(bist[0]),
    .A(_001_)
  );
  INVx1_ASAP7_75t_R _136_ (
    .Y(bist[1]),
    .A(_002_)
  );
  INVx1_ASAP7_75t_R _137_ (
    .Y(bist[3]),
    .A(_003_)
  );
  INVx1_ASAP7_75t_R _138_ (
    .Y(bist[4]),
    .A(_004_)
  );
  INVx1_ASAP7_75t_R _139_ (
    .Y(bist[5]),
    .A(_005_)
  );
  INVx1_ASAP7_75t_R _140_ (
    .Y(bist[6]),
    .A(_006_)
  );
  INVx1_ASAP7_75t_R _141_ (
    .Y(bist[7]),
    .A(_007_)
  );
  INVx1_ASAP7_75t_R _142_ (
    .Y(bist[8]),
    .A(_008_)
  );
  INVx1_ASAP7_75t_R _143_ (
    .Y(bist[9]),
    .A(_009_)
  );
  INVx1_ASAP7_75t_R _144_ (
    .Y(bist[10]),
    .A(_010_)
  );
  INVx1_ASAP7_75t_R _145_ (
    .Y(bist[11]),
    .A(_011_)
  );
  INVx1_ASAP7_75t_R _146_ (
    .Y(bist[12]),
    .A(_012_)
  );
  INVx1_ASAP7_75t_R _147_ (
    .Y(bist[13]),
    .A(_013_)
  );
  INVx1_ASAP7_75t_R _148_ (
    .Y(busy),
    .A(_014_)
  );
  INVx1_ASAP7_75t_R _149_ (
    .Y(done),
    .A(_031_)
  );
  INVx1_ASAP7_75t_R _150_ (
    .Y(_032_),
    .A(_023_)
  );
  INVx1_ASAP7_75t_R _151_ (
    .Y(_033_),
    .A(_024_)
  );
  OR2x2_ASAP7_75t_R _152_ (
    .Y(_034_),
    .A(_024_),
    .B(_023_)
  );
  INVx1_ASAP7_75t_R _153_ (
    .Y(_035_),
    .A(_025_)
  );
  OR2x2_ASAP7_75t_R _154_ (
    .Y(_036_),
    .A(_032_),
    .B(_033_)
  );
  OR2x2_ASAP7_75t_R _155_ (
    .Y(_037_),
    .A(_035_),
    .B(_036_)
  );
  INVx1_ASAP7_75t_R _156_ (
    .Y(_038_),
    .A(_037_)
  );
  AO21x1_ASAP7_75t_R _157_ (
    .Y(_039_),
    .A1(_025_),
    .A2(_034_),
    .B(_037_)
  );
  INVx1_ASAP7_75t_R _158_ (
    .Y(_040_),
    .A(_030_)
  );
  INVx1_ASAP7_75t_R _159_ (
    .Y(_041_),
    .A(_039_)
  );
  OA211x2_ASAP7_75t_R _160_ (
    .Y(_042_),
    .A1(_036_),
    .A2(_041_),
    .B(_030_),
    .C(_038_)
  );
  INVx1_ASAP7_75t_R _161_ (
    .Y(_043_),
    .A(_042_)
  );
  OR2x2_ASAP7_75t_R _162_ (
    .Y(_044_),
    .A(_042_),
    .B(_037_)
  );
  INVx1_ASAP7_75t_R _163_ (
    .Y(_045_),
    .A(rst_n)
  );
  AO221x1_ASAP7_75t_R _164_ (
    .Y(_046_),
    .A1(_032_),
    .A2(_044_),
    .B1(_023_),
    .B2(_043_),
    .C(_045_)
  );
  INVx1_ASAP7_75t_R _165_ (
    .Y(_047_),
    .A(_046_)
  );
  AO21x1_ASAP7_75t_R _166_ (
    .Y(_048_),
    .A1(_023_),
    .A2(_037_),
    .B(_014_)
  );
  NOR2x1_ASAP7_75t_R _167_ (
    .Y(_049_),
    .A(start),
    .B(_048_)
  );
  AND2x2_ASAP7_75t_R _168_ (
    .Y(_050_),
    .A(rst_n),
    .B(_049_)
  );
  AND2x2_ASAP7_75t_R _169_ (
    .Y(_051_),
    .A(_050_),
    .B(_044_)
  );
  INVx1_ASAP7_75t_R _170_ (
    .Y(_052_),
    .A(_015_)
  );
  AND2x2_ASAP7_75t_R _171_ (
    .Y(_053_),
    .A(rst_n),
    .B(_052_)
  );
  INVx1_ASAP7_75t_R _172_ (
    .Y(_054_),
    .A(_016_)
  );
  AND2x2_ASAP7_75t_R _173_ (
    .Y(_055_),
    .A(rst_n),
    .B(_054_)
  );
  NOR2x1_ASAP7_75t_R _174_ (
    .Y(_056_),
    .A(_045_),
    .B(_017_)
  );
  INVx1_ASAP7_75t_R _175_ (
    .Y(_057_),
    .A(_018_)
  );
  AND2x2_ASAP7_75t_R _176_ (
    .Y(_058_),
    .A(rst_n),
    .B(_057_)
  );
  NOR2x1_ASAP7_75t_R _177_ (
    .Y(_059_),
    .A(_045_),
    .B(_019_)
  );
  NOR2x1_ASAP7_75t_R _178_ (
    .Y(_060_),
    .A(_045_),
    .B(_020_)
  );
  INVx1_ASAP7_75t_R _179_ (
    .Y(_061_),
    .A(_021_)
  );
  AND2x2_ASAP7_75t_R _180_ (
    .Y(_062_),
    .A(rst_n),
    .B(_061_)
  );
  NOR2x1_ASAP7_75t_R _181_ (
    .Y(_063_),
    .A(_045_),
    .B(_022_)
  );
  AND3x1_ASAP7_75t_R _182_ (
    .Y(_064_),
    .A(_043_),
    .B(_038_),
    .C(_050_)
  );
  AND2x2_ASAP7_75t_R _183_ (
    .Y(_065_),
    .A(start),
    .B(rst_n)
  );
  INVx1_ASAP7_75t_R _184_ (
    .Y(_066_),
    .A(_029_)
  );
  OR3x1_ASAP7_75t_R _185_ (
    .Y(_067_),
    .A(_038_),
    .B(_014_),
    .C(_032_)
  );
  INVx1_ASAP7_75t_R _186_ (
    .Y(_068_),
    .A(_027_)
  );
  INVx1_ASAP7_75t_R _187_ (
    .Y(_069_),
    .A(_028_)
  );
  INVx1_ASAP7_75t_R _188_ (
    .Y(_070_),
    .A(_026_)
  );
  OR4x1_ASAP7_75t_R _189_ (
    .Y(_071_),
    .A(_067_),
    .B(_068_),
    .C(_069_),
    .D(_070_)
  );
  NOR2x1_ASAP7_75t_R _190_ (
    .Y(_072_),
    .A(_066_),
    .B(_071_)
  );
  INVx1_ASAP7_75t_R _191_ (
    .Y(_073_),
    .A(_034_)
  );
  INVx1_ASAP7_75t_R _192_ (
    .Y(_074_),
    .A(_072_)
  );
  AO32x1_ASAP7_75t_R _193_ (
    .Y(_075_),
    .A1(rst_n),
    .A2(busy),
    .A3(_074_),
    .B1(_065_),
    .B2(_065_)
  );
  AND2x2_ASAP7_75t_R _194_ (
    .Y(_076_),
    .A(_049_),
    .B(_043_)
  );
  AND2x2_ASAP7_75t_R _195_ (
    .Y(_077_),
    .A(_052_),
    .B(_076_)
  );
  INVx1_ASAP7_75t_R _196_ (
    .Y(_078_),
    .A(_077_)
  );
  OA21x2_ASAP7_75t_R _197_ (
    .Y(_079_),
    .A1(_076_),
    .A2(_052_),
    .B(_078_)
  );
  NOR2x1_ASAP7_75t_R _198_ (
    .Y(_080_),
    .A(_045_),
    .B(_065_)
  );
  AND4x1_ASAP7_75t_R _199_ (
    .Y(_081_),
    .A(_017_),
    .B(_018_),
    .C(_019_),
    .D(_020_)
  );
  AND3x1_ASAP7_75t_R _200_ (
    .Y(_082_),
    .A(_015_),
    .B(_016_),
    .C(_081_)
  );
  AND5x1_ASAP7_75t_R _201_ (
    .Y(_083_),
    .A(_041_),
    .B(_082_),
    .C(_040_),
    .D(_022_),
    .E(_021_)
  );
  OR4x1_ASAP7_75t_R _202_ (
    .Y(_084_),
    .A(_019_),
    .B(_020_),
    .C(_021_),
    .D(_022_)
  );
  OR5x1_ASAP7_75t_R _203_ (
    .Y(_085_),
    .A(_084_),
    .B(_016_),
    .C(_017_),
    .D(_018_),
    .E(_015_)
  );
  INVx1_ASAP7_75t_R _204_ (
    .Y(_086_),
    .A(_085_)
  );
  AO32x1_ASAP7_75t_R _205_ (
    .Y(_087_),
    .A1(_086_),
    .A2(_039_),
    .A3(_043_),
    .B1(_083_),
    .B2(_083_)
  );
  AND2x2_ASAP7_75t_R _206_ (
    .Y(_088_),
    .A(_049_),
    .B(_087_)
  );
  INVx1_ASAP7_75t_R _207_ (
    .Y(_089_),
    .A(_088_)
  );
  AND2x2_ASAP7_75t_R _208_ (
    .Y(_090_),
    .A(_080_),
    .B(_089_)
  );
  OR3x1_ASAP7_75t_R _209_ (
    .Y(_091_),
    .A(_067_),
    .B(_070_),
    .C(_072_)
  );
  INVx1_ASAP7_75t_R _210_ (
    .Y(_092_),
    .A(_091_)
  );
  AND3x1_ASAP7_75t_R _211_ (
    .Y(_093_),
    .A(_064_),
    .B(_087_),
    .C(_033_)
  );
  AO21x1_ASAP7_75t_R _212_ (
    .Y(_094_),
    .A1(_079_),
    .A2(_090_),
    .B(_093_)
  );
  AND2x2_ASAP7_75t_R _213_ (
    .Y(_095_),
    .A(_041_),
    .B(_076_)
  );
  FAx1_ASAP7_75t_R _214_ (
    .CON(_096_),
    .SN(_097_),
    .A(_095_),
    .B(_054_),
    .CI(_077_)
  );
  INVx1_ASAP7_75t_R _215_ (
    .Y(_098_),
    .A(_097_)
  );
  AO21x1_ASAP7_75t_R _216_ (
    .Y(_099_),
    .A1(_090_),
    .A2(_098_),
    .B(_093_)
  );
  INVx1_ASAP7_75t_R _217_ (
    .Y(_100_),
    .A(_095_)
  );
  FAx1_ASAP7_75t_R _218_ (
    .CON(_101_),
    .SN(_102_),
    .A(_096_),
    .B(_017_),
    .CI(_100_)
  );
  AO21x1_ASAP7_75t_R _219_ (
    .Y(_103_),
    .A1(_090_),
    .A2(_102_),
    .B(_093_)
  );
  FAx1_ASAP7_75t_R _220_ (
    .CON(_104_),
    .SN(_105_),
    .A(_101_),
    .B(_057_),
    .CI(_095_)
  );
  INVx1_ASAP7_75t_R _221_ (
    .Y(_106_),
    .A(_105_)
  );
  AO21x1_ASAP7_75t_R _222_ (
    .Y(_107_),
    .A1(_090_),
    .A2(_106_),
    .B(_093_)
  );
  FAx1_ASAP7_75t_R _223_ (
    .CON(_108_),
    .SN(_109_),
    .A(_104_),
    .B(_019_),
    .CI(_100_)
  );
  AO21x1_ASAP7_75t_R _224_ (
    .Y(_110_),
    .A1(_090_),
    .A2(_109_),
    .B(_093_)
  );
  INVx1_ASAP7_75t_R _225_ (
    .Y(_111_),
    .A(_108_)
  );
  FAx1_ASAP7_75t_R _226_ (
    .CON(_112_),
    .SN(_113_),
    .A(_111_),
    .B(_020_),
    .CI(_100_)
  );
  AO21x1_ASAP7_75t_R _227_ (
    .Y(_114_),
    .A1(_090_),
    .A2(_113_),
    .B(_093_)
  );
  FAx1_ASAP7_75t_R _228_ (
    .CON(_115_),
    .SN(_116_),
    .A(_112_),
    .B(_061_),
    .CI(_095_)
  );
  INVx1_ASAP7_75t_R _229_ (
    .Y(_117_),
    .A(_116_)
  );
  AO21x1_ASAP7_75t_R _230_ (
    .Y(_118_),
    .A1(_090_),
    .A2(_117_),
    .B(_093_)
  );
  FAx1_ASAP7_75t_R _231_ (
    .CON(_119_),
    .SN(_120_),
    .A(_022_),
    .B(_100_),
    .CI(_115_)
  );
  AO21x1_ASAP7_75t_R _232_ (
    .Y(_121_),
    .A1(_090_),
    .A2(_120_),
    .B(_093_)
  );
  AO32x1_ASAP7_75t_R _233_ (
    .Y(_122_),
    .A1(_023_),
    .A2(_050_),
    .A3(_088_),
    .B1(_032_),
    .B2(_090_)
  );
  AND4x1_ASAP7_75t_R _234_ (
    .Y(_123_),
    .A(_087_),
    .B(_050_),
    .C(_036_),
    .D(_034_)
  );
  AO21x1_ASAP7_75t_R _235_ (
    .Y(_124_),
    .A1(_033_),
    .A2(_090_),
    .B(_123_)
  );
  AO332x1_ASAP7_75t_R _236_ (
    .Y(_125_),
    .A1(_035_),
    .A2(_034_),
    .A3(_034_),
    .B1(_088_),
    .B2(_073_),
    .B3(_025_),
    .C1(_035_),
    .C2(_089_)
  );
  AND2x2_ASAP7_75t_R _237_ (
    .Y(_126_),
    .A(_080_),
    .B(_125_)
  );
  AO32x1_ASAP7_75t_R _238_ (
    .Y(_127_),
    .A1(_080_),
    .A2(_067_),
    .A3(_070_),
    .B1(_080_),
    .B2(_092_)
  );
  AND2x2_ASAP7_75t_R _239_ (
    .Y(_128_),
    .A(_027_),
    .B(_092_)
  );
  AO32x1_ASAP7_75t_R _240_ (
    .Y(_129_),
    .A1(_080_),
    .A2(_091_),
    .A3(_068_),
    .B1(_080_),
    .B2(_128_)
  );
  INVx1_ASAP7_75t_R _241_ (
    .Y(_130_),
    .A(_128_)
  );
  AO33x2_ASAP7_75t_R _242_ (
    .Y(_131_),
    .A1(_080_),
    .A2(_130_),
    .A3(_069_),
    .B1(_080_),
    .B2(_128_),
    .B3(_028_)
  );
  AO32x1_ASAP7_75t_R _243_ (
    .Y(_132_),
    .A1(rst_n),
    .A2(_071_),
    .A3(_066_),
    .B1(_065_),
    .B2(_065_)
  );
  AO32x1_ASAP7_75t_R _244_ (
    .Y(_133_),
    .A1(_048_),
    .A2(_040_),
    .A3(_080_),
    .B1(_042_),
    .B2(_050_)
  );
  OA21x2_ASAP7_75t_R _245_ (
    .Y(_134_),
    .A1(_072_),
    .A2(done),
    .B(_080_)
  );
  BUFx2_ASAP7_75t_R _246_ (
    .Y(bist[2]),
    .A(bist[0])
  );
  BUFx2_ASAP7_75t_R _247_ (
    .Y(bist[14]),
    .A(busy)
  );
endmodule
