#!/bin/bash
# Builds the slice testbench and runs it once for each plusargs string given,
# or for every line of doc/bench-runs.txt. Exits non-zero when a run fails.
set -u
cd "$(dirname "$0")/.."

out=build/bench
period_ns=0.93
mkdir -p "$out"

files=(tb/tfec_codes_pkg.sv rtl/*.sv sim/*.sv tb/tfec_tb_pkg.sv tb/tfec_tb.sv)

# build
start=$(date +%s%N)
if ! verilator --binary --timing -j 4 -Wno-fatal --top-module tfec_tb \
    -Mdir "$out/obj" -o tfec_tb "${files[@]}" > "$out/build.log" 2>&1; then
  grep -E '^%Error' "$out/build.log" | head -20
  echo "build failed, see $out/build.log"
  exit 2
fi
echo "build $(( ($(date +%s%N) - start) / 1000000 )) ms"

# runs
runs=()
if [ $# -gt 0 ]; then
  runs=("$@")
else
  while IFS= read -r line; do
    [ -n "$line" ] && runs+=("$line")
  done < doc/bench-runs.txt
fi

failed=0
total=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$out/$name.log"
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  "$out/obj/tfec_tb" $run +period_ns=$period_ns > "$log" 2>&1
  rc=$?
  ms=$(( ($(date +%s%N) - start) / 1000000 ))
  total=$((total + ms))

  # the simulator's own report lines start with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  verdict=pass
  if [ $rc -ne 0 ] || [ "$last" != "BENCH PASS" ] \
      || grep -qE 'BENCH FAIL|%Error|Assertion failed|\$error' "$log"; then
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-28s %-5s %7d ms  %s\n' "$name" "$verdict" "$ms" "$last"
done

printf 'runs %d, failed %d, %d ms in all\n' "${#runs[@]}" "$failed" "$total"
[ $failed -eq 0 ]
