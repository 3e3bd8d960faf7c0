# Octans-ENCAP repair settings after placement

# Slew and capacitance margins leave room for the clock tree and routing
set repair_design_args {-slew_margin 20 -cap_margin 20}

# Setup repair over every failing endpoint, not only the worst
set repair_timing_args {-repair_tns 100 -verbose}

set detailed_place_args {}
