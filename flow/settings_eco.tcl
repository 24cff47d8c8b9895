# ---------------------------------------------------------------------------
# settings_eco.tcl : placement of the second-peak ECO's cells
# ---------------------------------------------------------------------------

# Placer of the new cells: deal (bins round the ECO area, run E1) or gpl
# (global placement of the new cells alone), see flow/eco_patch.tcl
set eco_placer       gpl

# Target density of gpl, as in the placement stage
set eco_density      $place_density

# Margin (um) round the ECO area that holds the new cells under gpl; empty
# for no fence
set eco_fence_margin ""
