# Deliberate bad input: ties the scan input of the clk_b select flop low, which cuts its chain there.
/sg13g2_sdf.*u_core\.u_clkrst\.gate_b_q/,/;/ s/\.SCD([^)]*)/.SCD(1'b0)/
