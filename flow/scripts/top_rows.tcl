# Rows round the slices

# The halo keeps cells off the slices' edges, so that the lanes reach the slice
# pins on Metal3 past nothing but wires.
cut_rows -halo_width_x $::env(TOP_SLICE_HALO) -halo_width_y $::env(TOP_SLICE_HALO)
