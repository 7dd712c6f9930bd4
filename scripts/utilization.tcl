# ===========================================================================
# utilization.tcl  Utilization of a level by both definitions
# ===========================================================================

if {![info exists check(block)]} {
    source [file join [file dirname [info script]] open_design.tcl]
}

# ---------------------------------------------------------------------------
# Areas by kind
# ---------------------------------------------------------------------------

# Fill cells are left out, so a routed design counts as a placed one.
array set used {cells 0.0 taps 0.0 srams 0.0 partitions 0.0}
array set count {cells 0 taps 0 srams 0 partitions 0}
set partition_master ""
foreach inst [$check(block) getInsts] {
    set master [$inst getMaster]
    set size [expr {[check_um [$master getWidth]] * [check_um [$master getHeight]]}]
    if {[$master isBlock]} {
        if {[$master getName] eq $kit(sram_name)} {
            set kind srams
        } else {
            set kind partitions
            set partition_master [$master getName]
        }
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set kind taps
    } elseif {[$master getType] eq "CORE_SPACER"} {
        continue
    } else {
        set kind cells
    }
    set used($kind) [expr {$used($kind) + $size}]
    incr count($kind)
}
set core_area [check_area [$check(block) getCoreArea]]
set die_area [check_area [$check(block) getDieArea]]

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

# A level without partitions has one definition. Its figures are kept for
# the parent, which counts each partition by its placed cells and taps.
# The outline figure counts each partition by its whole outline instead,
# as sign-off does.
if {$count(partitions) == 0} {
    set utilization(cells) [expr {100.0 * $used(cells) / $core_area}]
    set utilization(plan) [expr {100.0 * ($used(cells) + $used(taps) + $used(srams)) / $core_area}]
    set utilization(outline) $utilization(plan)
    set lines [list \
        [format "%-22s %s" level $check(level)] \
        [format "%-22s %s" design $check(design)] \
        [format "%-22s %12.1f" cell_area_um2 $used(cells)] \
        [format "%-22s %12.1f" tap_area_um2 $used(taps)] \
        [format "%-22s %12.1f" sram_area_um2 $used(srams)] \
        [format "%-22s %12.1f" core_area_um2 $core_area] \
        [format "%-22s %12.1f" die_area_um2 $die_area] \
        [format "%-22s %12.1f" cells_pct $utilization(cells)] \
        [format "%-22s %12.1f" utilization_pct $utilization(plan)]]
} else {
    array set partition {}
    set channel [open $::env(CHECK_PARTITION_AREA)]
    foreach line [split [read $channel] \n] {
        if {[llength $line] == 2} {
            set partition([lindex $line 0]) [lindex $line 1]
        }
    }
    close $channel
    foreach key {cell_area_um2 tap_area_um2} {
        if {![info exists partition($key)] || ![string is double -strict $partition($key)]} {
            error "$::env(CHECK_PARTITION_AREA) gives no $key"
        }
    }
    set partition_cells [expr {$count(partitions) * ($partition(cell_area_um2) + $partition(tap_area_um2))}]
    set own [expr {$used(cells) + $used(taps)}]
    set utilization(plan) [expr {100.0 * ($own + $partition_cells + $used(srams)) / $core_area}]
    set utilization(outline) [expr {100.0 * ($own + $used(partitions) + $used(srams)) / $core_area}]

    set lines [list \
        "Utilization of $check(level) ($check(design))" \
        "" \
        [format "%-34s %6s %14s" Item Count "Area (um2)"] \
        [format "%-34s %6d %14.1f" "standard cells" $count(cells) $used(cells)] \
        [format "%-34s %6d %14.1f" "taps" $count(taps) $used(taps)] \
        [format "%-34s %6d %14.1f" "$partition_master cells and taps" $count(partitions) $partition_cells] \
        [format "%-34s %6d %14.1f" "$partition_master outlines" $count(partitions) $used(partitions)] \
        [format "%-34s %6d %14.1f" "SRAMs" $count(srams) $used(srams)] \
        [format "%-34s %6s %14.1f" "core" "" $core_area] \
        "" \
        [format "%-34s %21s" Definition "Utilization (%)"] \
        [format "%-34s %21.1f" "partitions by cells (plan)" $utilization(plan)] \
        [format "%-34s %21.1f" "partitions by outline" $utilization(outline)]]
}
puts [join $lines \n]
check_write utilization.txt $lines
