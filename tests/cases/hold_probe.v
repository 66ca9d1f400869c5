module hold_probe(input clk_a, input clk_b, input d, output q);
  wire a, b, c, e;
  sky130_fd_sc_hd__dfxtp_1 launch (.CLK(clk_a), .D(d), .Q(a));
  sky130_fd_sc_hd__dfxtp_1 capture_b (.CLK(clk_b), .D(a), .Q(b));
  sky130_fd_sc_hd__dfxtp_1 same_a (.CLK(clk_a), .D(a), .Q(c));
  sky130_fd_sc_hd__dfxtp_1 \u_sync.stage1 (.CLK(clk_a), .D(b), .Q(e));
  sky130_fd_sc_hd__sdfxtp_1 scan_next (.CLK(clk_a), .D(e), .SCD(c), .SCE(1'b1), .Q(q));
endmodule
