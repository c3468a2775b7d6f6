#!/bin/bash
# make_b13_flow.sh: turns this checkout's flow into build b13's (runs/tree_3.rst): tL5's tree stage in the flow.
# It copies clock_unchain.tcl and clock_trunk.tcl (trials/tree_2) and clock_feed.tcl (here) into flow/ with the word
# "(trial)" taken out of their titles, and applies flow_b13.patch, which sources them in flow/post_cts.tcl and sets
# their parameters in flow/config.mk. flow_b13.patch is generated: the git diff of those two files between this
# repository's flow and b13's. Run from the repository's root on a clean checkout.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
cp "$here/../tree_2/clock_unchain.tcl" "$here/../tree_2/clock_trunk.tcl" "$here/clock_feed.tcl" flow/
sed -i 's/^# BUILDER.S DELAY CHAINS OUT (trial)/# BUILDER'"'"'S DELAY CHAINS OUT/; s/^# CLOCK TRUNK (trial)/# CLOCK TRUNK/; s/^# EARLY FEEDS FOR DEEP GATES (trial)/# EARLY FEEDS FOR DEEP GATES/' \
  flow/clock_unchain.tcl flow/clock_trunk.tcl flow/clock_feed.tcl
git apply "$here/flow_b13.patch"
