# ============================================================================
# config.mk : flow settings by stage
# ============================================================================

# runs
THREADS         ?= 4

# synthesis: smallest register bank that gets its own clock gate, and the
# carry map (empty for Yosys's own)
CLOCK_GATE_MIN  ?= 8
ADDER_MAP       ?=

# floorplan: empty until RTL freeze, then the channel's fixed width and height
CHANNEL_OUTLINE ?=

# placement: target density and setup repair
PLACE_DENSITY   ?= 0.60
REPAIR_TIMING   ?= 1
