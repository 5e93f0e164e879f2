source $::env(FLOW_DIR)/spares.tcl

# broadcast station with the codebook write, the gather's cross, arms and output strip, and the register block
set anchors {
  station {u_station.* u_regs.cbw_*}
  cross {u_gather.cross_* u_gather.slice_select* u_gather.granted*}
  queue {u_gather.g_entry*}
  south_arm {u_gather.south_*}
  north_arm {u_gather.north_*}
  strip {u_gather.u_output.*}
  registers {u_regs.* u_ahb.*}
}

# the reset synchronizers and the port gate, in the lane between the west edge and the front-end
set lanes {
  reset {u_reset.u_axi_reset.* u_reset.u_release_sync.*}
  port_gate {u_reset.port_open$*}
}

# at least 14 clusters, whose 140 spare gates are over 1% of the top's 11,100 routed cells;
# covering every register within the reach adds more
place_spares $anchors 14 $lanes
