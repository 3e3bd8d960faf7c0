# Flow-only limits that every mode adds for repair; sign-off does not read this file

# Without a fanout limit, repair_design buffers a net of thousands of sinks (scan_en, the synchronous
# resets) as one long chain along its Steiner tree, 40 buffers deep for scan_en. A limit makes it split the loads into a tree.
set_max_fanout 32 [current_design]
