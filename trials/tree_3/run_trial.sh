#!/bin/bash
# run_trial.sh NAME PLACED [VAR=VALUE ...]
# One tree-stage trial of runs/tree_3.rst: as trials/tree_2/run_trial.sh (the flow's tree stage with tree_2's hooks,
# on PLACED/3_place.odb at four threads, then the clock-tree check at three corners and the unit-gate report), with
# the early feeds of clock_feed.tcl added after the trunk when FEED=1 is given. Work goes to build/trials/tree_3.
set -euo pipefail
name=$1; placed=$2; shift 2
here=$(cd "$(dirname "$0")" && pwd)
two=$here/../tree_2
root=$(cd "$here/../.." && pwd)
top=$root/build/trials/tree_3
project=$top/project_$name
work=$top/work
res=$work/results/ihp-sg13g2/drawknife_kf/$name
rm -rf "$project" "$res" "$work/logs/ihp-sg13g2/drawknife_kf/$name" "$work/objects/ihp-sg13g2/drawknife_kf/$name"
mkdir -p "$project" "$res"
cp -r "$root/rtl" "$root/constraints" "$root/design.json" "$root/flow" "$root/scripts" "$project/"
cp "$two/clock_trunk.tcl" "$two/clock_unchain.tcl" "$here/clock_feed.tcl" "$project/flow/"
patch -s -d "$project" -p1 < "$two/post_cts_hooks.patch"
patch -s -d "$project" -p1 < "$here/post_cts_feed.patch"
cp "$placed/3_place.odb" "$placed/3_place.sdc" "$res/"
start=$(date +%s)
make -j1 --no-print-directory -C "$FLOW_HOME" -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$project/flow/config.mk" \
  WORK_HOME="$work" FLOW_VARIANT="$name" NUM_CORES=4 PROJECT_DIR="$project" "$@" do-4_1_cts
echo "tree stage: $(( $(date +%s) - start )) s"
for corner in slow typ fast; do
  CHECK_ODB=$res/4_1_cts.odb CHECK_CORNER=$corner openroad -no_init -no_splash -exit -threads 4 \
    "$project/scripts/check_clock_tree.tcl" > "$res/clock_$corner.txt" 2>&1 || true
  grep -E "^  |CHECK" "$res/clock_$corner.txt" | grep -v "early by"
done
CHECK_ODB=$res/4_1_cts.odb TRIAL_SDC=$project/constraints/func.sdc openroad -no_init -no_splash -exit -threads 4 \
  "$two/report_unit_gates.tcl" > "$res/unit_gates.txt" 2>&1
grep -E "^GATE|^UNGATED" "$res/unit_gates.txt"
