module jd_solver(clk, rst_n, din, dout);
  input clk;
  input rst_n;
  input din;
  output dout;
  wire \gen_lane[0].u_lane.u_queue._1_ ;
  sg13g2_dfrbpq_1 \gen_lane[0].u_lane.u_queue.entry[0]$_DFF_PP0_  (
    .D(din),
    .RESET_B(rst_n),
    .CLK(clk),
    .Q(\gen_lane[0].u_lane.u_queue._1_ )
  );
  sg13g2_buf_32 \gen_lane[0].u_lane.u_queue._2_  (
    .A(\gen_lane[0].u_lane.u_queue._1_ ),
    .X(dout)
  );
endmodule
