# ===========================================================================
# place_global.tcl  Top global placement with room around the collector
# ===========================================================================

# The 3.0 collector keeps three waiting beats and a multiplexer from each
# into the fsw register, and global routing overflowed by 11 tracks on
# met1 and met3 among its registers west of the lane row (run F3). Its
# registers keep four free sites on each side, so the placer spreads the
# collector's wires over more tracks.
set base_3_padding 4


rename global_placement base_3_global_placement
proc global_placement {args} {
    set registers [get_cells -quiet u_writeback_collector.*]
    if {![llength $registers]} {
        error "no register of u_writeback_collector was found for padding"
    }
    set_placement_padding -instances $registers -left $::base_3_padding -right $::base_3_padding
    puts "collector registers padded: [llength $registers]"
    uplevel 1 [list base_3_global_placement {*}$args]
}

source [file join [file dirname [info script]] route_reserve.tcl]
source flow/gtc_top/place_global.tcl
