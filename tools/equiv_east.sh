#!/usr/bin/env bash
# ==========================================================================
# equiv_east.sh : eqcheck proof of the revision's netlist against the base's
# ==========================================================================
# Called from equiv_east.mk with ROOT, GOLDEN, NETLIST, WORK_DIR, THREADS
# and BUDGET set.
set -euo pipefail

top=zaria_ult

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real folder with every input one level below.
mkdir -p "$WORK_DIR"
cd "$(realpath "$WORK_DIR")"
rm -rf in job.yaml eqcheck.log eqcheck.out report.json
mkdir -p in

# --------------------------------------------------------------------------
# Libraries and netlists
# --------------------------------------------------------------------------
mapfile -t libraries < <(cd "$ROOT" && tclsh <<'TCL'
source flow/setup.tcl
puts [join [concat [cell_libs SS] $macro_libs] \n]
TCL
)
for library in "${libraries[@]}"; do
  [ -f "$library" ] || { echo "equiv-east: no library $library" >&2; exit 1; }
done
cp "$GOLDEN" in/base.v
cp "$NETLIST" in/east.v

# --------------------------------------------------------------------------
# Job
# --------------------------------------------------------------------------
# Both netlists hold the same registers by name, so they are paired one to
# one and compared from the first frame; the scan chains stand in both,
# held off by scan_en, and the scan outputs are compared too.
# control_rule: three asynchronous clocks; crossings are the bench's job.
library_list=$(printf "'%s', " "${libraries[@]}")
cat > job.yaml <<YAML
input_paths: ['in/base.v', 'in/east.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${library_list%, }]
registers: paired
mode: strict
clock: ['clk', 'tx_clk', 'reg_clk']
control_rule: off
constants: {scan_en: 0}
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
      f"registers {counted.get('stores')}, "
      f"macro pins {counted.get('box_pins_compared')}")
PY
fi
echo "equiv-east: eqcheck exit $status"
exit "$status"
