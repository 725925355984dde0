#!/bin/sh
# Four-state event-driven simulation: sim.sh ARGS (compiles and runs at once)
exec poppy sim "$@"
