# Transmit frame bound, proved on the link front end alone from the project root

[options]
mode prove

[engines]
abc pdr

[script]
read_slang vbi_pkg.sv vbi_sync.sv lnk_rx.sv lnk_fe.sv frame_bound.sv --top lnk_fe
prep -top lnk_fe

[files]
rtl/vbi_pkg.sv
rtl/vbi_sync.sv
rtl/lnk_rx.sv
rtl/lnk_fe.sv
tb/formal/frame_bound.sv
