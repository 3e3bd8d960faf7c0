# Sign-off configuration of the descriptor framing ECO (release 1.1) on release 1.0's final database
include = "signoff/octans_encap.limits.toml"
design = "build/eco/desc_framing/design.json"
patience = 4
# cfg_clk is divided from the core PLL and edge-aligned with core_clk (2:1), and the SDC times them together
related_clocks = [["cfg_clk", "core_clk"]]

# The patched RTL's synthesis by the release's script, and the ECO's layout
[files]
synth = "build/eco/desc_framing/flow/synth.v"
odb = "build/eco/desc_framing/flow/final.odb"
gds = "build/eco/desc_framing/flow/final.gds"

# Everything but the ECO's own cells as in release 1.0's final database. The exceptions, by group:
# - u_ingress.c2116_ to c2136_ selected ip_version from the two head buffers and c2578_ and c2580_ drove
#   desc_tready; the ECO's copies from the patched netlist replace them, and these were left driving nothing
# - the four new registers (discard and head_last of each source) are new sinks of the core clock tree
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_ingress.c2116_", "u_ingress.c2117_", "u_ingress.c2118_", "u_ingress.c2119_", "u_ingress.c2120_",
  "u_ingress.c2121_", "u_ingress.c2122_", "u_ingress.c2123_", "u_ingress.c2124_", "u_ingress.c2125_",
  "u_ingress.c2127_", "u_ingress.c2128_", "u_ingress.c2129_", "u_ingress.c2130_", "u_ingress.c2131_",
  "u_ingress.c2132_", "u_ingress.c2133_", "u_ingress.c2134_", "u_ingress.c2135_", "u_ingress.c2136_",
  "u_ingress.c2578_", "u_ingress.c2580_", "u_ingress.g_desc*.u_framing.*"]
reason = "gates of the release that the ECO's copies replace, and the ECO's new registers on the core clock tree"

# The ECO's own targets, from the patched netlist's cones before the ECO runs (doc/flow.rst, Functional ECO):
# 79 cells from the cones (73 copied gates, 4 registers, 2 port buffers) and up to 2 hold cells on each of
# the 17 endpoints of new paths. The ECO repairs hold of its own paths to 6 ps at FF in func and in shift,
# before its route and again on its extracted parasitics, and puts hold cells only on nets that its own
# cells drive, so these goals hold at that margin.
[[goal]]
figure = "cells_added"
max = 113

# The release's gates that the copies replace are no more than the copies
[[goal]]
figure = "cells_removed"
max = 73

# At most one resize for each driver of a cone's 36 leaves, which gains loads
[[goal]]
figure = "cells_resized"
max = 36

# Nothing of the release moves
[[goal]]
figure = "cells_moved"
max = 0

# The nets of the added cells, at most two for each, with the second route after the repair on extracted
# parasitics counted in
[[goal]]
figure = "nets_rerouted"
max = 226

# Release 1.2's margins, as for the base
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[mode]]
name = "func"
sdc = ["flow/octans_encap.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/octans_encap.shift.sdc"]

# West: scan enable in shift, a scan port with the scan ports' 2 ns budget. It is left free in shift so
# that the clock gates, whose test enable it drives, pass scan_clk.
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 2.0]

# Macros: the kit's views, with the project's own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after global placement"

# Clock-domain crossings between core_clk and tx_clk, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_egress.tx_hold", "u_egress.tx_hold_ack", "u_egress.tx_resetting", "u_egress.u_read_pointer_sync.g_bit[*].u_sync.d", "u_egress.u_write_pointer_sync.g_bit[*].u_sync.d"]
reason = "egress FIFO pointers in Gray code and the reset handshake levels, each through two flops of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_egress.status"]
to = ["u_egress.u_read.stage1_status"]
reason = "status byte of a FIFO entry, read on the tx side only for an entry that the synchronized write pointer shows as written"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.async_stage1", "u_core_reset.async_stage2"]
reason = "asynchronous assertion, release through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset.async_stage1", "u_cfg_reset.async_stage2"]
reason = "asynchronous assertion, release through the cfg reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["tx_rst_n"]
to = ["u_tx_reset.async_stage1", "u_tx_reset.async_stage2"]
reason = "asynchronous assertion, release through the tx reset synchronizer"

# Scan shift: sign-off takes the functional inputs as asynchronous, since the shift SDC bounds them by a maximum
# delay of one scan_clk period and sets no hold relation for them
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["fp_axis_tdata", "fp_axis_tkeep", "fp_axis_tlast", "fp_axis_tvalid", "fp_desc_tdata", "fp_desc_tlast", "fp_desc_tvalid", "xp_axis_tdata", "xp_axis_tkeep", "xp_axis_tlast", "xp_axis_tvalid", "xp_desc_tdata", "xp_desc_tlast", "xp_desc_tvalid", "tx_axis_tready", "axil_awaddr", "axil_awvalid", "axil_wdata", "axil_wstrb", "axil_wvalid", "axil_bready", "axil_araddr", "axil_arvalid", "axil_rready"]
reason = "scan shift only: the tester holds the functional inputs steady, and they reach the scan flops only through the data input that scan_en deselects while the chains shift"

# Netlist structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next"

[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "responses are OKAY or SLVERR only, so bit 0 of BRESP and RRESP is always 0"

[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]"]
reason = "every register is a 32-bit word, so the two byte-address bits are not decoded"

# Known bad input of the bench: a control unit that answers a table commit without the acknowledge, in the RTL that eco-source copies
[[fault]]
patch = "tests/cases/commit_ack_bad/commit_without_ack.patch"
build = "make eco-source"
fails = "bench:run/test=reset_core,case=random_1,seed=3,cases=cases"

# Hand-off views of the ECO, compared with each rebuild
[[rebuilt]]
committed = "views/desc_framing/octans_encap.lef"
built = "build/eco/desc_framing/flow/views/octans_encap.lef"

[[rebuilt]]
committed = "views/desc_framing/octans_encap_*.lib"
built = "build/eco/desc_framing/flow/views/octans_encap_*.lib"

[[rebuilt]]
committed = "views/desc_framing/octans_encap.*.sdc"
built = "build/eco/desc_framing/flow/views/octans_encap.*.sdc"

[[rebuilt]]
committed = "views/desc_framing/octans_encap.scan_chains"
built = "build/eco/desc_framing/flow/views/octans_encap.scan_chains"

[[rebuilt]]
committed = "views/desc_framing/hold_repair.txt"
built = "build/eco/desc_framing/flow/views/hold_repair.txt"
