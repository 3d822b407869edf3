#!/usr/bin/env bash
# ==========================================================================
# equiv.sh : eqcheck proof of a layout netlist against the RTL
# ==========================================================================
# Called from equiv.mk with ROOT, FILE_LIST, SDC_FILE, FLOW_NETLIST,
# NETLIST, WORK_DIR, THREADS and BUDGET set.
set -euo pipefail

top=zaria_ult
scan_outputs=scan_out

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real folder with every input one level below.
mkdir -p "$WORK_DIR"
cd "$(realpath "$WORK_DIR")"
rm -rf in job.yaml eqcheck.log eqcheck.out report.json
mkdir -p in/reports

# --------------------------------------------------------------------------
# Libraries and sources
# --------------------------------------------------------------------------
mapfile -t libraries < <(cd "$ROOT" && tclsh <<'TCL'
source flow/setup.tcl
puts [join [concat [cell_libs SS] $macro_libs] \n]
TCL
)
library_options=()
for library in "${libraries[@]}"; do
  [ -f "$library" ] || { echo "equiv: no library $library" >&2; exit 1; }
  library_options+=(--lib "$library")
done

sources=()
while read -r line; do
  case $line in
    [-+]*) echo "equiv: option '$line' in $FILE_LIST is not passed on" >&2; exit 1 ;;
    /*)    sources+=("$line") ;;
    *)     sources+=("$ROOT/$line") ;;
  esac
done < <(sed -e 's|//.*||' -e 's/^[[:space:]]*//' -e 's/[[:space:]]*$//' -e '/^$/d' "$FILE_LIST")

# --------------------------------------------------------------------------
# Stages of the flow's synthesis
# --------------------------------------------------------------------------
gatesyn "$ROOT/tools/equiv_stages.tcl" "$PWD/in/1_synth.v" "$FILE_LIST" "$SDC_FILE" \
  "$PWD/in/reports" "$PWD/in/stages" > synth.log 2>&1
if ! cmp -s in/1_synth.v "$FLOW_NETLIST"; then
  echo "equiv: synthesis with stages gave another netlist than $FLOW_NETLIST" >&2
  exit 1
fi
rm in/1_synth.v

# --------------------------------------------------------------------------
# Reference
# --------------------------------------------------------------------------
# The RTL ties the scan outputs low, and the chains drive them only in the
# layout, so they are compared in neither design.
gatesyn ref --top "$top" "${library_options[@]}" --remove-port "$scan_outputs" \
  --threads "$THREADS" --findings in/findings.txt -o in/ref.v "${sources[@]}" > ref.log 2>&1
grep -E '^(x|z|undriven|latch|full_case|parallel_case) ' in/findings.txt || true

# --------------------------------------------------------------------------
# Netlist without the scan outputs
# --------------------------------------------------------------------------
# A bit is either assigned from a net or driven straight by a cell (a hold
# buffer at a chain's end), so the port becomes a wire of the same width and
# every bit must be found once in one of the two forms.
awk -v port="$scan_outputs" '
  $0 ~ "^ *" port ",$"                                       { ports++; next }
  $0 ~ "^ *output \\[[0-9]+:0\\] " port ";$"               { range = $2; gsub(/[^0-9:]/, "", range); split(range, bounds, ":"); width = bounds[1] + 1; declarations++; sub(/output/, "wire"); print; next }
  $0 ~ "^ *assign " port "\\[[0-9]+\\] = [^;]*;$"          { bit = $2; sub(/^[^[]*\[/, "", bit); sub(/\].*/, "", bit); found[bit]++; next }
  {
    line = $0
    while (match(line, port "\\[[0-9]+\\]")) {
      bit = substr(line, RSTART + length(port) + 1, RLENGTH - length(port) - 2)
      found[bit]++
      line = substr(line, RSTART + RLENGTH)
    }
    print
  }
  END {
    names = 0
    for (bit in found) names++
    bits = 0
    for (bit = 0; bit < width; bit++) if (found[bit] == 1) bits++
    if (ports != 1 || declarations != 1 || bits != width || names != width) {
      printf "equiv: %s found %d and %d times in the port list and declarations, and %d of its %d bits once each\n", port, ports, declarations, bits, width > "/dev/stderr"
      exit 1
    }
  }' "$NETLIST" > in/netlist.v

# --------------------------------------------------------------------------
# Job
# --------------------------------------------------------------------------
# golden_x: the RTL reads past the end of three tables (SV-276), where it
# holds x and synthesis may take any value.
# control_rule: three asynchronous clocks; crossings are the bench's job.
library_list=$(printf "'%s', " "${libraries[@]}")
cat > job.yaml <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${library_list%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'tx_clk', 'reg_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $THREADS
budget_wall_s: $BUDGET
YAML

# --------------------------------------------------------------------------
# Proof
# --------------------------------------------------------------------------
# Only exit 0 is a pass: 1 is a difference, 2 no answer (a real fault can
# end there too), 3 to 5 a refused input or a tool that could not run.
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h 'Verdict' eqcheck.out || tail -n 20 eqcheck.out
if [ -f report.json ]; then
  python3 - <<'PY'
import json
report = json.load(open("report.json"))
resources = report.get("resources", {})
counted = report.get("counted", {})
print(f"wall {resources.get('wall_s', 0):.1f} s, cpu {resources.get('cpu_s', 0):.1f} s, "
      f"peak {resources.get('peak_rss_mb', 0)} MB, outputs {counted.get('outputs_compared')}, "
      f"macro pins {counted.get('box_pins_compared')}")
PY
fi
echo "equiv: eqcheck exit $status"
exit "$status"
