#!/bin/sh
# tools/equivalence.sh TOP NETLIST STAGES WORK "SOURCES"
# eqcheck refuses paths through links and inputs in its working folder, so it
# runs in the real folder with its inputs one level below.
set -eu
top=$1 netlist=$2 stages=$3 work=$4 sources=$5
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

mkdir -p "$work"
work=$(readlink -f "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

# scan outputs exist only in the layout, so both sides drop them
gatesyn ref --top "$top" --lib "$cells" --lib "$sram" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/reference.v" $sources
python3 tools/drop_port.py scan_out < "$netlist" > "$work/in/netlist.v"

# an x that the RTL leaves (a read past an array's end) may take any value
golden_x=free
if grep -q '^x ' "$work/in/ref.findings"; then
  golden_x=dont_care
  echo "note: the reference holds x, so golden_x is dont_care:"
  grep '^x \|^warning' "$work/in/ref.findings"
fi

# A register that resets to 1 is a clear flop holding its complement on this
# kit, which the pulse rule can't pair, so that rule is off: glitches on clocks
# and resets are left to timing and the gate-level simulation.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$cells', '$sram']
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['core_clk']
constants: {scan_en: 0}
reset: {rst_n: 0}
reset_cycles: 3
control_rule: off
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: ${THREADS:-4}
budget_wall_s: 900
JOB
cd "$work"
eqcheck --config job.yaml
