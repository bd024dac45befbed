# The timing model of one corner from the routed database and its extracted parasitics, in a
# session of its own, with the MAC side modelled as for the placed views.
set ::clock_tree_built 1
source flow/abstract.tcl
