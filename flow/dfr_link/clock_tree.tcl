# ============================================================================
# flow/dfr_link/clock_tree.tcl
# Partition clock tree from the north pin
# ============================================================================

# One tree from the clock pin reaches every register, clock gate and SRAM
# clock pin. The SRAMs take no tree of their own, so that their capture
# registers and read data share the registers' latency.
set clock_tree_options [list \
    -buf_list             $clock_buffers \
    -root_buf             $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size]
source_hook clock_tree

clock_tree_synthesis {*}$clock_tree_options
