# deliberate test bug: the clock root net's wire capacitance is raised to 2 pF
/^clknet_0_clk\t/s/\t[^\t]*$/\t2.000000e-12/
