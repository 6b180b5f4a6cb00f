#!/bin/bash
# fill unit test: half-beats against the beats taken, port 0 writes against the staged words, and tile
# ends in request order only after every word of the tile is written; then the same test on a copy of
# the unit whose bank words of an upper half take the wrong tile's mark, which must fail
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/fill/unit}
mkdir -p "$out/broken"
cd "$root"

build() {
  verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module tb_fill_unit -Mdir "$2" -o tb \
    rtl/trg_pkg.sv "$1" tests/unit/fill/tb_fill_unit.sv > "$2.log" 2>&1
}

if ! build rtl/fill_unit.sv "$out/obj"; then
  tail -20 "$out/obj.log"
  echo "FAIL build"
  exit 1
fi

fail=0
for busy in 0 50 70 95; do
  result=$("$out/obj/tb" +busy=$busy 2>&1 | grep -E "^(PASS|FAIL|ERROR)|tiles ended" | head -5 | tr '\n' ' ')
  echo "+busy=$busy: $result"
  case "$result" in
    *PASS*) ;;
    *) fail=1 ;;
  esac
done

sed 's/bank_parity\[b\] <= upper_parity;/bank_parity[b] <= !upper_parity;/' rtl/fill_unit.sv > "$out/broken/fill_unit.sv"
if cmp -s rtl/fill_unit.sv "$out/broken/fill_unit.sv" || ! build "$out/broken/fill_unit.sv" "$out/broken/obj"; then
  echo "FAIL the broken copy could not be made"
  exit 1
fi
result=$("$out/broken/obj/tb" +busy=70 2>&1 | grep -E "^(PASS|FAIL)")
echo "broken copy: $result"
case "$result" in
  FAIL*) ;;
  *) fail=1 ;;
esac

if [ $fail -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
