// Unit count on a partition without group 1
// scripts/unit_cells.py must stop on the prefix g_group[1].u_group, which names no instance
// here. The buffer g_group[1].u_group_q starts with the same text but is not under that path.
//   python3 scripts/unit_cells.py tests/cases/unit_cells_bad.v 'g_group[{0..1}].u_group'

module \bgs_group$bgs_channel.g_group[0].u_group (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;

  INVx1_ASAP7_75t_R _01_ (
    .A(d),
    .Y(n1)
  );
  DFFHQNx1_ASAP7_75t_L \count[0]$_DFF_P_  (
    .CLK(clk),
    .D(n1),
    .QN(q)
  );
endmodule

(* top =  1  *)
module bgs_channel(core_clk, d, q);
  input core_clk;
  input d;
  output q;
  wire n2;

  \bgs_group$bgs_channel.g_group[0].u_group  \g_group[0].u_group  (
    .clk(core_clk),
    .d(d),
    .q(n2)
  );
  TIEHIx1_ASAP7_75t_L _02_ (
    .H()
  );
  BUFx2_ASAP7_75t_R \g_group[1].u_group_q  (
    .A(n2),
    .Y(q)
  );
endmodule
