# Octans-ENCAP shift mode as the flow times it (ps, fF)

# OpenSTA passes no clock edge through an ICG whose test enable is held at 1, so with scan_en at 1 the gated
# registers go untimed and their shift paths get no repair. The flow therefore leaves scan_en free in shift.
set ::octans_scan_enable_free 1
source flow/octans_encap.shift.sdc
unset ::octans_scan_enable_free

# Scan enable switches between shifts, so it is timed to every scan flop against scan_clk
set_input_delay {*}$scan_outside -max 2000 [get_ports scan_en]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_en]
