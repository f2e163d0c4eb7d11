// Bad netlist for the SLVT share check: 8 of 20 standard cells are SLVT
module slvt_heavy(a, b, clk, y);
  input a;
  input b;
  input clk;
  output y;
  wire n0;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;
  wire n8;
  wire n9;
  wire n10;
  wire n11;
  wire n12;
  wire n13;
  wire n14;
  wire n15;
  wire n16;
  wire n17;
  wire n18;
  wire n19;
  wire n20;
  assign n0 = a;
  NAND2xp5_ASAP7_75t_SL gate0 (
    .A(n0),
    .B(b),
    .Y(n1)
  );
  NAND2xp5_ASAP7_75t_R gate1 (
    .A(n1),
    .B(b),
    .Y(n2)
  );
  NAND2xp5_ASAP7_75t_SL gate2 (
    .A(n2),
    .B(b),
    .Y(n3)
  );
  NAND2xp5_ASAP7_75t_L gate3 (
    .A(n3),
    .B(b),
    .Y(n4)
  );
  DFFHQNx1_ASAP7_75t_R stage4 (
    .CLK(clk),
    .D(n4),
    .QN(n5)
  );
  NAND2xp5_ASAP7_75t_SL gate5 (
    .A(n5),
    .B(b),
    .Y(n6)
  );
  NAND2xp5_ASAP7_75t_R gate6 (
    .A(n6),
    .B(b),
    .Y(n7)
  );
  NAND2xp5_ASAP7_75t_SL gate7 (
    .A(n7),
    .B(b),
    .Y(n8)
  );
  NAND2xp5_ASAP7_75t_L gate8 (
    .A(n8),
    .B(b),
    .Y(n9)
  );
  DFFHQNx1_ASAP7_75t_R stage9 (
    .CLK(clk),
    .D(n9),
    .QN(n10)
  );
  NAND2xp5_ASAP7_75t_SL gate10 (
    .A(n10),
    .B(b),
    .Y(n11)
  );
  NAND2xp5_ASAP7_75t_R gate11 (
    .A(n11),
    .B(b),
    .Y(n12)
  );
  NAND2xp5_ASAP7_75t_SL gate12 (
    .A(n12),
    .B(b),
    .Y(n13)
  );
  NAND2xp5_ASAP7_75t_L gate13 (
    .A(n13),
    .B(b),
    .Y(n14)
  );
  DFFHQNx1_ASAP7_75t_R stage14 (
    .CLK(clk),
    .D(n14),
    .QN(n15)
  );
  NAND2xp5_ASAP7_75t_SL gate15 (
    .A(n15),
    .B(b),
    .Y(n16)
  );
  NAND2xp5_ASAP7_75t_R gate16 (
    .A(n16),
    .B(b),
    .Y(n17)
  );
  NAND2xp5_ASAP7_75t_SL gate17 (
    .A(n17),
    .B(b),
    .Y(n18)
  );
  NAND2xp5_ASAP7_75t_L gate18 (
    .A(n18),
    .B(b),
    .Y(n19)
  );
  DFFHQNx1_ASAP7_75t_R stage19 (
    .CLK(clk),
    .D(n19),
    .QN(n20)
  );
  TAPCELL_ASAP7_75t_R tap0 ();
  assign y = n20;
endmodule
