# A hold margin above the worst hold slack of the routed partition at FF, so that the ECO has endpoints to pad
# and must place and route the buffers it adds. The run writes eco_case.* beside the flow's own files.
set hold_margin 16
set eco_stage eco_case
