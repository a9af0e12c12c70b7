#!/bin/bash
# eqcheck job: tools/equiv.sh synthesis|layout|reference NETLIST SYNTH_DIR WORK_DIR [RTL_FILES..]
#
# reference: NETLIST (synthesized from one RTL) against the reference of
# another RTL in SYNTH_DIR, with library clock gates standing for the enables
# of their flip-flops and no synthesis hints (D0's netlist against B1's RTL).
set -euo pipefail

stage=$1
netlist=$2
synth=$3
work=$4
shift 4
top=ginseng_hdc
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
# Memories: E0 names its own in EQUIV_MACROS, the others use the 256-word pair
macros=${EQUIV_MACROS:-RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
macro_libs=()
for macro in $macros; do
  macro_libs+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done

# eqcheck refuses a path through a link and inputs in its own folder, so the
# job runs in the real folder with its inputs one level down.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
if [ "$stage" != reference ]; then
  cp -r $synth/stages "$work/in/stages"
fi

# Reference and netlist
case $stage in
  synthesis)
    cp $synth/$top.ref.v $synth/$top.ref.v.boxes $synth/$top.ref.found "$work/in/"
    cp "$netlist" "$work/in/net.v"
    held=""
    ;;
  layout)
    # Scan chains are stitched in the layout. Their outputs leave both
    # designs, and shift is held off, so the functional logic is compared.
    gatesyn ref --top $top --lib $cells ${macro_libs[@]/#/--lib } --remove-port scan_out \
      --findings "$work/in/$top.ref.found" -o "$work/in/$top.ref.v" "$@"
    python3 - "$netlist" "$work/in/net.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
header = re.search(r"module\s+ginseng_hdc\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",") if port.strip() != "scan_out"]
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
declaration = re.compile(r"^\s*output\s+\[7:0\]\s+scan_out\s*;\s*$", re.M)
if not declaration.search(text):
    sys.exit("no scan_out output in " + sys.argv[1])
if re.search(r"^\s*wire\s+\[7:0\]\s+scan_out\s*;", text, re.M):
    text = declaration.sub("", text)
else:
    text = declaration.sub("  wire [7:0] scan_out;", text)
open(sys.argv[2], "w").write(text)
EOF
    held="constants: {scan_en: 0}"
    ;;
  reference)
    cp $synth/$top.ref.v $synth/$top.ref.v.boxes $synth/$top.ref.found "$work/in/"
    # Macros are paired by instance name. Where the netlist's memory choice
    # sits in a generate block (u_state_bank0.u_sram.u_macro) and the
    # reference has the short name alone (u_state_bank0.u_macro), the macro
    # takes the short name.
    python3 - "$work/in/$top.ref.v" "$netlist" "$work/in/net.v" <<'EOF'
import re
import sys

macro = re.compile(r"^(\s*RM_IHPSG13_\w+\s+\\)(\S+)(\s+\()", re.M)
reference = {match.group(2) for match in macro.finditer(open(sys.argv[1]).read())}

def rename(match):
    path = match.group(2)
    levels = path.split(".")
    short = ".".join([levels[0], levels[-1]])
    if path not in reference and len(levels) == 3 and short in reference:
        print(f"equiv.sh: macro {path} compared as {short}")
        path = short
    return match.group(1) + path + match.group(3)

open(sys.argv[3], "w").write(macro.sub(rename, open(sys.argv[2]).read()))
EOF
    held="clock_gates: as_enables"
    ;;
  *)
    echo "equiv.sh: stage is synthesis, layout or reference, not $stage" >&2
    exit 2
    ;;
esac

# Where the RTL leaves a value open (x, an undriven net, a read past the end
# of an array, a full or parallel case) the netlist may hold any value there.
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/$top.ref.found"; then
  open_values=dont_care
else
  open_values=free
fi

# Job
# Both clocks are listed. With two clocks the pulse rule is off, so glitches
# and crossings are left to the crossing check of sign-off.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/$top.ref.v', 'in/$top.ref.v.boxes']
  - ['in/net.v', 'in/$top.ref.v.boxes']
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files: ['$cells'$(printf ", '%s'" "${macro_libs[@]}")]
mode: replace
golden_x: $open_values
coarse_cells: true
clock: [core_clk, ahb_hclk]
control_rule: off
$( [ "$stage" = reference ] || echo "hints: ['in/stages']" )
threads: 4
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log
$held
EOF

# Run; only exit 0 is a pass
cd "$work"
start=$(date +%s)
set +e
eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
set -e
seconds=$(( $(date +%s) - start ))
tail -5 eqcheck.out
echo "$stage equivalence: exit $status after $seconds s" | tee result.txt
exit $status
