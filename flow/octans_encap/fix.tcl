# Octans-ENCAP settings of the routed repair by new cells (flow/lib/route_fix.tcl)

# Slew and capacitance repair with a 3% margin: the pins left over the limit in closing-2 were 1% over
set route_fix_design_args {-slew_margin 3 -cap_margin 3}
# Hold at FF in func repaired to 5 ps, the margin of the repair after the tree; the routed ECO's setup swaps
# that follow may take a little of it back, and its hold swaps then restore it
set route_fix_hold_margin_ps 5
