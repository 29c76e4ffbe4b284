#!/usr/bin/env bash
# usage: tools/eqcheck.sh WORK NETLIST STAGES TOP RTL...
set -euo pipefail

work=$1
netlist=$2
stages=$3
top=$4
shift 4

kit=$PDK_ROOT/sky130A/libs.ref
cells=$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram=$kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# the checker refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"

# reference, without the scan outputs that only the layout drives
gatesyn ref --top "$top" --lib "$cells" --lib "$sram" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@"

# The netlist copy turns scan_out into an inner wire, because the chains are stitched after synthesis.
python3 - "$netlist" "$work/in/net.v" <<'END'
import re, sys
text = open(sys.argv[1]).read()
start = text.index("module ")
end = text.index(");", start)
header, count = re.subn(r",\s*scan_out\s*$", "", text[start:end])
if not count:
    header = re.sub(r"\bscan_out\s*,\s*", "", header, count=1)
text = text[:start] + header + text[end:]
text = re.sub(r"\boutput\s+(\[7:0\]\s*)?scan_out\s*;", r"wire \1scan_out;", text, count=1)
open(sys.argv[2], "w").write(text)
END
cp -r "$stages" "$work/in/stages"

# an x in the reference may take any value where the rtl leaves it open
golden_x=free
if grep -q '^x ' "$work/in/findings.txt"; then
  golden_x=dont_care
fi

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$cells', '$sram']
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['cclk', 'rclk']
control_rule: off
reset: {crst_n: 0, rrst_n: 0}
reset_cycles: 4
constants: {scan_en: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: 900
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$work"
eqcheck --config job.yaml
