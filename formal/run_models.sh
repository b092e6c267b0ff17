#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/formal
mkdir -p "$build" || exit 1

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null 2>&1; then
    echo "FAIL: $tool is not installed" >&2
    exit 1
  fi
done

if [ $# -eq 0 ]; then
  set -- page_protocol increment_pipeline
fi

status=0
for model in "$@"; do
  log=$build/$model.log
  start=$(date +%s)

  if ! rumur --threads 2 --output "$build/$model.c" "$root/formal/$model.m" > "$log" 2>&1; then
    echo "$model: FAIL, rumur could not generate the verifier (see $log)"
    status=1
    continue
  fi
  if ! cc -O2 -mcx16 -o "$build/$model" "$build/$model.c" -lpthread >> "$log" 2>&1; then
    echo "$model: FAIL, the verifier did not compile (see $log)"
    status=1
    continue
  fi

  # a model that runs past five minutes has to be cut down, so a time-out fails
  timeout 300 "$build/$model" >> "$log" 2>&1
  result=$?
  seconds=$(( $(date +%s) - start ))
  explored=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1 | sed -E 's/^[[:space:]]*//; s/ in [0-9]+s\.$//')

  if [ $result -eq 124 ]; then
    echo "$model: FAIL, timed out after 300 s"
    status=1
  elif [ $result -ne 0 ] || ! grep -q 'No error found' "$log"; then
    reason=$(awk '/violated/ { sub(/^[ \t]+/, ""); sub(/:$/, ""); print; exit }
                  found && NF { sub(/^[ \t]+/, ""); print; exit }
                  /error trace for the error/ { found = 1 }' "$log")
    echo "$model: FAIL, ${reason:-verifier exit code $result} (see $log)"
    status=1
  else
    echo "$model: pass, $explored in $seconds s"
  fi
done

exit $status
