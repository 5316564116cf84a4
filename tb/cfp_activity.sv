// Gate and register-group activity of a run, built only into the activity run of the internal checks bench
bind sg13g2_slgcp_1 cfp_gate_activity u_gate_activity (.*);
bind tarboro_cfp_tb cfp_group_activity u_group_activity (.clk(clk), .rst_n(rst_n));
