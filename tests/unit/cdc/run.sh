#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/cdc/unit}
mkdir -p "$out"
out=$(cd "$out" && pwd)
cd "$root"

clocks=("+pclk_ns=20 +pclk_phase_ns=3.7" "+pclk_ns=9.259 +pclk_phase_ns=3.7" "+pclk_ns=9.259 +pclk_phase_ns=8.1")

build() {
  verilator --binary --timing -j 3 --timescale 1ns/10fs -Wno-fatal -Wno-lint -Wno-style --top-module tb_cfg_cdc \
    -Mdir "$2" -o tb rtl/trg_pkg.sv rtl/sync_bit.sv rtl/reset_sync.sv tests/unit/mem/clock_gate_model.sv "$1" \
    tests/unit/cdc/tb_cfg_cdc.sv > "$2.log" 2>&1
}

# every clock setting on one copy: its sweep lines go to NAME.txt, and each run's result and time is printed
run_copy() {
  local name=$1
  local show=$2
  local status=0
  : > "$out/$name.txt"
  for clock in "${clocks[@]}"; do
    local log="$out/$name.$(echo "$clock" | tr -c 'A-Za-z0-9.\n' '_').log"
    local start=$(date +%s.%N)
    "$out/$name/obj/tb" +verilator+error+limit+100000 $clock > "$log" 2>&1
    local seconds=$(echo "$(date +%s.%N) - $start" | bc)
    local result=$(grep -E "^(PASS|FAIL)" "$log" | tail -1)
    [ -z "$result" ] && result="FAIL no result line"
    printf '%s, %s: %s (%.1f s)\n' "$name" "$clock" "$result" "$seconds"
    grep -E "placements (changed|took)|^placements in all" "$log" >> "$out/$name.txt"
    [ "$show" = show ] && grep -E "placements (changed|took)|^placements in all" "$log" | sed 's/^/  /'
    case "$result" in
      PASS*) ;;
      *) status=1 ;;
    esac
  done
  return $status
}

# placements that broke one rule, summed over the clock settings
total() {
  grep "^placements in all" "$out/$1.txt" | sed -E "s/.*$2 ([0-9]+).*/\1/" | awk '{ sum += $1 } END { print sum + 0 }'
}

fail=0

mkdir -p "$out/mended"
if ! build rtl/cfg_cdc.sv "$out/mended/obj"; then
  tail -20 "$out/mended/obj.log"
  echo "FAIL build"
  exit 1
fi
if ! run_copy mended show; then
  fail=1
fi

# each copy breaks the rules named beside it (+ for a space) and must fail on them
copies=(
  "unmended tests/cases/cdc/unmended.patch held_enable,snapshot"
  "stale_snapshot tests/cases/cdc/stale_snapshot.patch first+status"
  "held_idle_load tests/cases/cdc/held_idle_load.patch held+register"
)

for entry in "${copies[@]}"; do
  read -r name patch rules <<< "$entry"
  mkdir -p "$out/$name"
  if ! patch -s -o - rtl/cfg_cdc.sv < "$patch" > "$out/$name/cfg_cdc.sv" || cmp -s rtl/cfg_cdc.sv "$out/$name/cfg_cdc.sv" \
     || ! build "$out/$name/cfg_cdc.sv" "$out/$name/obj"; then
    echo "FAIL the $name copy could not be made"
    fail=1
    continue
  fi
  show=quiet
  [ "$name" = unmended ] && show=show
  if run_copy "$name" "$show"; then
    echo "FAIL the $name copy passed"
    fail=1
    continue
  fi
  counts=""
  for rule in ${rules//,/ }; do
    rule=${rule//+/ }
    count=$(total "$name" "$rule")
    counts="$counts, $rule $count"
    if [ "$count" -eq 0 ]; then
      echo "FAIL the $name copy broke no $rule rule"
      fail=1
    fi
  done
  echo "$name copy fails, placements:${counts#,}"
done

echo "mended placements: held_enable $(total mended held_enable), snapshot $(total mended snapshot)," \
  "held register $(total mended "held register"), first status $(total mended "first status")"

if [ $fail -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
