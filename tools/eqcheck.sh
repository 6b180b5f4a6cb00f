#!/usr/bin/env bash
# tools/eqcheck.sh NETLIST STAGES OUT_DIR SOURCES...
# proves NETLIST equal to the RTL with scan_en held at 0 and the scan outputs taken off both designs
set -euo pipefail
netlist=$1 stages=$2 out=$3
shift 3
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
gatesyn ref --top trg "${lib_args[@]}" --remove-port scan_out --findings "$work/in/ref.findings" \
  -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1

# the netlist without its scan outputs, which the RTL ties low
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
end = text.index(";", text.index("module trg"))
ports = [p.strip() for p in text[text.index("(", text.index("module trg")) + 1:text.rindex(")", 0, end)].split(",")]
header = text[:text.index("module trg")] + "module trg(" + ", ".join(p for p in ports if p != "scan_out") + ")"
text = header + text[end:]
text = re.sub(r"\boutput\s*(\[8:0\])\s*scan_out\s*;", r"wire \1 scan_out;", text)
open(sys.argv[2], "w").write(text)
PY
cp -r "$(realpath "$stages")" "$work/in/stages"

quoted=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'trg'
verilog_design2_top: 'trg'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
supply_pins: {VPWR: 1, VPB: 1, VGND: 0, VNB: 0}
ignored_cells: ['sky130_fd_sc_hd__tapvpwrvgnd_1', 'sky130_fd_sc_hd__fill_*', 'sky130_fd_sc_hd__decap_*']
budget_wall_s: 1800
threads: 8
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML
cd "$work"
eqcheck --config job.yaml
