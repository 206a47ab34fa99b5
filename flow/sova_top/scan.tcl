# CHAINS
stitch_scan_chains_by_clock $scan_chains $scan_flop

# SCAN PORT BUFFERS
# The scan inputs had no load, and the scan enable a constant value, when the other ports were buffered.
foreach port [ports_in_order {scan_en scan_in*}] {
    buffer_input_port $port $port_buffer
}
