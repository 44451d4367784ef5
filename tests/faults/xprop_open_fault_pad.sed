# Deliberate bad input: leaves the fault_n pad's core input open, so fault_n floats after reset.
/u_pad_fault_n /,/;/ s/\.c2p([^)]*)/.c2p()/
