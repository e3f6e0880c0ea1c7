# Global-route layer adjustments for the strip
# Applied only after placement, because the placer reads them too and
# would inflate cells to match. met1 keeps half its tracks for pin access:
# with a reserve of 0.25 the detailed router left 97,606 met1 shorts (R25).
set_global_routing_layer_adjustment met1 0.5
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

source $::repo_root/flow/common/routing.tcl
