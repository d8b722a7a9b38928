#!/bin/sh
# tools/prove_mutant.sh CASE WORK, from the project's root
# CASE is a diff in tests/cases/mutants whose header lines give the top, clock,
# reset, held inputs, sources, black boxes and expected outcome. The first job
# proves the original RTL against the mutant's netlist from reset, the second
# the mutant's RTL against that netlist. The case passes only when both exit 0,
# or, for "expect: different", when the first exits 1 and the second 0.
set -eu
case_file=$(readlink -f "$1")
work=$2
name=$(basename "$case_file" .diff)
field() { sed -n "s/^$1: //p" "$case_file" | head -1; }
top=$(field top)
clock=$(field clock)
reset=$(field reset)
hold=$(field hold)
sources=$(field sources)
boxes=$(field boxes)
expect=$(field expect)
threads=${THREADS:-4}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

mkdir -p "$work"
work=$(readlink -f "$work")
rm -rf "$work/original" "$work/mutant" "$work/in" "$work/out"
mkdir -p "$work/in" "$work/out"

# the original and the mutant sources, side by side
for file in $sources; do
  mkdir -p "$work/original/$(dirname "$file")" "$work/mutant/$(dirname "$file")"
  cp "$file" "$work/original/$file"
  cp "$file" "$work/mutant/$file"
done
patch -s -p1 -d "$work/mutant" < "$case_file"
original_files=$(for file in $sources; do printf '%s ' "$work/original/$file"; done)
mutant_files=$(for file in $sources; do printf '%s ' "$work/mutant/$file"; done)
box_flags=$(for box in $boxes; do printf -- '--blackbox %s ' "$box"; done)

# references of both, and the mutant's netlist with its inner stages
gatesyn ref --top "$top" --lib "$cells" $box_flags --findings "$work/in/original.findings" \
  -o "$work/in/original.v" $original_files > "$work/out/ref_original.log" 2>&1
gatesyn ref --top "$top" --lib "$cells" $box_flags --findings "$work/in/mutant.findings" \
  -o "$work/in/mutant.v" $mutant_files > "$work/out/ref_mutant.log" 2>&1
gatesyn --top "$top" --lib "$cells" $box_flags --same-polarity --threads "$threads" \
  --stages "$work/in/stages" -o "$work/in/netlist.v" $mutant_files > "$work/out/synthesis.log" 2>&1

constants=$(echo "$hold" | sed 's/=/: /g; s/ \([a-z_]*:\)/, \1/g')

# An x in a reference (the default of an if and else-if chain that its outer
# select never takes) may take any value, and the script says so.
golden_x() {
  if grep -q '^x ' "$1"; then
    echo "note: $(basename "$1" .findings) holds x, so golden_x is dont_care" >&2
    echo dont_care
  else
    echo free
  fi
}

# A register that resets to 1 is a clear flop holding its complement on this
# kit, which the pulse rule can't pair, so that rule is off. The reset is held
# for three cycles, as the specification asks.
job() {
  cat > "$work/$1.yaml" <<JOB
input_paths:
  - ['in/$2.v', 'in/original.v.boxes']
  - ['in/netlist.v', 'in/original.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$cells']
mode: $3
golden_x: $(golden_x "$work/in/$2.findings")
coarse_cells: true
clock: ['$clock']
constants: {$constants}
reset: {$reset: 0}
reset_cycles: 3
control_rule: off
hints: ['in/stages']
report_json: 'out/$1.json'
log_file: 'out/$1.log'
threads: $threads
budget_wall_s: ${BUDGET_S:-1800}
JOB
}

job original original reset
job netlist mutant replace
cd "$work"
set +e
eqcheck --config original.yaml > out/original.out 2>&1
original=$?
eqcheck --config netlist.yaml > out/netlist.out 2>&1
netlist=$?
set -e

for part in original netlist; do
  echo "$name $part: $(grep -m1 'Verdict:' "out/$part.out" || echo 'no verdict line')"
done
if [ "$expect" = different ]; then
  [ "$original" -eq 1 ] && [ "$netlist" -eq 0 ]
else
  [ "$original" -eq 0 ] && [ "$netlist" -eq 0 ]
fi
