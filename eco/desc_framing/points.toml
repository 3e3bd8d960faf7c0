# Where the descriptor framing change meets the release netlist. Each point is copied from the patched
# RTL's synthesis with its fan-in cone inside the changed unit, down to registers, input ports and the
# named nets that enter the unit.
prefix = "framing"
changed_units = ["u_ingress"]

# desc_tready stays low while a one-beat descriptor is held
outputs = ["fp_desc_tready", "xp_desc_tready"]

# ip_version of the accepted descriptor, forced to 0 for a misframed one
registers = ["u_merge.accept_fields[14]", "u_merge.accept_fields[15]", "u_merge.accept_fields[16]",
  "u_merge.accept_fields[17]"]

# Every load of a source's desc_tvalid moves to framed_valid, the output of its octans_desc_framing
[[substitute]]
port = "fp_desc_tvalid"
net = "u_ingress.framed_valid[0]"

[[substitute]]
port = "xp_desc_tvalid"
net = "u_ingress.framed_valid[1]"
