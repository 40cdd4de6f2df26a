# SIGNAL LAYERS
# Global placement estimates congestion from these layers at full capacity. The router's adjustments are set in
# global_route.tcl just before global routing, because the placer inflates cells by whatever adjustment it finds.
set_routing_layers -signal Metal2-Metal5
