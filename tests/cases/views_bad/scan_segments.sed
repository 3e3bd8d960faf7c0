# Bad case for the segment rule of scripts/check_scan_chains.py: the first segment of chain 0 is named for tx_clk
0,/^  segment /s/^  segment [a-z_]*/  segment tx_clk  /
