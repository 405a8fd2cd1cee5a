# ---------------------------------------------------------------------
# clock_hooks.tcl
# Place-and-route commands of the top's clock steps
# ---------------------------------------------------------------------

# Keeps nets to a range of routing layers, which the routers and the
# repairs honour
proc keep_net_layers {nets layers} {
  set_net_routing -layers $layers [get_nets $nets]
}

# Tree builder options that bound the skew and keep a tree from waiting
# for a later one to spare hold cells
proc tree_options {max_skew} {
  list -max_skew $max_skew -no_tree_balance
}
