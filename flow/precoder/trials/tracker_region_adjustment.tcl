# Route-probe trial: the global route plans half the capacity of M2 to M5 over the tracker's block
# (x 43 to 72 um, y 7 to 61 um: the 5th to 95th percentiles of its cells in run 15), against
# the quarter taken everywhere else, so that wires not of the tracker go round it and the plan
# there matches what the detailed route can realize.
foreach layer {M2 M3 M4 M5} {
  set_global_routing_region_adjustment {43 7 72 61} -layer $layer -adjustment 0.5
}
puts "Tracker block: M2 to M5 adjusted by 0.5"
