#!/bin/bash
# Runs every session of the views check and records each exit status, so that the
# judge sees a crash as a failure rather than stopping at the first one.
set -u
check=$VIEWS_CHECK

# The views carry the level's name.
export VIEWS_CELL=$FLOW_LEVEL

rm -rf "$check"
mkdir -p "$check/work"
status=$check/status.txt
: > "$status"

run() {
  local name=$1
  shift
  "$@" > /dev/null 2>&1
  echo "session $name $?" >> "$status"
}

run layout sh -c "python3 tests/views/layout.py $HANDOFF_BUILD/$VIEWS_CELL.lef $HANDOFF_FLOW/final.def $VIEWS_CELL $VIEWS_SITE > $check/layout.txt"

for mode in $VIEWS_MODES; do
  for corner in $VIEWS_CORNERS; do
    VIEWS_MODE=$mode VIEWS_CORNER=$corner VIEWS_RESULT=$check/timing_${mode}_$corner.txt \
      run timing_${mode}_$corner $VIEWS_TIMING $check/timing_${mode}_$corner.log tests/views/timing.tcl
  done
done

for corner in $VIEWS_CORNERS; do
  for side in netlist model; do
    VIEWS_SIDE=$side VIEWS_CORNER=$corner VIEWS_WORK=$check/work VIEWS_RESULT=$check/arcs_${side}_$corner.txt \
      run arcs_${side}_$corner $VIEWS_RUN $check/arcs_${side}_$corner.log tests/views/arcs.tcl
  done
done

VIEWS_RESULT=$check/slices.txt run slices $VIEWS_RUN $check/slices.log tests/views/slices.tcl
