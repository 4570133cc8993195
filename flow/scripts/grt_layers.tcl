# Global route capacity by layer
#
# With the platform's 0.25 on every layer, detailed routing of fbc_comb
# spent its first pass on end-of-line and spacing fixes on M2 (2,730 of
# 7,309 violations) while M4 and M5 carried 6% of the wire. Less M2 and M3
# capacity pushes the longer nets up.
# A level whose edge pins crowd M2 sets its own M2 figure (FBC_GRT_M2).
set m2_adjustment [expr {[info exists ::env(FBC_GRT_M2)] ? $::env(FBC_GRT_M2) : 0.55}]
set_global_routing_layer_adjustment M2 $m2_adjustment
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.15
