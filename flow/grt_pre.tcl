# =============================================================================
# grt_pre.tcl : routing layers of the clock nets
# =============================================================================

# The tree step and its repair estimate clock wires on M5. Left free, the
# router put a 50 um leaf of the fold registers on M2 and M3 in run F4, and
# its clock pins read 74 ps edges at TT against 60, so clock nets keep to M5
# and above.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M5-$::env(MAX_ROUTING_LAYER)
