# Top level changes after placement

# Take out the strings of rebuffer cells that repair_timing leaves on paths it could not
# mend, as in the engine: the placed top held ref_bin_data 1.74 ns late behind a chain of
# 30 sg13g2_buf_1 cells (build/fbc_top/reports/4_place.setup.txt). The engine's script
# is generic, so the top runs it as it stands.
source flow/fbc_engine/eco.tcl
