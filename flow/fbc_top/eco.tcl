# Top level changes after placement

# Take out rebuffer chains as in the engine: the placed top held ref_bin_data 1.74 ns
# late behind a chain of 30 sg13g2_buf_1 cells.
source flow/lib/repair.tcl
remove_rebuffer_chains
