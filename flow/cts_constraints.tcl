# Port budgets from the tree, in the tree step's own reports too

# The tree step reads the placement's SDC, whose port budgets count from an
# ideal clock, and reports on it right after clock_tree_synthesis. The block's
# SDC is read again as soon as the tree exists, so that those reports time the
# ports from the tree's mean register as sign-off does.
rename clock_tree_synthesis build_clock_tree
proc clock_tree_synthesis {args} {
  build_clock_tree {*}$args
  estimate_parasitics -placement
  read_sdc $::env(TIMING_SDC)
}
