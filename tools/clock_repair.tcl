# Clock tree repair after a cut

# Even out the trees whose buffers and registers moved, on estimated wires
estimate_parasitics -placement
repair_clock_tree -max_skew $::env(CTS_MAX_SKEW)
