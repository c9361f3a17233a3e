module t (clk, a, y0, y1, y2, y3);
input clk, a; output y0, y1, y2, y3;
wire n0;
BUFx2_ASAP7_75t_R b0 (.A(a), .Y(n0));
BUFx2_ASAP7_75t_R l0 (.A(n0), .Y(y0));
BUFx2_ASAP7_75t_R l1 (.A(n0), .Y(y1));
BUFx2_ASAP7_75t_R l2 (.A(n0), .Y(y2));
BUFx2_ASAP7_75t_R l3 (.A(n0), .Y(y3));
endmodule
