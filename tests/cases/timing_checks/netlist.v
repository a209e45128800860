// A reduced flat netlist with the clock and reset structure of demod, for
// the timing-check classification's own cases.
module demod (clk_pll, clk_ref, clk_rx, clk_scan, rst_n, rx_rst_n, scan_mode, pll_sel, res_ready, rx_i, res_valid);
 input clk_pll;
 input clk_ref;
 input clk_rx;
 input clk_scan;
 input rst_n;
 input rx_rst_n;
 input scan_mode;
 input pll_sel;
 input res_ready;
 input rx_i;
 output res_valid;

 wire clk_pll_inv;
 wire clk_ref_inv;
 wire pll_request;
 wire ref_request;
 wire pll_enable;
 wire ref_enable;
 wire pll_gated_n;
 wire ref_gated_n;
 wire clk_mux;
 wire clk_core;
 wire clknet_0_clk_core;
 wire clknet_1_clk_core;
 wire clk_rx_int;
 wire clknet_0_clk_rx;
 wire sel_pll_n;
 wire ref_count_run;
 wire ref_stage_clear_n;
 wire pll_stage_clear_n;
 wire rst_n_buffered;
 wire core_rst_n;
 wire reset_core_1_out;
 wire reset_core_2_out;
 wire rx_side_rst_n;
 wire reset_receive_1_out;
 wire one;
 wire res_next;
 wire wr_next;
 wire \u_clk_mux.u_pll_stage.meta ;
 wire \u_clk_mux.u_ref_stage.meta ;
 wire \u_clk_mux.ref_clear_count[2] ;
 wire \u_clk_mux.ref_clear_count[3] ;
 wire \u_core_reset_sync.u_release.meta ;
 wire \u_core_reset_sync.u_release.q ;
 wire \u_clock_switch.u_ack_sync.meta ;
 wire \u_clock_switch.u_ack_sync.q ;
 wire \u_rx_reset_sync.u_release.meta ;
 wire \u_rx_reset_sync.u_release.q ;
 wire \u_rx_fifo.wr_bin[1] ;
 wire \u_rx_fifo.wr_gray[3] ;

 sg13g2_tiehi one_tie (.L_HI(one));

 sg13g2_inv_1 \u_clk_mux.u_pll_inv  (.A(clk_pll),
    .Y(clk_pll_inv));
 sg13g2_inv_1 \u_clk_mux.u_ref_inv  (.A(clk_ref),
    .Y(clk_ref_inv));
 sg13g2_nor2b_1 _001_ (.A(ref_enable),
    .B_N(pll_sel),
    .Y(pll_request));
 sg13g2_nor2_1 _002_ (.A(pll_sel),
    .B(pll_enable),
    .Y(ref_request));
 sg13g2_dfrbpq_1 \u_clk_mux.u_pll_stage.meta$_DFF_PP0_  (.CLK(clk_pll_inv),
    .D(pll_request),
    .RESET_B(pll_stage_clear_n),
    .Q(\u_clk_mux.u_pll_stage.meta ));
 sg13g2_dfrbpq_1 \u_clk_mux.u_pll_stage.q$_DFF_PP0_  (.CLK(clk_pll_inv),
    .D(\u_clk_mux.u_pll_stage.meta ),
    .RESET_B(pll_stage_clear_n),
    .Q(pll_enable));
 sg13g2_dfrbpq_1 \u_clk_mux.u_ref_stage.meta$_DFF_PP0_  (.CLK(clk_ref_inv),
    .D(ref_request),
    .RESET_B(ref_stage_clear_n),
    .Q(\u_clk_mux.u_ref_stage.meta ));
 sg13g2_dfrbpq_1 \u_clk_mux.u_ref_stage.q$_DFF_PP0_  (.CLK(clk_ref_inv),
    .D(\u_clk_mux.u_ref_stage.meta ),
    .RESET_B(ref_stage_clear_n),
    .Q(ref_enable));
 sg13g2_nand2_1 \u_clk_mux.u_pll_gate  (.A(clk_pll),
    .B(pll_enable),
    .Y(pll_gated_n));
 sg13g2_nand2_1 \u_clk_mux.u_ref_gate  (.A(clk_ref),
    .B(ref_enable),
    .Y(ref_gated_n));
 sg13g2_nand2_1 \u_clk_mux.u_out_gate  (.A(ref_gated_n),
    .B(pll_gated_n),
    .Y(clk_mux));

 sg13g2_inv_1 _003_ (.A(pll_sel),
    .Y(sel_pll_n));
 sg13g2_nor2_1 _004_ (.A(rst_n),
    .B(sel_pll_n),
    .Y(ref_count_run));
 sg13g2_dfrbpq_1 \u_clk_mux.ref_clear_count[3]$_DFF_PN0_  (.CLK(clk_pll),
    .D(\u_clk_mux.ref_clear_count[2] ),
    .RESET_B(ref_count_run),
    .Q(\u_clk_mux.ref_clear_count[3] ));
 sg13g2_inv_1 _005_ (.A(\u_clk_mux.ref_clear_count[3] ),
    .Y(ref_stage_clear_n));
 sg13g2_tiehi pll_clear_tie (.L_HI(pll_stage_clear_n));

 sg13g2_mux2_1 \u_clk_core_test_mux.u_mux  (.A0(clk_mux),
    .A1(clk_scan),
    .S(scan_mode),
    .X(clk_core));
 sg13g2_buf_8 clkbuf_0_clk_core (.A(clk_core),
    .X(clknet_0_clk_core));
 sg13g2_buf_8 clkbuf_1_0__f_clk_core (.A(clknet_0_clk_core),
    .X(clknet_1_clk_core));

 sg13g2_buf_2 input5 (.A(rst_n),
    .X(rst_n_buffered));
 sg13g2_sdfrbpq_1 \u_core_reset_sync.u_release.meta$_DFF_PN0_  (.CLK(clknet_1_clk_core),
    .D(one),
    .RESET_B(rst_n_buffered),
    .SCD(rx_i),
    .SCE(scan_mode),
    .Q(\u_core_reset_sync.u_release.meta ));
 sg13g2_sdfrbpq_1 \u_core_reset_sync.u_release.q$_DFF_PN0_  (.CLK(clknet_1_clk_core),
    .D(\u_core_reset_sync.u_release.meta ),
    .RESET_B(rst_n_buffered),
    .SCD(\u_core_reset_sync.u_release.meta ),
    .SCE(scan_mode),
    .Q(\u_core_reset_sync.u_release.q ));
 sg13g2_mux2_1 _006_ (.A0(\u_core_reset_sync.u_release.q ),
    .A1(rst_n_buffered),
    .S(scan_mode),
    .X(core_rst_n));
 sg13g2_buf_8 reset_core_1 (.A(core_rst_n),
    .X(reset_core_1_out));
 sg13g2_buf_8 reset_core_2 (.A(reset_core_1_out),
    .X(reset_core_2_out));

 sg13g2_sdfrbpq_1 \u_clock_switch.u_ack_sync.meta$_DFF_PP0_  (.CLK(clknet_1_clk_core),
    .D(pll_enable),
    .RESET_B(reset_core_2_out),
    .SCD(\u_core_reset_sync.u_release.q ),
    .SCE(scan_mode),
    .Q(\u_clock_switch.u_ack_sync.meta ));
 sg13g2_sdfrbpq_1 \u_clock_switch.u_ack_sync.q$_DFF_PP0_  (.CLK(clknet_1_clk_core),
    .D(\u_clock_switch.u_ack_sync.meta ),
    .RESET_B(reset_core_2_out),
    .SCD(\u_clock_switch.u_ack_sync.meta ),
    .SCE(scan_mode),
    .Q(\u_clock_switch.u_ack_sync.q ));
 sg13g2_nand2_1 _007_ (.A(res_ready),
    .B(\u_clock_switch.u_ack_sync.q ),
    .Y(res_next));
 sg13g2_sdfrbpq_1 \u_res_port.res_valid$_DFF_PP0_  (.CLK(clknet_1_clk_core),
    .D(res_next),
    .RESET_B(reset_core_2_out),
    .SCD(\u_clock_switch.u_ack_sync.q ),
    .SCE(scan_mode),
    .Q(res_valid));

 sg13g2_mux2_1 \u_clk_rx_test_mux.u_mux  (.A0(clk_rx),
    .A1(clk_scan),
    .S(scan_mode),
    .X(clk_rx_int));
 sg13g2_buf_8 clkbuf_0_clk_rx (.A(clk_rx_int),
    .X(clknet_0_clk_rx));
 sg13g2_sdfrbpq_1 \u_rx_reset_sync.u_release.meta$_DFF_PN0_  (.CLK(clknet_0_clk_rx),
    .D(one),
    .RESET_B(rx_rst_n),
    .SCD(res_valid),
    .SCE(scan_mode),
    .Q(\u_rx_reset_sync.u_release.meta ));
 sg13g2_sdfrbpq_1 \u_rx_reset_sync.u_release.q$_DFF_PN0_  (.CLK(clknet_0_clk_rx),
    .D(\u_rx_reset_sync.u_release.meta ),
    .RESET_B(rx_rst_n),
    .SCD(\u_rx_reset_sync.u_release.meta ),
    .SCE(scan_mode),
    .Q(\u_rx_reset_sync.u_release.q ));
 sg13g2_mux2_1 _008_ (.A0(\u_rx_reset_sync.u_release.q ),
    .A1(rx_rst_n),
    .S(scan_mode),
    .X(rx_side_rst_n));
 sg13g2_buf_8 reset_receive_1 (.A(rx_side_rst_n),
    .X(reset_receive_1_out));
 sg13g2_xor2_1 _009_ (.A(rx_i),
    .B(\u_rx_fifo.wr_bin[1] ),
    .X(wr_next));
 sg13g2_sdfrbpq_1 \u_rx_fifo.wr_bin[1]$_DFFE_PP0P_  (.CLK(clknet_0_clk_rx),
    .D(wr_next),
    .RESET_B(reset_receive_1_out),
    .SCD(\u_rx_reset_sync.u_release.q ),
    .SCE(scan_mode),
    .Q(\u_rx_fifo.wr_bin[1] ));
 sg13g2_sdfrbpq_1 \u_rx_fifo.wr_gray[3]$_DFFE_PP0P_  (.CLK(clknet_0_clk_rx),
    .D(\u_rx_fifo.wr_bin[1] ),
    .RESET_B(reset_receive_1_out),
    .SCD(\u_rx_fifo.wr_bin[1] ),
    .SCE(scan_mode),
    .Q(\u_rx_fifo.wr_gray[3] ));
endmodule
