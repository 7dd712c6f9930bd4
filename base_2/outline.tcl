# ===========================================================================
# outline.tcl  Release 1.0's die and core for the 2.0 floorplans
# ===========================================================================

# Die and core boxes of release 1.0's floorplans, in microns
set base_2_outline {
    gtc_lane {die {0 0 471.96 470.56}   core {5.52 5.44 466.44 465.12}}
    gtc_top  {die {0 0 3471.16 1735.36} core {5.52 5.44 3465.64 1729.92}}
}

# Release 1.0's floorplan scripts size the die from the synthesized area,
# which 2.0's spares and new logic would change. The 2.0 stage runs the
# same script with initialize_floorplan given release 1.0's boxes, and the
# script's own figures for the die and core are set to match, so that the
# macros and pins that it places from them land where 1.0's did.
proc base_2_fix_outline {level} {
    set ::base_2_level $level
    rename initialize_floorplan base_2_initialize_floorplan
    proc initialize_floorplan {args} {
        set boxes [dict get $::base_2_outline $::base_2_level]
        lassign [dict get $boxes die] die_x0 die_y0 die_x1 die_y1
        lassign [dict get $boxes core] core_x0 core_y0 core_x1 core_y1
        set derived [format "%.2f x %.2f um" [uplevel 1 {set die_width}] [uplevel 1 {set die_height}]]

        # The figures are formed as release 1.0's script formed them, a
        # whole number of width steps and rows plus the margins, so that
        # places taken from them (the north pins at half the die's width)
        # round onto the same tracks.
        set step [set ::block(width_step)]
        set row_height [uplevel 1 {set row_height}]
        set margin_x [uplevel 1 {set margin_x}]
        set margin_y [uplevel 1 {set margin_y}]
        set core_width [expr {round(($core_x1 - $core_x0) / $step) * $step}]
        set core_height [expr {round(($core_y1 - $core_y0) / $row_height) * $row_height}]
        set die_width [expr {$core_width + 2.0 * $margin_x}]
        set die_height [expr {$core_height + 2.0 * $margin_y}]
        if {abs($die_width - ($die_x1 - $die_x0)) > 1e-6 || abs($die_height - ($die_y1 - $die_y0)) > 1e-6
            || abs($margin_x - $core_x0) > 1e-6 || abs($margin_y - $core_y0) > 1e-6} {
            error "release 1.0's boxes do not match the script's margins, steps and rows"
        }
        uplevel 1 [list set die_width $die_width]
        uplevel 1 [list set die_height $die_height]
        uplevel 1 [list set core_width $core_width]
        uplevel 1 [list set core_height $core_height]
        uplevel 1 [list set core_area [expr {$core_width * $core_height}]]

        set line [format "die fixed at release 1.0's %.2f x %.2f um, core %.2f x %.2f um (derived die %s)" \
            $die_width $die_height $core_width $core_height $derived]
        puts $line
        uplevel 1 [list lappend derivation $line]
        set report [flow_report_file floorplan.rpt]
        if {[file exists $report]} {
            set channel [open $report a]
            puts $channel $line
            close $channel
        }

        base_2_initialize_floorplan \
            -die_area  [list 0 0 $die_width $die_height] \
            -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
            -site      [dict get $args -site]
    }
}
