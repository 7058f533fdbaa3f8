# Engine fixes after placement

source flow/lib/repair.tcl
remove_rebuffer_chains
