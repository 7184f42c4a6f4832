set "::so::activity(clk)" {2e+09 0.5}
set "::so::activity(u_unit.u_gate.u_icg.GCLK)" {5e+08 0.125}
set "::so::activity(u_unit.value\[0\]$_DFF_P_.CLK)" {5e+08 0.125}
set "::so::activity(u_unit.value\[0\]$_DFF_P_.QN)" {1e+07 0.5}
