#!/usr/bin/env bash
# Damaged lane netlist: one bit of the matrix result register removed

set -euo pipefail
sed '/u_matrix.result\[70\]\$_DFF_P_/,/;/d' "$1" > "$2"
