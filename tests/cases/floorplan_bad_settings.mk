# ============================================================================
# floorplan_bad_settings.mk : flow settings that break the floorplan targets
# ============================================================================
# Read by flow/check_floorplan.py in place of flow/config.mk, which must then
# fail on the outline, the routing layers and the chain count.
export L2P_CORE_WIDTH        = 3439.68
export L2P_CORE_HEIGHT       = 2000.34
export L2P_START_UTILIZATION = 62
export L2P_CHANNEL           = 40
export L2P_MID_CHANNEL       = 200
export L2P_BAND_HEIGHTS      = 467 20 467
export L2P_CHAINS_CORE       = 12
export IO_PLACER_H           = Metal3 TopMetal1
export IO_PLACER_V           = Metal2 Metal4
export MIN_ROUTING_LAYER     = Metal2
export MAX_ROUTING_LAYER     = TopMetal1
