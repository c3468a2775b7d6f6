"""Writes a sign-off report of an ECO that changed too many cells, for scripts/check_eco_share.py to fail on.

Usage: eco_share_report.py OUT.json   (9.38% of 128,000 frozen cells changed, against the 8% limit)
"""
import json
import sys

figures = {"placed_cells": 130000, "cells_added": 4000, "cells_removed": 2000, "cells_resized": 6000}
with open(sys.argv[1], "w") as stream:
    json.dump({"figures": figures}, stream)
