#!/bin/sh
# LOST RESET
# The ROI generator's valid flag loses its reset value, so roi_valid is unknown in and after reset.
set -e
mkdir -p "$1"
sed '/if (!rst_n) begin/,/end else begin/{/roi_valid <= 1.b0;/d}' rtl/kf_roi_gen.sv > "$1/kf_roi_gen.sv"
! cmp -s rtl/kf_roi_gen.sv "$1/kf_roi_gen.sv"
