s/ ( u_reg_bridge\.reg_rdata\\\[17\\\]\$_DFF_PP0_ CLK )//
