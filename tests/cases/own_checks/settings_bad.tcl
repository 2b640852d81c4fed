# Flow settings that break the floorplan targets: signals up to M9, six chains
set core_utilization 0.53
set core_aspect 1.25
set macro_halo 2.0
set signal_layers {M1 M9}
set supply_layers {M8 M9}
set scan_chains 6
