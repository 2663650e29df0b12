// Generic gates with delay
`timescale 1ns/1ps

`ifndef GATE_DELAY
`define GATE_DELAY 0.1
`endif

module \$_NOT_ (A, Y);
  input A;
  output Y;
  assign #(`GATE_DELAY) Y = ~A;
endmodule

module \$_BUF_ (A, Y);
  input A;
  output Y;
  assign #(`GATE_DELAY) Y = A;
endmodule

module \$_AND_ (A, B, Y);
  input A, B;
  output Y;
  assign #(`GATE_DELAY) Y = A & B;
endmodule

module \$_NAND_ (A, B, Y);
  input A, B;
  output Y;
  assign #(`GATE_DELAY) Y = ~(A & B);
endmodule

module \$_OR_ (A, B, Y);
  input A, B;
  output Y;
  assign #(`GATE_DELAY) Y = A | B;
endmodule

module \$_NOR_ (A, B, Y);
  input A, B;
  output Y;
  assign #(`GATE_DELAY) Y = ~(A | B);
endmodule

module \$_XOR_ (A, B, Y);
  input A, B;
  output Y;
  assign #(`GATE_DELAY) Y = A ^ B;
endmodule

module \$_XNOR_ (A, B, Y);
  input A, B;
  output Y;
  assign #(`GATE_DELAY) Y = ~(A ^ B);
endmodule

module \$_ANDNOT_ (A, B, Y);
  input A, B;
  output Y;
  assign #(`GATE_DELAY) Y = A & ~B;
endmodule

module \$_ORNOT_ (A, B, Y);
  input A, B;
  output Y;
  assign #(`GATE_DELAY) Y = A | ~B;
endmodule

module \$_MUX_ (A, B, S, Y);
  input A, B, S;
  output Y;
  assign #(`GATE_DELAY) Y = S ? B : A;
endmodule

// Flip-flops sample D at the edge and have no setup or hold window
module \$_DFF_P_ (C, D, Q);
  input C, D;
  output reg Q;
  always @(posedge C)
    Q <= #(`GATE_DELAY) D;
endmodule

module \$_DFF_PN0_ (C, R, D, Q);
  input C, R, D;
  output reg Q;
  always @(posedge C or negedge R)
    if (!R)
      Q <= #(`GATE_DELAY) 1'b0;
    else
      Q <= #(`GATE_DELAY) D;
endmodule

module \$_DFF_PN1_ (C, R, D, Q);
  input C, R, D;
  output reg Q;
  always @(posedge C or negedge R)
    if (!R)
      Q <= #(`GATE_DELAY) 1'b1;
    else
      Q <= #(`GATE_DELAY) D;
endmodule
