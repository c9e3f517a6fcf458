#!/usr/bin/env bash
# Mutants against the frozen RTL

set -uo pipefail

if [ $# -lt 2 ]; then
  echo "usage: tools/mutant_equivalence.sh WORK_DIR OBSERVABLE.patch [SURVIVOR.patch...], from the project root" >&2
  exit 5
fi
work=$1
observable=$2
shift 2

synth=${SYNTH:-gatesyn}
wall=${MUTANT_WALL_S:-540}
root=$(pwd)
mkdir -p "$work"
work=$(realpath "$work")
summary=$work/summary.tsv
printf 'case\tverdict\texit\tseconds\tdetail\n' > "$summary"

# Mutate a copy of rtl/, synthesize the copy and prove it against rtl/ itself
check_case() {
  local patch=$1
  local name dir status start seconds verdict detail
  name=$(basename "$patch" .patch)
  dir=$work/$name
  rm -rf "$dir"
  mkdir -p "$dir/design"
  cp -r rtl constraints "$dir/design/"
  echo "mutant-equivalence: $name: $(head -n 1 "$patch")"

  # Apply the mutant to the copy
  if ! patch -p1 --forward --no-backup-if-mismatch -d "$dir/design" -i "$root/$patch" > "$dir/patch.log" 2>&1; then
    cat "$dir/patch.log"
    record "$name" error - 0 "the patch does not apply to rtl/"
    return
  fi

  # Synthesize the mutated copy with the project's script
  echo "mutant-equivalence: $name: synthesis, log in $dir/synth.log"
  start=$(date +%s)
  if ! (cd "$dir/design" && "$synth" "$root/tools/synth.tcl" "$dir/synth" > "$dir/synth.log" 2>&1); then
    tail -n 20 "$dir/synth.log"
    record "$name" error - 0 "synthesis failed"
    return
  fi
  echo "mutant-equivalence: $name: synthesized in $(( $(date +%s) - start )) s, $(grep -E '^cells' "$dir/synth.log")"

  # Prove it from both resets, with clock gates read as enables so that a gate held open is judged by what its
  # registers load. The checker's own budget ends the search, and the time-out only a run that hangs.
  echo "mutant-equivalence: $name: equivalence against rtl/, at most $wall s, log in $dir/eqcheck.out"
  start=$(date +%s)
  status=0
  EQCHECK_MODE=reset EQCHECK_RESET="rst_n: 0, axi_rst_n: 0" EQCHECK_CLOCK_GATES=as_enables EQCHECK_WALL_S=$wall \
    timeout $(( wall + 120 )) bash tools/eqcheck.sh "$dir/synth/joliet_xp.v" "$dir/eqcheck" - \
    > "$dir/eqcheck.out" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))

  case $status in
    0) verdict="proved equivalent"; detail=$(report_field assumes) ;;
    1) verdict="not equivalent"; detail=$(report_field why) ;;
    2) verdict=undecided; detail=$(report_field why) ;;
    124) verdict=undecided; detail="no answer within $(( wall + 120 )) s" ;;
    *) verdict=error; detail="the checker could not run"; tail -n 20 "$dir/eqcheck.out" ;;
  esac
  record "$name" "$verdict" "$status" "$seconds" "$detail"
}

# Read one field of the checker's report
report_field() {
  python3 - "$dir/eqcheck/report.json" "$1" <<'SCRIPT'
import json
import sys

try:
    value = json.load(open(sys.argv[1])).get(sys.argv[2])
except (OSError, ValueError):
    value = "no report"
if isinstance(value, list):
    value = "; ".join(value)
print(value or "")
SCRIPT
}

# Print and keep one line for each case
record() {
  printf '%s\t%s\t%s\t%s\t%s\n' "$@" >> "$summary"
  echo "mutant-equivalence: $1: $2 (exit $3, $4 s): $5"
}

# Run the mutant the testbench catches first, then the survivors
for patch in "$observable" "$@"; do
  check_case "$patch"
done

# Report every case, then judge the run
echo
echo "mutant-equivalence: results, also in $summary"
column -t -s $'\t' "$summary" | sed 's/^/  /'

failed=0
observable_name=$(basename "$observable" .patch)
if ! awk -F '\t' -v name="$observable_name" '$1 == name && $2 == "not equivalent" { found = 1 } END { exit !found }' "$summary"; then
  echo "mutant-equivalence: $observable_name is caught by the testbench, but the check did not find it not equivalent"
  failed=1
fi
if awk -F '\t' '$2 == "error" { found = 1 } END { exit !found }' "$summary"; then
  echo "mutant-equivalence: a case could not be checked"
  failed=1
fi
if [ $failed = 1 ]; then
  echo "mutant-equivalence: FAIL"
  exit 1
fi
proved=$(awk -F '\t' -v name="$observable_name" 'NR > 1 && $1 != name && $2 == "proved equivalent"' "$summary" | wc -l)
echo "mutant-equivalence: $proved of $# survivors proved equivalent, the rest are not proved"
echo "mutant-equivalence: PASS, every case has a verdict and $observable_name was found not equivalent"
