# CONSTRAINTS ON THE BUILT TREE
# The saved constraints keep the port delays against registers chosen when
# they were written. The project's constraints are read again with the tree
# marked as built, so that clocks are propagated, the derates are the
# project's, and the port delays count from the registers nearest the mean
# arrival of the tree as it stands.
if {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
source $::env(QAP_SDC_FILE)
