# Rows round the macros
# The kit has no tap or end cells. Row pieces in the narrow gaps between
# macros hold hardly a cell and get no supply strap, so they go. Rows stop
# twice the halo below and above a macro, where the rails' via stacks
# clear its obstructions.
cut_rows -halo_width_x $::env(NCM_HALO) -halo_width_y [expr {2 * $::env(NCM_HALO)}] -row_min_width 30
