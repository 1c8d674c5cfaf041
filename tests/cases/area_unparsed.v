module bfd_slice(clk, rst_n, crd_return);
  input clk;
  input rst_n;
  output crd_return;
  wire _1_;
  wire _2_;
  wire _4_;
  wire _5_;
  defparam _3_.size = 2;
  DFFHQNx1_ASAP7_75t_R \rst_n_q1$_DFF_P_  (
    .CLK(clk),
    .D(rst_n),
    .QN(_1_)
  );
  INVx1_ASAP7_75t_R _3_ (
    .A(_1_),
    .Y(_2_)
  );
  DFFHQNx1_ASAP7_75t_R \u_cfg.cfg_done$_DFF_P_  (
    .CLK(clk),
    .D(_2_),
    .QN(crd_return)
  );
  fakeram_256x64 \u_rx_in.u_lookup.u_hash_mem0.u_mem  (
    .clk(clk),
    .ce_in(_2_),
    .we_in(_1_),
    .addr_in({ _1_, _2_ }),
    .wd_in({ _2_, _1_ }),
    .rd_out({ _4_, _5_ })
  );
endmodule
