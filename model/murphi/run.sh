#!/bin/sh
# Run one Murphi model
#
# Usage: run.sh NAME MODEL [CONSTANT=VALUE ...]
# Each setting replaces the value of a constant in a copy of the model, so a
# variant or a deliberate break never needs an edit of the model itself.
set -eu

name=$1
model=$2
shift 2
out=${MURPHI_OUT:-build/murphi}
threads=${MURPHI_THREADS:-4}

command -v rumur >/dev/null || { echo "$name: rumur not found (apt-get install rumur)" >&2; exit 2; }
mkdir -p "$out"
cp "$model" "$out/$name.m"

# apply the constant settings
for setting in "$@"; do
  key=${setting%%=*}
  value=${setting#*=}
  grep -q "^  $key : " "$out/$name.m" || { echo "$name: $model has no constant $key" >&2; exit 2; }
  sed -i "s/^  $key : [^;]*;/  $key : $value;/" "$out/$name.m"
  echo "$name: $key = $value"
done

# generate and compile the verifier
echo "$name: generating verifier"
rumur --quiet --threads "$threads" --deadlock-detection off -o "$out/$name.c" "$out/$name.m"
cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

# run it and report the summary
echo "$name: checking"
start=$(date +%s)
status=0
"$out/$name" > "$out/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
grep -E 'failed$|^	[a-z].*[a-z]$|not hit|No error found|states, ' "$out/$name.log" \
  | grep -v 'liveness constraints\|states explored\|error trace' | sed "s/^[[:space:]]*/$name: /"
echo "$name: exit $status after $seconds s"
exit $status
