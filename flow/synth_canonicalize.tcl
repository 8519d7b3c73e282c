# Register arrays

# Map each array to flip-flops word by word before synthesis
# The memory pass of synth would widen the words (opt_mem_widen) and name
# each flip-flop after a merged word, so projection_q[1][0] would hold lane 4
# and the proof against the RTL paired it with lane 1.
memory_collect
memory_map
opt_clean
