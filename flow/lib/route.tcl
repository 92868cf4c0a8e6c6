# ----------------------------------------------------------------------------
# route.tcl
# Global routing capacity by layer
# ----------------------------------------------------------------------------

# Placement estimates congestion with a flat 0.3 on every layer. Routing
# reserves more of Metal2 and Metal3, which carry the pin access under the
# cells, and less of Metal4 and Metal5, which the SRAMs leave free only above
# Metal4. Crowded lower layers slow detailed routing most. Metal3 keeps 0.40
# rather than 0.50, because the channel between the filter island and M0
# overflowed horizontally at 0.50 (run r06).
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
