# ==================================================================
# write_netlist.tcl
# Verilog netlist of the placed database
# ==================================================================

foreach name {PLACED_DB NETLIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "write_netlist: $name is not set"
    }
}
set dropped_ports [expr {[info exists ::env(DROP_PORTS)] ? $::env(DROP_PORTS) : ""}]

read_db $::env(PLACED_DB)
set block [ord::get_db_block]

# Ports to drop
# Only this session's copy loses them; the database is not written back.
foreach pattern $dropped_ports {
    set matched 0
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            $bterm disconnect
            odb::dbBTerm_destroy $bterm
            incr matched
        }
    }
    if {$matched == 0} {
        error "write_netlist: no port matches $pattern"
    }
    puts "write_netlist: $matched ports dropped by $pattern"
}

file mkdir [file dirname $::env(NETLIST)]
write_verilog $::env(NETLIST)
