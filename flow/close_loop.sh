#!/bin/sh
# POST-ROUTE REPAIR LOOP
# Each round times the layout on sign-off's own extraction. Once slack, electrical and clocks pass, the loop stops;
# otherwise flow/eco_repair.tcl repairs on that extraction and routes the touched nets again. The last layout goes
# on to the final report and GDS whatever the outcome, and sign-off then judges it.
# Arguments: sign-off configuration, routed results folder, repaired results folder, work folder, rounds. The
# environment gives the flow's make command for the repaired variant (ORFS_REPAIR) and any -D settings of the
# configuration (SIGNOFF_VARS).
set -e
config=$1
results=$2
closed=$3
work=$4
rounds=$5
: "${SIGNOFF:=signoff}" "${JOBS:=8}" "${ORFS_REPAIR:?}" "${SIGNOFF_VARS:=}"

rm -rf "$closed" "$work"
mkdir -p "$closed" "$work"
cp "$results/1_2_yosys.v" "$closed/1_2_yosys.v"
cp "$results/5_route.sdc" "$closed/5_route.sdc"
cp "$results/6_final.sdc" "$closed/6_0_routed.sdc"
current=$results
round=0
while :; do
  timing=$work/timing_$round
  status=0
  $SIGNOFF run "$config" -j "$JOBS" $SIGNOFF_VARS -D results="$current" --only parasitics,slack,electrical,clocks \
    --out "$timing" > "$work/timing_$round.log" 2>&1 || status=$?
  tail -n 12 "$work/timing_$round.log"
  if [ "$status" -gt 1 ]; then
    echo "post-route repair: sign-off could not time round $round"
    exit 1
  fi
  met=0
  python3 flow/repair_met.py "$timing/report.json" || met=$?
  if [ "$met" -eq 2 ]; then
    exit 1
  fi
  if [ "$met" -eq 0 ] || [ "$round" -ge "$rounds" ]; then
    break
  fi

  round=$((round + 1))
  cp "$current/6_final.odb" "$closed/6_0_routed.odb"
  $ORFS_REPAIR run RUN_SCRIPT="$PWD/flow/eco_repair.tcl" RUN_LOG_NAME_STEM="6_0_repair_$round" \
    ECO_PARASITICS="$timing/parasitics"
  mkdir -p "$work/round_$round"
  cp "$closed/6_1_fill.odb" "$work/round_$round/6_final.odb"
  cp "$results/1_2_yosys.v" "$work/round_$round/1_2_yosys.v"
  current=$work/round_$round
done

echo "post-route repair: $round rounds, last timing in $timing"
if [ "$round" -eq 0 ]; then
  cp "$results/6_final.odb" "$closed/6_1_fill.odb"
  cp "$results/6_final.sdc" "$closed/6_1_fill.sdc"
fi
