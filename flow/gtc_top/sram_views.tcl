# ===========================================================================
# sram_views.tcl  Run-time copies of the SRAM's LEF and Liberty
# ===========================================================================

# Runs in plain Tcl with the view folder as its argument.
source [file join [file dirname [info script]] .. kit.tcl]
source [file join [file dirname [info script]] .. top.tcl]

set views [lindex $argv 0]
set lef [top_read_text $kit(sram_lef)]

# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------

regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $lef -> width height
set spacing 0.3

# Supply strips and signal pin stubs on met4
set strips {}
set depth 0.0
set pin ""
foreach line [split $lef \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        set supply 0
        set layer ""
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> ended] && $ended eq $pin} {
        set pin ""
    } elseif {$pin ne ""} {
        regexp {USE\s+(POWER|GROUND)} $line -> supply
        regexp {LAYER\s+(\S+)} $line -> layer
        if {$layer ne "met4" || ![regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
            continue
        }
        if {$supply ne "0"} {
            lappend strips [list $x1 $x2]
        } elseif {$y1 <= 0.0} {
            set depth [expr {max($depth, $y2)}]
        } elseif {$y2 >= $height} {
            set depth [expr {max($depth, $height - $y1)}]
        }
    }
}

# The SRAM's GDS holds met4 inside its outline that its LEF leaves out, so
# a signal routed over it on met4 would short. The copy blocks met4 over
# the whole macro, clear of the supply strips and of the pin stubs at the
# bottom and top edges.
set boxes {}
set low [expr {$depth + $spacing}]
set high [expr {$height - $depth - $spacing}]
set x 0.0
foreach strip [concat [lsort -real -index 0 $strips] [list [list [expr {$width + $spacing}] {}]]] {
    lassign $strip x1 x2
    if {$x1 - $spacing > $x} {
        lappend boxes [lmap value [list $x $low [expr {$x1 - $spacing}] $high] { format %.3f $value }]
    }
    if {$x2 ne ""} {
        set x [expr {$x2 + $spacing}]
    }
}
set lef [top_lef_obstructions $lef met4 $boxes]
set lef [top_lef_gate_area $lef 0.06]
top_write_text $views/$kit(sram_name).lef $lef
puts "met4 obstructions: [llength $boxes] boxes between [llength $strips] supply strips"

# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

# The 0.04 ns limit on the address and mask inputs is met by no cell at the
# slow corner and stops repair. The constraints hold these pins instead.
set lib [top_lib_drop_limit [top_read_text $kit(sram_lib)] 0.04]
top_write_text $views/$kit(sram_name).lib $lib
