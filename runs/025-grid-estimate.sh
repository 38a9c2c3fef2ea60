#!/bin/bash
# ----------------------------------------------------------------------------
# 025-grid-estimate.sh
# The grid stage of a flow checkout redrawn on a routed top, then estimated
# ----------------------------------------------------------------------------
# Usage: runs/025-grid-estimate.sh FLOW_CHECKOUT ROUTED_ODB SIGNOFF_DIR OUT_DIR
# Run from the repository root. The flow checkout's flow/sac_top/2_pdn.tcl
# is copied with its input and output changed (the routed database, its
# supply wires removed, in place of 2_floorplan.odb) and its grid checks
# left out, and runs/025-ir-estimate.tcl then reads the result with the
# sign-off run's instance powers.
set -euo pipefail
flow=$1 routed=$2 signoff=$3 out=$4
mkdir -p "$out/reports"
sed -e 's#^read_db \$build/2_floorplan.odb#read_db $::env(IN_DB)\nforeach n {VDD VSS} { foreach w [[[ord::get_db_block] findNet $n] getSWires] { odb::dbSWire_destroy $w } }#' \
    -e 's#^save_stage \$build/2_pdn.odb#write_db $::env(OUT_DB)#' \
    -e '/^check_power_grid/d' "$flow/flow/sac_top/2_pdn.tcl" > "$out/2_pdn_routed.tcl"
grep -q 'IN_DB' "$out/2_pdn_routed.tcl" && grep -q 'OUT_DB' "$out/2_pdn_routed.tcl" || { echo "grid script not rewritten" >&2; exit 1; }
IN_DB=$routed OUT_DB=$out/grid.odb TOP_BUILD=$out TOP_THREADS=2 \
  openroad -no_init -exit "$out/2_pdn_routed.tcl" > "$out/grid.log" 2>&1
for net in VDD VSS; do
  DB=$out/grid.odb BUMPS=$out/reports/bumps.txt NET=$net SLICE_LIB=$(dirname "$routed")/views/sac_slice_TT.lib \
    POWER_TSV=$signoff/power/instances.tsv OUT=$out/$net.csv \
    openroad -no_init -exit runs/025-ir-estimate.tcl > "$out/estimate_$net.log" 2>&1
  echo "$net $(grep 'Percentage drop' "$out/estimate_$net.log")"
done
