# Global-route layer adjustments for the top
# Set only after placement, because the placer reads them too and would
# inflate cells to match.
set_global_routing_layer_adjustment met1 0.60
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.20
set_global_routing_layer_adjustment met4 0.15
set_global_routing_layer_adjustment met5 0.10
