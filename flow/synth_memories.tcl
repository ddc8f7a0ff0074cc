# ==============================================================================
# synth_memories.tcl  Canonicalize hook, register arrays mapped to flip-flops
# ==============================================================================

# Each array is mapped here, word by word, before synthesis can merge a
# register into a read port or widen the words. The flip-flops then carry
# the RTL's names (desc[2][211]), which the RTL comparison pairs by.
yosys proc
memory_collect
memory_map
