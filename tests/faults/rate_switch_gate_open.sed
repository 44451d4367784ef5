# Deliberate bad input: holds the clk_a side of the clock select open, so both clocks reach core_clk in mode B.
/sg13g2_lgcp_1 .*u_core\.u_clkrst\.u_gate_a /,/;/ s/\.GATE([^)]*)/.GATE(1'b1)/
