set "::so::activity(clk)" {2.12540e+09 0.5}
set "::so::activity(u_table.g_way\[0\].u_way.u_source.u_macro.ce_in)" {7.13705e+08 0.663804}
set "::so::activity(u_table.g_way\[0\].u_way.u_state.u_macro.ce_in)" {7.14139e+08 0.664008}
