# Functional core clock period (ps)
#
# Every bound that follows the core period is derived from this value.
# Shift mode reads it too, through the shared constraints, because those
# bounds limit wires and crossings at functional speed, not a test cycle.
set core_period 1000
