# global routing capacity
# M2 to M4 keep the platform's 25% for the access to cell pins on M1 and to the macro and ring pins on M4. M5 to
# M7 hold no pins and lose tracks only to the vias that pass through, so they keep 15%. the placer still sees the
# platform's value, so cells are not spread for this.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15

# retry grant reserve, taken off again in the finishing hook
source $::env(KRATIE_FLOW)/retry_grant.tcl
hold_retry_grant_reserve
