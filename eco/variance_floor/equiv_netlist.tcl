# ===========================================================================
# equiv_netlist.tcl  Lane netlist without scan outputs, from Verilog
# ===========================================================================

source [file join [file dirname [info script]] .. .. flow kit.tcl]

# CHECK_NETLIST_IN names the lane's netlist and CHECK_NETLIST the copy.
foreach name {CHECK_NETLIST_IN CHECK_NETLIST CHECK_REMOVED_PORTS} {
    if {![info exists ::env($name)]} {
        puts "$name is not set"
        exit 1
    }
}
if {![file exists $::env(CHECK_NETLIST_IN)]} {
    puts "$::env(CHECK_NETLIST_IN) is missing"
    exit 1
}

read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
read_verilog $::env(CHECK_NETLIST_IN)
link_design gtc_lane

# Scan outputs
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
