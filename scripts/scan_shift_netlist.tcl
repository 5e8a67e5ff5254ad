# Netlist of a placed level

set database $::env(DFT_DATABASE)
set netlist $::env(DFT_NETLIST)
set pins $::env(DFT_PINS)

puts "netlist: reading $database"
read_db $database

# Write the netlist unless one is given
if {![file exists $netlist]} {
    write_verilog $netlist
    puts "netlist: wrote $netlist"
}

# List every master pin with its direction, for the chain tracer
set channel [open $pins w]
puts $channel "# Pin directions of the masters in $database, written by scripts/scan_shift_netlist.tcl"
set count 0
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        foreach terminal [$master getMTerms] {
            puts $channel "[$master getName] [$terminal getName] [$terminal getIoType]"
            incr count
        }
    }
}
close $channel
puts "netlist: wrote $count master pins to $pins"
