# ----------------------------------------------------------------------------
# synth_memories.tcl     Map register arrays word by word before synthesis
# ----------------------------------------------------------------------------

# Unpacked register arrays are mapped to one register per word here, before
# the synthesis script can merge their ports into wide words. A widened
# array names its flops by the wide word (rank_q[1][0] held bit 0 of word 8),
# so the netlist's register names no longer matched the RTL's.
yosys proc
yosys memory_collect
yosys memory_map
yosys opt_clean
