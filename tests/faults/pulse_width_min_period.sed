# Deliberate bad input: gives the scan flop sg13g2_sdfrbpq_1 a minimum clock period of 6.0 ns, longer than core_clk's 5.555 ns.
/cell (sg13g2_sdfrbpq_1)/,/cell (sg13g2_sdfrbpq_2)/ s/^\( *\)clock : true;/&\n\1min_period : 6.0;/
