#!/usr/bin/env bash
# Hand-off folder of one layout
#
# Usage: handoff.sh LABEL LAYOUT_FOLDER MESH_BUDGET_PS SIGNOFF_FOLDER OUT [CHANGES]
# PNR names the layout tool and STA the timing tool. HANDOFF_STEPS picks the steps
# (copy sdc readback manifest), so that a changed folder can be read back alone.
# HANDOFF_METAL_CHANGES names the change list of a metal-only ECO to hand over.
set -euo pipefail
cd "$(dirname "$0")/.."

label=$1
layout=$2
budget=$3
signoff=$4
out=$5
changes=${6:-}
steps=${HANDOFF_STEPS:-copy sdc readback manifest}
design=joliet_xp
logs=$out.logs
: "${PNR:?PNR must name the layout tool}" "${STA:?STA must name the timing tool}"

commit=$(git rev-parse --short=12 HEAD)
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
  commit="$commit with uncommitted changes"
fi

# Copy the layout's views
if [[ " $steps " == *" copy "* ]]; then
  echo "handoff $label: copying the views of $layout to $out"
  rm -rf "$out" "$logs"
  mkdir -p "$out" "$logs"
  copies=(
    "$layout/final.gds:$design.gds"
    "$layout/views/$design.lef:$design.lef"
    "$layout/views/${design}_ss.lib:${design}_ss.lib"
    "$layout/views/${design}_tt.lib:${design}_tt.lib"
    "$layout/views/${design}_ff.lib:${design}_ff.lib"
    "$layout/final.v:$design.v"
    "$layout/final.def:$design.def"
    "$layout/views/$design.spef:$design.spef"
    "$layout/views/${design}_pins.txt:${design}_pins.txt"
    "$layout/views/${design}_scan.txt:${design}_scan.txt"
  )
  for copy in "${copies[@]}"; do
    from=${copy%%:*}
    if [ ! -f "$from" ]; then
      echo "handoff $label: $from is missing"
      exit 1
    fi
    cp "$from" "$out/${copy#*:}"
  done
  if [ -n "$changes" ]; then
    python3 scripts/eco_check.py changes "$changes" "$layout/final.def" --limit 100 \
      --write "$out/${design}_changes.txt" > "$logs/changes.log"
  fi
  if [ -n "${HANDOFF_METAL_CHANGES:-}" ]; then
    cp "$HANDOFF_METAL_CHANGES" "$out/${design}_metal_changes.txt"
  fi
fi
mkdir -p "$logs"

# Write a stand-alone SDC for each mode
if [[ " $steps " == *" sdc "* ]]; then
  for mode in func shift; do
    echo "handoff $label: writing ${design}_$mode.sdc"
    if ! FLOW_BUILD=$layout FLOW_NETLIST=$layout/final.v FLOW_SDC=constraints/$mode.sdc \
        HANDOFF_MODE=$mode HANDOFF_SOURCE=constraints/$mode.sdc HANDOFF_OUT=$out/${design}_$mode.sdc \
        HANDOFF_DB=$layout/10_final.odb HANDOFF_SPEF=$layout/views/$design.spef MESH_BUDGET_PS=$budget \
        HANDOFF_LABEL="the $label layout" HANDOFF_COMMIT="$commit" \
        $PNR -exit scripts/handoff_sdc.tcl > "$logs/sdc_$mode.log" 2>&1; then
      tail -n 20 "$logs/sdc_$mode.log"
      echo "handoff $label: the SDC of $mode was not written"
      exit 1
    fi
    grep '^handoff sdc' "$logs/sdc_$mode.log"
  done
fi

# Read each SDC back with the folder's netlist and parasitics, one corner a session
if [[ " $steps " == *" readback "* ]]; then
  echo "handoff $label: reading the SDCs back"
  for mode in func shift; do
    for corner in SS TT FF; do
      FLOW_BUILD=$logs FLOW_NETLIST=$out/$design.v FLOW_SDC=$out/${design}_$mode.sdc \
        HANDOFF_FOLDER=$out HANDOFF_MODE=$mode HANDOFF_CORNER=$corner HANDOFF_SDC=$out/${design}_$mode.sdc \
        $STA -no_init -exit scripts/handoff_readback.tcl > "$logs/readback_${mode}_$corner.log" 2>&1 &
    done
  done
  wait || true
fi

# Write the manifest and compare with sign-off
if [[ " $steps " == *" manifest "* ]]; then
  python3 scripts/handoff_manifest.py --label "$label" --folder "$out" --logs "$logs" \
    --layout "$layout" --signoff "$signoff" --budget "$budget" --commit "$commit"
fi
