# Global-route layer adjustments for the top
# The same reserves as the strip's. With no reserve the global router put
# 1.6 m of the 3.8 m of wire on met1 and the detailed router's first pass
# left 124,589 violations (R08 trial). With 0.30 on met1 alone R27's first
# pass left 102,882, and with these 73,278 on the same tree database, with
# no overflow on the wider die of the square strips (23% of the tracks).
# Applied only after placement, because the placer reads them too.
set_global_routing_layer_adjustment met1 0.5
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.1

source $::repo_root/flow/common/routing.tcl
