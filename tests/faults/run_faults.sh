#!/bin/bash
# Applies each fault in tests/faults/*.diff to a copy of rtl/, builds the slice testbench on it
# and runs the bench run that the fault's first line names, with assertions off. Every run must
# end in BENCH FAIL: a fault that passes, or that cannot be applied or built, fails this script.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build}/faults
cd "$root"

faults=("$@")
if [ ${#faults[@]} -eq 0 ]; then
  faults=(tests/faults/*.diff)
fi

# one fault's build and run, verdict in its own file
check_fault() {
  local diff=$1
  local name
  name=$(basename "$diff" .diff)
  local dir=$out/$name
  local run
  run=$(head -n 1 "$diff" | sed -n 's/.*bench run: \([a-z]*\).*/\1/p')
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r rtl "$dir/rtl"
  if [ -z "$run" ]; then
    echo "$name: no bench run named" > "$dir/verdict"
    return
  fi
  if ! (cd "$dir" && patch -s -p1 < "$root/$diff") > "$dir/patch.log" 2>&1; then
    echo "$name: patch does not apply" > "$dir/verdict"
    return
  fi
  if ! verilator --binary --timing -j 2 -Wno-fatal --top-module tfec_tb -Mdir "$dir/obj" -o tfec_tb \
      tb/tfec_codes_pkg.sv "$dir"/rtl/*.sv sim/*.sv tb/tfec_tb_pkg.sv tb/tfec_tb.sv > "$dir/build.log" 2>&1; then
    echo "$name: build failed, see $dir/build.log" > "$dir/verdict"
    return
  fi
  # assertions off, so the RTL's own assertions do not stop the run before the bench sees the fault
  "$dir/obj/tfec_tb" +test="$run" +period_ns=0.93 +verilator+noassert > "$dir/run.log" 2>&1
  if grep -q '^BENCH FAIL' "$dir/run.log"; then
    echo "$name: caught by $run ($(grep -c '^BENCH FAIL at' "$dir/run.log") failures listed)" > "$dir/verdict"
  else
    echo "$name: NOT caught by $run" > "$dir/verdict"
  fi
}

for diff in "${faults[@]}"; do
  check_fault "$diff" &
done
wait

failed=0
for diff in "${faults[@]}"; do
  verdict=$(cat "$out/$(basename "$diff" .diff)/verdict" 2>/dev/null || echo "$(basename "$diff" .diff): no verdict")
  echo "$verdict"
  case $verdict in
    *": caught by"*) ;;
    *) failed=$((failed + 1)) ;;
  esac
done
echo "faults ${#faults[@]}, not caught or not run $failed"
[ $failed -eq 0 ]
