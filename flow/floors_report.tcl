# No floors: every stage reports its scenes and none stops. A trial that
# must reach the global routes whatever its slack names this file in
# FLOW_FLOORS.
set scene_floors {}
