#!/usr/bin/env bash
# Proves a netlist equal to the RTL: prove.sh WORK_DIR TOP NETLIST RTL_FILES..
#
# Environment: SYNTH, EQCHECK (commands), EQ_LIBS, EQ_CLOCKS, EQ_THREADS, and
# optionally EQ_BLACKBOX, EQ_HINTS (a stages folder of the synthesis run),
# EQ_HOLD (inputs held, as name=value) and EQ_REMOVE (outputs compared on
# neither side).
set -euo pipefail

# eqcheck refuses paths through a link and inputs in its working folder
work=$(realpath -m "$1")
top=$2
netlist=$3
shift 3
here=$(dirname "$0")
if [ ! -s "$netlist" ]; then
    echo "prove.sh: no netlist at $netlist"
    exit 1
fi
rm -rf "$work"
mkdir -p "$work/in"

# Reference
ref_args=(--top "$top" -o "$work/in/ref.v" --findings "$work/in/findings.txt")
for lib in $EQ_LIBS; do ref_args+=(--lib "$lib"); done
for box in ${EQ_BLACKBOX:-}; do ref_args+=(--blackbox "$box"); done
for port in ${EQ_REMOVE:-}; do ref_args+=(--remove-port "$port"); done
$SYNTH ref "${ref_args[@]}" "$@" > "$work/ref.log" 2>&1 || { cat "$work/ref.log"; exit 1; }
touch "$work/in/ref.v.boxes"

# Netlist, less the removed outputs
python3 "$here/drop_ports.py" "$netlist" "$top" ${EQ_REMOVE:-} > "$work/in/netlist.v"

# An x of the RTL (an unused case, a read past the end) may take either value
golden_x=free
if grep -E -q '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"; then
    golden_x=dont_care
    grep -E '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt" | sed 's/^/x of the RTL: /'
fi

quoted() { local out=() word; for word in "$@"; do out+=("'$word'"); done; local IFS=,; echo "${out[*]}"; }
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|$(quoted $EQ_LIBS)|" -e "s|@CLOCKS@|$(quoted $EQ_CLOCKS)|" \
    -e "s|@GOLDEN_X@|$golden_x|" -e "s|@THREADS@|${EQ_THREADS:-4}|" "$here/job.yaml" > "$work/job.yaml"
if [ -n "${EQ_HINTS:-}" ]; then
    mkdir -p "$work/in/stages"
    cp -r "$EQ_HINTS"/. "$work/in/stages/"
    echo "hints: ['in/stages']" >> "$work/job.yaml"
fi
if [ "$(echo $EQ_CLOCKS | wc -w)" -gt 1 ]; then
    # Several clocks: the prover's pulse guard does not cover crossings.
    echo "control_rule: off" >> "$work/job.yaml"
fi
if [ -n "${EQ_HOLD:-}" ]; then
    held=$(for pair in $EQ_HOLD; do echo "${pair%%=*}: ${pair#*=}"; done | paste -sd, | sed 's/,/, /g')
    echo "constants: {$held}" >> "$work/job.yaml"
fi

# Only exit 0 is a proof
cd "$work"
status=0
$EQCHECK --config job.yaml > log.txt 2>&1 || status=$?
tail -20 log.txt
echo "equivalence of $netlist: exit $status"
exit $status
