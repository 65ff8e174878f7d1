set "::so::activity(clk)" {1.6e+09 0.5}
set "::so::activity(u_framer.count\$_SDFF_PP0_.QN)" {8e+06 0.5}
