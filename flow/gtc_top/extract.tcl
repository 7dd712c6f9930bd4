# ===========================================================================
# extract.tcl  Parasitics of a routed stage from its DEF
# ===========================================================================

# FLOW_EXTRACT_DEF names the routed layout, FLOW_EXTRACT_LEFS the macros'
# LEF files, FLOW_EXTRACT_RULES the rule files of the slow and the fast
# corner and FLOW_EXTRACT_SPEFS the SPEF file of each. The layout tool's
# own extraction read 30% less load than this one on a long repair net
# (0.089 against 0.126 pF), which sign-off's own extraction confirmed.
source [file join [file dirname [info script]] .. kit.tcl]

read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
foreach lef $::env(FLOW_EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(FLOW_EXTRACT_DEF)

foreach rules $::env(FLOW_EXTRACT_RULES) spef $::env(FLOW_EXTRACT_SPEFS) {
    extract_parasitics -ext_model_file $rules
    file mkdir [file dirname $spef]
    write_spef $spef
    puts "wrote $spef"
}
