# ===========================================================================
# kit.tcl  Process kit paths and cell choices
# ===========================================================================

# Both synthesis and the layout scripts source this file, so it holds
# nothing but plain Tcl.

set kit(platform)  $::env(FLOW_HOME)/platforms/sky130hd
set kit(cell_dir)  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set kit(sram_dir)  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

set kit(tech_lef)  $kit(platform)/lef/sky130_fd_sc_hd.tlef
set kit(cell_lef)  $kit(platform)/lef/sky130_fd_sc_hd_merged.lef
set kit(slow_lib)  $kit(cell_dir)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set kit(typ_lib)   $kit(cell_dir)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set kit(fast_lib)  $kit(cell_dir)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set kit(rc)        $kit(platform)/setRC.tcl
set kit(tracks)    $kit(platform)/make_tracks.tcl
set kit(taps)      $kit(platform)/tapcell.tcl

set kit(sram_name) sky130_sram_2kbyte_1rw1r_32x512_8
set kit(sram_lef)  $kit(sram_dir)/lef/$kit(sram_name).lef
set kit(sram_lib)  $kit(sram_dir)/lib/$kit(sram_name)_TT_1p8V_25C.lib

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------

set kit(site)        unithd
set kit(tap_cell)    sky130_fd_sc_hd__tapvpwrvgnd_1
set kit(clock_gate)  sky130_fd_sc_hd__sdlclkp_1
set kit(repeater)    sky130_fd_sc_hd__buf_4
set kit(port_buffer) sky130_fd_sc_hd__buf_2
set kit(fill_cells)  {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

# Enable flops are barred because their scan twins are slow, and plain
# latches because only the clock gates may hold one. An and2_0 with an
# o21ai_0 or o21ai_1 abutting its west side broke the kit's npc.2 spacing
# rule in the routed lane, so both small cells are barred.
set kit(dont_use) {
    sky130_fd_sc_hd__and2_0
    sky130_fd_sc_hd__o21ai_0
    sky130_fd_sc_hd__probe*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dlx*
    sky130_fd_sc_hd__dlr*
    sky130_fd_sc_hd__dlclkp_*
}

# Scan flops are swapped in after the floorplan, so synthesis maps none.
set kit(synth_dont_use) [concat $kit(dont_use) {
    sky130_fd_sc_hd__sdf*
    sky130_fd_sc_hd__sedf*
}]
