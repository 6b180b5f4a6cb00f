#!/bin/bash
# post_fetch unit test: builds with Verilator and runs each case; any case that fails, or a build that
# fails, fails the script
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/mem/unit}
mkdir -p "$out"
cd "$root"

verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
  --top-module tb_post_fetch -Mdir "$out/obj" -o tb \
  rtl/trg_pkg.sv rtl/sram_512x32.sv rtl/sram_1024x8.sv rtl/dir_pass.sv rtl/dir_lookup.sv rtl/tile_dir.sv \
  rtl/walk_pass.sv rtl/prefetch.sv rtl/fill_unit.sv rtl/bank_arbiter.sv rtl/xbar_side.sv rtl/xbar_select.sv rtl/read_xbar.sv \
  rtl/post_fetch.sv tests/unit/mem/clock_gate_model.sv tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v tests/unit/mem/tb_post_fetch.sv > "$out/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$out/build.log"
  echo "FAIL build"
  exit 1
fi

fail=0
while read -r args; do
  [ -z "$args" ] && continue
  result=$("$out/obj/tb" $args 2>&1 | grep -E "^(PASS|FAIL)|least rate" | tr '\n' ' ')
  echo "$args: $result"
  case "$result" in
    *PASS*) ;;
    *) fail=1 ;;
  esac
done <<'CASES'
+scale=16384 +angle=45
+scale=16384 +angle=200
+scale=4096 +angle=77
+scale=65536 +angle=30
+scale=200000 +angle=10
+scale=500000 +angle=135 +width=80
+scale=16384 +angle=999
+scale=30000 +angle=300 +latency=500 +rows=20 +width=160 +frames=3
+scale=16384 +angle=90 +stall_every=1 +frames=4
+scale=16384 +same=1 +frames=4
+bad_every=3 +scale=20000
+bad_every=4 +late=1 +scale=20000
+junk=3 +bad_every=2 +late=1 +scale=40000 +angle=33
+reset_at=300 +scale=60000 +angle=20
+reset_at=1000 +scale=16384 +angle=45 +latency=300 +width=640 +rows=20
+scale=16384 +angle=45 +latency=500 +rows=40 +width=1280 +frames=4 +max_cycles=2000000
+scale=16384 +angle=90 +width=640 +rows=20 +frames=3 +latency=20 +min_forced=100
CASES

if [ $fail -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
