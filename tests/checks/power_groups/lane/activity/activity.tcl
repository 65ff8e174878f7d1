set "::so::activity(clk)" {1.6e+09 0.5}
set "::so::activity(u_coder.state\$_SDFFE_PP0P_.QN)" {8e+07 0.5}
set "::so::activity(u_coder.table\$_DFFE_PP_.QN)" {1.6e+07 0.5}
set "::so::activity(u_coder.mixed\$_DFF_P_.QN)" {0 0}
