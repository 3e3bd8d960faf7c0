# Sign-off configuration of octans_encap, the one flat level
include = "signoff/octans_encap.limits.toml"
design = "design.json"
patience = 4
# cfg_clk is divided from the core PLL and edge-aligned with core_clk (2:1), and the SDC times them together
related_clocks = [["cfg_clk", "core_clk"]]

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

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
from = ["fp_axis_tdata", "fp_axis_tkeep", "fp_axis_tlast", "fp_axis_tvalid", "fp_desc_tdata", "fp_desc_tvalid", "xp_axis_tdata", "xp_axis_tkeep", "xp_axis_tlast", "xp_axis_tvalid", "xp_desc_tdata", "xp_desc_tvalid", "tx_axis_tready", "axil_awaddr", "axil_awvalid", "axil_wdata", "axil_wstrb", "axil_wvalid", "axil_bready", "axil_araddr", "axil_arvalid", "axil_rready"]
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

[[allow]]
what = "unread_input"
names = ["fp_desc_tlast", "xp_desc_tlast"]
reason = "a descriptor is exactly two beats, which the engine counts, so desc_tlast is not checked"

# Known bad input of the bench: the reset synchronizer as it was before test_mode held its input inactive
[[fault]]
patch = "tests/cases/test_mode_reset_bad/reset_sync_clear.patch"
fails = "bench:run/test=full_option"

# Known bad input of the bench: a reset synchronizer whose synchronous reset output ignores test_mode
[[fault]]
patch = "tests/cases/test_mode_read_bad/reset_sync_logic.patch"
fails = "bench:run/test=full_option"

# Known bad input of the bench: a control unit that answers a table commit without the core domain's acknowledge
[[fault]]
patch = "tests/cases/commit_ack_bad/commit_without_ack.patch"
fails = "bench:run/test=reset_core,case=random_1,seed=3"

# Margins of release 1.2 at sign-off, beside the specification's limits: setup at SS in func and hold at FF
# in func and shift
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# Hand-off views of the release, compared with each rebuild
[[rebuilt]]
committed = "views/octans_encap.lef"
built = "build/flow/views/octans_encap.lef"

[[rebuilt]]
committed = "views/octans_encap_*.lib"
built = "build/flow/views/octans_encap_*.lib"

[[rebuilt]]
committed = "views/octans_encap.*.sdc"
built = "build/flow/views/octans_encap.*.sdc"

[[rebuilt]]
committed = "views/octans_encap.scan_chains"
built = "build/flow/views/octans_encap.scan_chains"

[[rebuilt]]
committed = "views/hold_repair.txt"
built = "build/flow/views/hold_repair.txt"
