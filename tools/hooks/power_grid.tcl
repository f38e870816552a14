# Feeding of rail ends
# In the SRAM band the halos cut the M5 straps, and channel rails ran up to 8.5 um to
# their only strap. The grid builder adds short straps where a rail runs on past its last.
lappend grid_options -feed_rail_ends
