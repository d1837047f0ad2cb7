source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] apply.tcl]

# The same cone copy on the placed database, for the equivalence proof: its
# netlist has no copies of the clock gates, so it can be proved against the
# patched RTL, and the routed ECO netlist against it.
read_db $::env(ODB_IN)
set db [ord::get_db]
set block [ord::get_db_block]
source $::env(CONES)
source $::env(PLAN)

apply_patch
write_verilog $::env(NETLIST_OUT)
