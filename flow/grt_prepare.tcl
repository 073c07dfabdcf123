# global routing capacity
# M2 to M4 keep the platform's 25% for the access to cell pins on M1 and to the macro and ring pins on M4. M5 holds
# the north and south pins, which sit in the gcells at the die edge only, and M5 to M7 lose tracks elsewhere only to
# the vias that pass through, so they keep 15%, except M6. M6 is the only horizontal layer over the register files,
# and it carries the read data of u_retry_cw.u_sram_hi from its east pin edge to the retry registers in the west
# strip, over two columns. a gcell holds 8 or 9 M6 tracks, and only 2 or 3 where a power strap crosses it. the
# router rounds each gcell down, so any reserve under 11% still takes a whole track from every gcell, a third or
# half of what a strap leaves, and M6 keeps no reserve. the placer still sees the platform's value, so cells are not
# spread for this.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
set_global_routing_layer_adjustment M6 0.0

# retry grant reserve, taken off again in the finishing hook
source $::env(KRATIE_FLOW)/retry_grant.tcl
hold_retry_grant_reserve
