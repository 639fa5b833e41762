# Settings of release 1.4, read after release 1.3's (flow/dec_held.mk): the
# ERROR.dec_held change in release 1.3's spare cells, metal only

# mask budget of the change
set dec_held_layers {Metal1 Via1 Metal2 Via2 Metal3}
set dec_held_route_layers Metal2-Metal3
set dec_held_route_rounds 4

# spares kept for a second change, within this reach of the register that
# the map rewires
set dec_held_reserve_reach 400.0
