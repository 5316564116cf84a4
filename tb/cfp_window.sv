// Stream window of a run, built only into the window run of the internal checks bench
bind tarboro_cfp_tb cfp_stream_window u_stream_window (.clk(clk), .bf_valid(bf_valid));
