# Netlist and estimated parasitics from a database

set database $::env(CHECK_ODB)
set netlist $::env(CHECK_NETLIST)
if {![file exists $database]} {
    puts "write_netlist: FAIL $database is missing"
    exit 1
}
file mkdir [file dirname $netlist]
read_db $database
write_verilog $netlist
puts "write_netlist: wrote $netlist from $database"

# Estimate the wires from the placement where no extracted parasitics exist yet
# The level's settings give the same views and wire model as the flow's own placement reports.
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    source flow/load.tcl
    read_timing_views
    source $rc_script
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
    puts "write_netlist: wrote $::env(CHECK_SPEF), estimated from the placement"
}
