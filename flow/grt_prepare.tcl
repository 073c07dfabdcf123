# global routing capacity
# M2 to M4 keep the platform's 25% for the access to cell pins on M1 and to the macro and ring pins on M4. M5 to
# M7 hold no pins and lose tracks only to the vias that pass through, so they keep 15%, except M6. M6 is the only
# horizontal layer over the register files, where a gcell holds 8 or 9 of its tracks, and 15% rounds that down
# to 6 or 7 where 10% leaves 7 or 8. the placer still sees the platform's value, so cells are not spread for this.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
set_global_routing_layer_adjustment M6 0.10

# retry grant reserve, taken off again in the finishing hook
source $::env(KRATIE_FLOW)/retry_grant.tcl
hold_retry_grant_reserve
