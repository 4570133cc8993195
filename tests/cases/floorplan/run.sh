#!/usr/bin/env bash
# check_floorplan must reject broken_tap.tcl and broken_tap.mk on the CI placement
set -e
cd "$(dirname "$0")/../../.."
make -C flow floorplan-case NUM_CORES=${NUM_CORES:-8}
