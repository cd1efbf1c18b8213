read_db $::env(CHECK_DATABASE)
file mkdir [file dirname $::env(CHECK_NETLIST)]
write_verilog $::env(CHECK_NETLIST).tmp
file rename -force $::env(CHECK_NETLIST).tmp $::env(CHECK_NETLIST)
