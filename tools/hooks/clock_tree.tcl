# the tree builder spends skew on timing unless it is bounded, so the bound leaves room for routing and
# the corners under the 0.6 ns target
lappend clock_tree_options -max_skew 0.3
