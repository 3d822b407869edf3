#!/usr/bin/env bash
# ==========================================================================
# equiv_synth.sh : eqcheck proof of a synthesized netlist against its RTL
# ==========================================================================
# Called with ROOT, FILE_LIST, SDC_FILE, NETLIST, WORK_DIR, THREADS and
# BUDGET set. FILE_LIST may hold absolute paths, as for a patched copy.
# REFERENCE_LIST, FILE_LIST unless given, is the RTL that the netlist is
# proved against; another one must make the proof fail.
set -euo pipefail
REFERENCE_LIST=${REFERENCE_LIST:-$FILE_LIST}

top=zaria_ult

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
  [ -f "$library" ] || { echo "equiv-synth: no library $library" >&2; exit 1; }
  library_options+=(--lib "$library")
done

sources=()
while read -r line; do
  case $line in
    [-+]*) echo "equiv-synth: option '$line' in $REFERENCE_LIST is not passed on" >&2; exit 1 ;;
    /*)    sources+=("$line") ;;
    *)     sources+=("$ROOT/$line") ;;
  esac
done < <(sed -e 's|//.*||' -e 's/^[[:space:]]*//' -e 's/[[:space:]]*$//' -e '/^$/d' "$REFERENCE_LIST")
for source in "${sources[@]}"; do
  [ -f "$source" ] || { echo "equiv-synth: no source $source" >&2; exit 1; }
done

# --------------------------------------------------------------------------
# Stages of the synthesis
# --------------------------------------------------------------------------
# The stages must describe the netlist under proof, so the rerun has to
# give it byte for byte.
gatesyn "$ROOT/tools/equiv_stages.tcl" "$PWD/in/1_synth.v" "$FILE_LIST" "$SDC_FILE" \
  "$PWD/in/reports" "$PWD/in/stages" > synth.log 2>&1
if ! cmp -s in/1_synth.v "$NETLIST"; then
  echo "equiv-synth: synthesis with stages gave another netlist than $NETLIST" >&2
  exit 1
fi
mv in/1_synth.v in/netlist.v

# --------------------------------------------------------------------------
# Reference
# --------------------------------------------------------------------------
# Before the scan swap the netlist ties the scan outputs low as the RTL
# does, so they stay in both designs.
gatesyn ref --top "$top" "${library_options[@]}" \
  --threads "$THREADS" --findings in/findings.txt -o in/ref.v "${sources[@]}" > ref.log 2>&1
grep -E '^(x|z|undriven|latch|full_case|parallel_case) ' in/findings.txt || true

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
# Only exit 0 is a pass: 1 is a difference, 2 no answer, 3 to 5 a refused
# input or a tool that could not run.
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
echo "equiv-synth: eqcheck exit $status"
exit "$status"
