#!/bin/bash
# Equivalence of a layout netlist and the RTL
set -euo pipefail

netlist=$1
rtl_files=$(sed -e 's:#.*::' -e 's://.*::' "$RTL_FILELIST" | xargs)

# eqcheck refuses paths through a link and inputs in its working folder, so
# it runs in the real build folder with its inputs one folder below.
work=$(realpath -m "$BUILD_DIR")/equiv
rm -rf "$work"
mkdir -p "$work/in"
echo "equiv: working in $work"

lib_args=()
lib_list=()
for lib in $SLOW_LIB_FILES; do
    lib_args+=(--lib "$lib")
    lib_list+=("'$lib'")
done

# Reference from the RTL, without the scan outputs that the layout added
echo "equiv: writing the reference of $DESIGN_NAME"
gatesyn ref --top "$DESIGN_NAME" "${lib_args[@]}" --remove-port "$SCAN_OUT" \
    -o "$work/in/ref.v" --findings "$work/in/ref.found" $rtl_files > "$work/ref.log" 2>&1

# Netlist copy whose scan outputs are inner wires
python3 - "$netlist" "$work/in/net.v" "$SCAN_OUT" <<'PYTHON'
import re, sys
source, target, port = sys.argv[1:4]
text = open(source).read()
end = text.index(');')
header = re.sub(r',\s*' + re.escape(port) + r'\b', '', text[:end])
text = header + text[end:]
text, count = re.subn(r'^\s*output\s+(\[[0-9]+:[0-9]+\]\s+)?' + re.escape(port) + r';',
                      lambda match: ' wire ' + (match.group(1) or '') + port + ';', text, flags=re.M)
if count != 1:
    sys.exit('equiv: no output ' + port + ' in ' + source)
open(target, 'w').write(text)
PYTHON

# Values that the RTL leaves open may take any value in the netlist
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.found"; then
    golden_x=dont_care
fi

cp -r "$SYNTH_DIR/stages" "$work/in/stages"
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$DESIGN_NAME'"
    echo "verilog_design2_top: '$DESIGN_NAME'"
    echo "liberty_files: [$(IFS=,; echo "${lib_list[*]}")]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: ['$CLOCK_PORT']"
    echo "constants: {$SCAN_ENABLE: 0}"
    echo "hints: ['in/stages']"
    echo "threads: $NUM_THREADS"
    echo "budget_wall_s: 900"
    echo "report_json: report.json"
} > "$work/job.yaml"

echo "equiv: proving $netlist against the RTL"
status=0
(cd "$work" && eqcheck --config job.yaml > eqcheck.log 2>&1) || status=$?
grep -E "Verdict" "$work/eqcheck.log" | sed -e 's/^.*\[eqcheck\] /equiv: /'
if [ $status -ne 0 ]; then
    echo "equiv: FAILED with exit $status, see $work/eqcheck.log"
    exit 1
fi
echo "equiv: passed"
