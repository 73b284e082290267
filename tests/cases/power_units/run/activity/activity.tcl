set "::so::activity(clk)" {2.73973e+08 0.5}
set "::so::activity(hclk)" {1e+08 0.5}
set "::so::activity(test_mode)" {0 0}
set "::so::activity(scan_en)" {0 0}
set "::so::activity(d)" {1.36986e+07 0.5}
set "::so::activity(u_ahb.u_rdata_gate.u_cell.CLK)" {1e+08 0.5}
set "::so::activity(u_ahb.u_rdata_gate.u_cell.GCLK)" {1.2e+07 0.06}
set "::so::activity(u_lane0.u_solver.slots\[0\].u_entry_gate.u_cell.CLK)" {2.73973e+08 0.5}
set "::so::activity(u_lane0.u_solver.slots\[0\].u_entry_gate.u_cell.GCLK)" {4.56621e+06 0.008}
set "::so::activity(u_lane0.u_solver.busy\[0\]\$_DFF_PN0_.CLK)" {2.73973e+08 0.5}
set "::so::activity(u_lane0.u_solver.busy\[0\]\$_DFF_PN0_.Q)" {1.36986e+07}
set "::so::activity(u_lane0.u_solver.slots\[0\].tag\[0\]\$_DFF_P_.CLK)" {4.56621e+06 0.008}
set "::so::activity(u_lane0.u_solver.slots\[0\].tag\[0\]\$_DFF_P_.Q)" {1.0e+06 0.5}
set "::so::activity(u_ahb.hrdata_q\[0\]\$_DFF_PN0_.CLK)" {1.2e+07 0.06}
set "::so::activity(u_ahb.hrdata_q\[0\]\$_DFF_PN0_.Q)" {2.0e+06 0.4}
