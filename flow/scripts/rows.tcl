# Rows around the macros

# Cut the rows under the macros and their side halos
# The kit has no tap or end cap cells, and the 10 um gaps between the macros
# of a row would only hold rows that no supply strap reaches.
cut_rows -halo_width_x 10 -halo_width_y 10 -row_min_width 20
