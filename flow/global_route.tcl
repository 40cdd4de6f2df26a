# LAYER ADJUSTMENTS
# Global routing leaves most of Metal2 and half of Metal3 to the detailed router for pin access, which shortens
# detailed routing. Metal4 and Metal5 are nearly all given to global routing.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
