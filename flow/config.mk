# Merced-HN flow settings, by stage

# Design
export DESIGN        := merced_hn
export TRACKER_DEPTH ?= 24
export THREADS       := 4

# Synthesis
export CLOCK_PERIOD := 7.5

# Floorplan
# The outline is sized for this utilization of the final layout, macros included, from the synthesized
# area plus what the later stages add
export CORE_UTILIZATION := 56
export ASPECT_RATIO     := 1.4
export CORE_MARGIN      := 6
export AREA_GROWTH      := 0.15
export HOLD_CELL        := sg13g2_dlygate4sd3_1
export MACRO_COLUMN_TOP := 0.58
export MACRO_BACK_GAP   := 6
export MACRO_HALO       := 3
export PORT_STRIP       := 0.2

# Pins
export PIN_WEST_LAYER  := Metal3
export PIN_EAST_LAYER  := Metal3
export PIN_NORTH_LAYERS := Metal2 Metal4
export PIN_SOUTH_LAYERS := Metal2 Metal4

# Scan
export SCAN_CHAINS_CORE := 7
export SCAN_CHAINS_MEM  := 1

# Power grid
export RAIL_WIDTH      := 0.44
export TM1_WIDTH       := 2.2
export TM1_PITCH       := 50.4
export MACRO_M5_WIDTH  := 1.8
export MACRO_M5_PITCH  := 15.12

# Placement
export MIN_ROUTING_LAYER := Metal2
export MAX_ROUTING_LAYER := Metal5
export PLACE_DENSITY     := 0.62
# Timing-driven global placement took 16 of 24 minutes at 84,000 cells, too slow for the landing check,
# so timing is left to the repair steps after placement
export GPL_TIMING_DRIVEN := 0
