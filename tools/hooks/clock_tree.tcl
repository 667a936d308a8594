# the tree builder spends skew on timing unless it is bounded, so the bound leaves room for routing and
# the corners under the 0.6 ns target
lappend clock_tree_options -max_skew 0.3
# the synthesis clock gates that drive one buffer each are leaves of the tree, which is not built through them
if {[llength $leaf_clock_gates] > 0} {
    set_cts_config -leaf_gates [get_cells $leaf_clock_gates]
}
# leaves aim at 0.15 ns edges at the slow corner, where the libraries' pace gave 0.0925 ns and
# clusters of three registers
lappend clock_tree_options -max_slew 0.15
