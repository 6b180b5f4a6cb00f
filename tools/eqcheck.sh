#!/usr/bin/env bash
# tools/eqcheck.sh NETLIST SYNTH_NETLIST STAGES OUT_DIR SOURCES...
# proves NETLIST equal to the RTL in two steps, with scan_en held at 0 and the scan outputs taken off:
# the RTL against the synthesized netlist, guided by the synthesis stages, and the synthesized netlist
# against NETLIST register by register, since layout keeps every register and its name
set -euo pipefail
netlist=$1 synth=$2 stages=$3 out=$4
shift 4
source <(tclsh <<<'source flow/settings/kit.tcl; puts "slow_lib=$cell_libs(slow)"; puts "sram_dir=$sram_dir"; puts "masters=\"[join $sram_masters]\""')

# eqcheck refuses paths through links and inputs in its working folder
work=$(realpath -m "$out")
rm -rf "$work"
mkdir -p "$work/in"
libs=("$slow_lib")
for master in $masters; do
  libs+=("$sram_dir/lib/${master}_TT_1p8V_25C.lib")
done
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
quoted=$(printf "'%s', " "${libs[@]}")

gatesyn ref --top trg "${lib_args[@]}" --threads "${EQ_THREADS:-4}" --remove-port scan_out --findings "$work/in/ref.findings" \
  -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1

# the netlists without their scan outputs, which the RTL ties low
without_scan_out() {
  python3 - "$1" "$2" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
start = text.index("module trg")
end = text.index(";", start)
ports = [p.strip() for p in text[text.index("(", start) + 1:text.rindex(")", 0, end)].split(",")]
text = text[:start] + "module trg(" + ", ".join(p for p in ports if p != "scan_out") + ")" + text[end:]
text = re.sub(r"\boutput\s*(\[8:0\])\s*scan_out\s*;", r"wire \1 scan_out;", text)
open(sys.argv[2], "w").write(text)
PY
}
without_scan_out "$synth" "$work/in/synth.v"
without_scan_out "$netlist" "$work/in/net.v"
cp -r "$(realpath "$stages")" "$work/in/stages"

common="liberty_files: [${quoted%, }]
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
supply_pins: {VPWR: 1, VPB: 1, VGND: 0, VNB: 0}
ignored_cells: ['sky130_fd_sc_hd__tapvpwrvgnd_1', 'sky130_fd_sc_hd__fill_*', 'sky130_fd_sc_hd__decap_*']
budget_wall_s: ${EQ_BUDGET_S:-1800}
threads: ${EQ_THREADS:-4}"

# the reference holds x where the RTL reads past the end of an array (SV-276 in ref.log), and the
# netlist may take any value there, so the RTL step takes an x of the reference as a don't-care
cat > "$work/rtl.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/synth.v', 'in/ref.v.boxes']
verilog_design1_top: 'trg'
verilog_design2_top: 'trg'
mode: replace
reset: {rst_n: 0, presetn: 0}
reset_cycles: 4
unset_registers: chosen_after_reset
coarse_cells: true
hints: ['in/stages']
golden_x: dont_care
$common
report_json: 'rtl.json'
log_file: 'rtl.log'
YAML

cat > "$work/layout.yaml" <<YAML
input_paths:
  - ['in/synth.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'trg'
verilog_design2_top: 'trg'
registers: paired
golden_x: free
$common
report_json: 'layout.json'
log_file: 'layout.log'
YAML

# only exit 0 is a proof: 1 is a difference, 2 no answer, 3 to 5 a refused or failed run
prove() {
  local job=$1 title=$2 status=0
  eqcheck --config "$job.yaml" || status=$?
  case $status in
    0) echo "$title: equivalent" ;;
    1) echo "$title: not equivalent" ;;
    2) echo "$title: no answer" ;;
    *) echo "$title: not run (exit $status)" ;;
  esac
  return $status
}

cd "$work"
prove rtl "RTL against the synthesized netlist"
prove layout "synthesized netlist against the layout's"
