R064 Release 1.2's design at 180 MHz, placed and globally routed
===============================================================

Release 1.3 runs mode A's clk_a and core_clk at 5.555 ns. Before any change, release 1.2's
RTL and flow (commit 644ac5e) were run with the 180 MHz constraints of commit 081ffd4 to
global routing and its repair, on 8 threads (4 min). The setup uncertainty stays at 0.2 ns
and lnk_tx keeps its output delay of -5.334 ns in func_a. Scan, clock gates, OCV derates
and uncertainty are all in. The failing endpoints were sorted by the script
``scripts/path_classes.tcl`` at the slow corner in func_a on the global routes' parasitics
with propagated clocks. Mode B, up_clk and spi_clk keep their periods, and func_b and
shift had no failing endpoint.

::

    route: before repair: setup -1.366 ns, tns -136.62 ns, hold -0.200 ns, tns -1.63 ns
    route: after repair: setup -0.964 ns, tns -164.89 ns, hold -0.002 ns, tns -0.00 ns

Failing endpoints by class
--------------------------

476 endpoints miss setup after the repair at global route. The classes that pass are given
with their worst slack.

==========================  ===========  ==========  ==========  ===================================================
Class                       Unit         Endpoints   Worst (ns)  Worst path
==========================  ===========  ==========  ==========  ===================================================
SRAM access                 gather       192         -0.559      ``u_cal`` A_DOUT[63] to ``cal_q[63]``, 1 stage
SRAM access                 scheduler    64          -0.486      ``u_queue`` A_DOUT[36] to ``queue_q[36]``, 1 stage
SRAM access                 uplink       64          -0.496      ``u_rxbuf`` B_DOUT[31] to ``rdata_q[31]``, 1 stage
reset release and recovery  spi          153         -1.203      ``u_rst_regs.release_q[1]`` to ``read_gather_q[30]`` RESET_B, 6 stages
upstream                    uplink       3           -1.000      ``bank_q[0][49]`` to ``u_record.buffer_q[49]``, 5 stages
SRAM input                  gather       0           +0.529      ``bank_wdata_q[0][53]`` to ``u_bank0`` A_DIN[53]
multiplier                  gather       0           +0.524      ``cal_q[49]`` to ``u_mult.low_q[41]``, 16 stages
CRC                         link group   0           +0.518      ``timer_q[3]`` to ``crc_q[12]``, 16 stages
scheduler queue             scheduler    0           +0.250      ``queue_q[36]`` to ``cmd_data_q[36]``, 4 stages
recorder                    recorder     0           +0.112      ``window_rdata_q[16]`` to ``ack_rdata[16]``, 5 stages
other                       gather       0           +0.029      ``link_reset`` to ``sum_q[7]``, 12 stages
link transmit output        (ports)      0           not taken   the port-group figures start with R067
==========================  ===========  ==========  ==========  ===================================================

What each class needs
---------------------

SRAM access. The six memories that are read into flops at the next core_clk edge (the two
status banks, the calibration table, the command queue, the upstream receive buffer's core
port and the transmit buffer) have a clock-to-data of 5.47 to 5.57 ns at slow with the late
derate, and their capture flops (``sg13g2_sdfrbpq_1``) ask 0.32 ns of setup. With 0.2 ns of
uncertainty that leaves nothing of 5.555 ns unless the macro is clocked ahead of its capture
flops. Release 1.2's tree clocks them 0.16 to 0.30 ns ahead at best, and the calibration
table 0.30 ns after its flops. The class needs about 0.8 ns of lead at each macro's clock
pin. The macros' inputs have 0.5 to 3.3 ns in hand, and the bank's 0.5 ns is itself the
long-wire fault below. It is no logic depth, so no RTL change: the recorders, read over
two cycles, pass with 1.8 ns or more.

::

                   0.104    0.000    2.858 ^ u_core.u_gather.u_cal.u_macro/A_CLK
     1    0.008    0.077    5.474    8.332 ^ u_core.u_gather.u_cal.u_macro/A_DOUT[63]
                   0.057    0.001    8.332 ^ u_core.u_gather.cal_q[63]$_DFF_PN0_/D
                            2.562    8.117   clock network delay (propagated)
                           -0.318    7.773   library setup time
                                    -0.559   slack (VIOLATED)

Reset release and recovery. The SPI register file's 153 flops take their release over a
buffer tree whose second level is a ``sg13g2_buf_1`` driving 0.443 pF with 2.76 ns of slew,
after the placement's repair had sized the tree's ``sg13g2_buf_4`` down and the repair at
global route had moved it. The kit's own slew limit of 2.5 ns at slow lets such nets stand.
The release needs a tree sized for its wire, which a tighter slew limit in the flow's repair
gives.

::

     3    0.038    0.250    0.348    3.720 ^ u_core.u_rst_regs.u_bypass/X (sg13g2_mux2_1)
     3    0.470    2.917    1.650    5.370 ^ fanout_tree_9_2_4/X (sg13g2_buf_1)
     6    0.039    0.283    1.951    7.321 ^ fanout_tree_9_2_8/X (sg13g2_buf_1)

Upstream. A bank's capture flop, which stands at the macro's pins in the macro column,
drives 0.553 pF to the uplink's record copy 650 um to the west with 3.41 ns of slew
(2.14 ns for the flop and 2.93 ns for the next gate). The bank's write-data flop has the
same fault in the other direction. These nets need repeaters, which the same slew limit
asks for.

The classes that pass keep 0.03 to 0.52 ns at global route, where setup reads worse than
on the extracted layout. The link transmit, multiplier and CRC paths need nothing here.
