# Global routing resources

# The first detailed route of run 8 left 30,578 violations after its first
# pass, 70% of them on M2 (end-of-line keep-out, shorts, spacing), while M5
# to M7 carried under a tenth of the wire. M2 and M3 are therefore held back
# harder than the platform's flat 0.25, and the upper layers freed. On run
# 8's clock-tree database that cut the M2 demand of global routing by 37%
# and moved it to M4 and M5, for 1.2% more wire and still no overflow.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.15
