module eco_case (a, b, y);
 input a;
 input b;
 output y;

 NAND2x1_ASAP7_75t_R g1 (.A(a), .B(b), .Y(y));
endmodule
