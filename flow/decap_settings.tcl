# Decap by switching current, for the route stage and the decap-tiles check

set decap_tile 50.0
set decap_ratio 10.0
set decap_supply 1.2

# The last hold repair of release 2.0, on the extracted routes, took at most 36 sites of
# one 50 um tile (161 cells in 59 tiles, in a build with the drop-map decap of 1.1). Each
# tile keeps 60 sites free for it, room for 0.3 pF of decap.
set decap_reserve_sites 60
