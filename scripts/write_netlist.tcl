# ===========================================================================
# write_netlist.tcl  Netlist of a saved stage without scan outputs
# ===========================================================================

read_db $::env(CHECK_DESIGN)

# The reference has no scan outputs, since the RTL ties them low. They are
# taken off this copy alone, and the database is not saved.
set removed 0
foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $::env(CHECK_REMOVED_PORTS) {
        if {[string match $pattern [$bterm getName]]} {
            odb::dbBTerm_destroy $bterm
            incr removed
            break
        }
    }
}
if {$removed == 0} {
    puts "no port matches $::env(CHECK_REMOVED_PORTS)"
    exit 1
}
puts "ports removed: $removed"

write_verilog $::env(CHECK_NETLIST)
