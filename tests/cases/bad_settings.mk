# Deliberately bad flow settings for the floorplan check: a higher utilization and signal routing
# on the M8 supply layer.
CORE_UTILIZATION := 70
CORE_ASPECT := 1.2
CHANNEL_WIDTH := 20
MACRO_HALO := 2
SCAN_CHAINS := 8
ROUTING_LAYERS := M2-M8
