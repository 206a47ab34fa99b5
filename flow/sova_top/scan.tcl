# CHAINS
# The partitions' chain lengths are read from the partition's own placement, which stitched them.
set lane_chain_lengths [partition_chain_lengths $lane_build_dir/place.log]
stitch_top_scan_chains $scan_chains $scan_flop $lane_master sym_clk $lane_chain_lengths

# SCAN PORT BUFFERS
# The scan inputs had no load, and the scan enable a constant value, when the other ports were buffered.
foreach port [ports_in_order {scan_en scan_in*}] {
    buffer_input_port $port $port_buffer
}
