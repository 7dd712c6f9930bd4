# ===========================================================================
# open_design.tcl  Level settings and one saved design for a check
# ===========================================================================

# CHECK_LEVEL names the level, CHECK_DESIGN its database or DEF and
# CHECK_RESULTS the folder of the check's reports.
set check(level)   $::env(CHECK_LEVEL)
set check(design)  $::env(CHECK_DESIGN)
set check(results) $::env(CHECK_RESULTS)
file mkdir $check(results)

source flow/$check(level)/setup.tcl

if {[file extension $check(design)] eq ".def"} {
    read_lef $kit(tech_lef)
    read_lef $kit(cell_lef)
    foreach lef $block(macro_lefs) {
        read_lef $lef
    }
    read_def $check(design)
} else {
    read_db $check(design)
}

set check(block) [ord::get_db_block]
set check(dbu)   [$check(block) getDbUnitsPerMicron]

proc check_um {dbu} {
    return [expr {double($dbu) / $::check(dbu)}]
}

proc check_area {box} {
    return [expr {[check_um [$box dx]] * [check_um [$box dy]]}]
}

proc check_write {file lines} {
    set channel [open [file join $::check(results) $file] w]
    puts $channel [join $lines \n]
    close $channel
}
