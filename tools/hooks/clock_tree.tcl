# ===========================================================================
# clock_tree.tcl  Clock tree options of the layout tool
# ===========================================================================

# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
lappend ::clock_tree_options -max_skew $::block(max_skew)
