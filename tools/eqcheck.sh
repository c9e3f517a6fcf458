#!/usr/bin/env bash
# Netlist against RTL equivalence

set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: tools/eqcheck.sh NETLIST WORK_DIR [DEPTH|-] [scan], from the project root" >&2
  exit 5
fi
netlist=$1
work=$2
depth=${3:--}
scan=${4:-}

synth=${SYNTH:-gatesyn}
checker=${EQCHECK:-eqcheck}
platform=${FLOW_HOME:?FLOW_HOME is not set: point it at the folder of the flow that holds platforms/asap7}/platforms/asap7
lib_dir=$platform/lib/NLDM

libs=()
for vt in RVT LVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
         "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libs+=("$lib_dir/fakeregfile_128x64.lib")

sources=(rtl/jx_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/jx_pkg.sv ] || sources+=("$file")
done

# The checker refuses paths through links, so work in the real folder with inputs one level down.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/trace.vcd"
mkdir -p "$work/in"

# Write the reference, with DEPTH as the RTL sets it unless one is given
echo "eqcheck: reference of joliet_xp, DEPTH $depth"
parameters=()
if [ "$depth" != - ]; then
  parameters=(-G "DEPTH=$depth")
fi
remove=()
if [ "$scan" = scan ]; then
  remove=(--remove-port scan_out)
fi
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
"$synth" ref --top joliet_xp "${parameters[@]}" "${lib_args[@]}" "${remove[@]}" \
  --findings "$work/in/ref.found" -o "$work/in/ref.v" "${sources[@]}"

# An x that the RTL leaves may take any value in the netlist, as the reference's findings tell
golden_x=free
open_values='^(x|undriven|full_case|parallel_case) '
if grep -qE "$open_values" "$work/in/ref.found"; then
  golden_x=dont_care
  echo "eqcheck: the RTL leaves values open, so golden_x is dont_care:"
  grep -E "$open_values" "$work/in/ref.found" | sed 's/^/  /'
fi

# Copy the netlist; with scan, scan_out leaves the port list and stays as a wire
echo "eqcheck: netlist $netlist"
if [ "$scan" = scan ]; then
  python3 - "$netlist" "$work/in/net.v" <<'SCRIPT'
import re
import sys

text = open(sys.argv[1]).read()
start = re.search(r"\bmodule\s+joliet_xp\b", text).start()
end = text.index(";", start)
header = text[start:end]
ports = header[header.index("(") + 1:header.rindex(")")].split(",")
kept = [port for port in ports if port.strip() != "scan_out"]
if len(kept) != len(ports) - 1:
    sys.exit("eqcheck: scan_out is not a port of joliet_xp")
header = header[:header.index("(") + 1] + ",".join(kept) + ")"
body, count = re.subn(r"\boutput(\s*\[15:0\]\s*)scan_out\s*;", r"wire\1scan_out;", text[end:])
if count != 1:
    sys.exit("eqcheck: no single declaration of output scan_out")
open(sys.argv[2], "w").write(text[:start] + header + body)
SCRIPT
else
  cp "$netlist" "$work/in/net.v"
fi

# Take hints from the synthesis stages when the netlist is the synthesized one
hints=""
stages=$(dirname "$netlist")/stages
if [ -z "$scan" ] && [ -f "$stages/hints.lec" ]; then
  cp -r "$stages" "$work/in/stages"
  hints="hints: ['in/stages']"
fi

# Write the job
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: 'joliet_xp'"
  echo "verilog_design2_top: 'joliet_xp'"
  echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
  # Mode replace lets any power-up of the netlist act as some power-up of the RTL
  echo "mode: ${EQCHECK_MODE:-replace}"
  if [ -n "${EQCHECK_RESET:-}" ]; then
    echo "reset: {$EQCHECK_RESET}"
    echo "reset_cycles: ${EQCHECK_RESET_CYCLES:-8}"
  fi
  echo "golden_x: $golden_x"
  if [ -n "${EQCHECK_CLOCK_GATES:-}" ]; then
    echo "clock_gates: $EQCHECK_CLOCK_GATES"
  fi
  echo "coarse_cells: true"
  echo "clock: ['clk', 'axi_clk']"
  # Two clocks, so pulses on clocks and resets are left to timing and the crossing check.
  echo "control_rule: off"
  if [ "$scan" = scan ]; then
    echo "constants: {scan_en: 0}"
  fi
  if [ -n "$hints" ]; then
    echo "$hints"
  fi
  echo "threads: 4"
  echo "budget_wall_s: ${EQCHECK_WALL_S:-3600}"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
  if [ -n "${EQCHECK_TRACE:-}" ]; then
    echo "trace_vcd: 'trace.vcd'"
  fi
} > "$work/job.yaml"

# Run it; only exit 0 is a pass
echo "eqcheck: running in $work"
cd "$work"
start=$(date +%s)
status=0
"$checker" --config job.yaml || status=$?
echo "eqcheck: exit $status after $(( $(date +%s) - start )) s"
exit $status
