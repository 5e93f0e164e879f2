source $::env(FLOW_DIR)/spares.tcl

# count pipeline, forwarding and drain search of each subspace group
set anchors {}
foreach group {0 1 2 3} {
  set prefix "g_subspace\\\[$group\\\].u_subspace"
  lappend anchors count$group [list $prefix.read_* $prefix.sum_* $prefix.written_*]
  lappend anchors forward$group [list $prefix.take_*]
  lappend anchors drain$group [list $prefix.u_search.*]
}

# drain control, reconstruction lanes, result buffer and input registers
lappend anchors drain {u_drain.*}
lappend anchors lanes {u_recon.*}
lappend anchors result {u_result.*}
lappend anchors input {upd_* cbw_*}

# 40 clusters give 400 spare gates, 1.15% of the 34,700 cells of the routed slice with its spares
place_spares $anchors 40
