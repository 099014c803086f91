# Top settings off the targets

set signal_layers M2-M8
set scan_chains 5
