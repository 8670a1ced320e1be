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

# clock tree: sinks per leaf cluster (the kit's fanout limit is 8), their
# diameter and the trunk's buffer distance, in um
CTS_CLUSTER_SIZE     ?= 8
CTS_CLUSTER_DIAMETER ?= 60
CTS_DISTANCE         ?= 100

# timing repair after the tree, in ns
SETUP_MARGIN    ?= 0.05
HOLD_MARGIN     ?= 0.05

# global routing: congested gcells that detailed routing may start with,
# and timing repair on the global routes
GRT_CONGESTION_LIMIT ?= 0
GRT_REPAIR           ?= 1

# detailed routing: threads and the router's last pass
ROUTE_THREADS    ?= 8
ROUTE_ITERATIONS ?= 5

# hand-off views: the channel stage that the top is built on (final, or
# placed for estimates)
CHANNEL_VIEW_STAGE ?= final
