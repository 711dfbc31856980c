set "::so::activity(clk)" {2.7e+08 0.5}
set "::so::activity(d)" {1e+07 0.5}
