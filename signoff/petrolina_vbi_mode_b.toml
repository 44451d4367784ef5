# Petrolina-VBI power in mode B

include = "signoff/petrolina_vbi.toml"

# Mode B's workload, with core_clk from clk_b at 8.333 ns
[power]
mode = "func_b"
workload = "test=workload_b"
