# up_clk duty-cycle restore

# Time up_clk through the restore's delay chain alone. Both inputs of its AND carry up_clk, and the
# output rises only when the delayed input B rises, so a rising edge through input A is false. With
# both arcs the timer would take the early edge through A and the late one through B, and charge
# every up_clk register pair with the chain delay as pessimism.
set_disable_timing -from A -to X [inner cells $clkrst.u_upclk_restore.u_and]
