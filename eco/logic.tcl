source [file join [file dirname [info script]] apply.tcl]
source $::env(CONNECTIONS)

# The change's connections on release 2.2's placed database, with no
# routing, for the proof against the patched RTL.
read_db $::env(ODB_IN)
set block [ord::get_db_block]
set changed [apply_connections $connections]
puts "eco: [llength $connections] connections, [llength $changed] nets changed on the placed database"
write_verilog $::env(NETLIST_OUT)
