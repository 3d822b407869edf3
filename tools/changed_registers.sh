#!/usr/bin/env bash
# ==========================================================================
# changed_registers.sh : eqcheck points between release and patched netlists
# ==========================================================================
# Called from credit_eco.mk with ROOT, WORK_DIR, THREADS and BUDGET set.
# WORK_DIR/in holds base.v and patched.v, whose registers pair by name;
# the registers whose next state differs go to WORK_DIR/changed_registers.txt.
set -euo pipefail

top=zaria_ult

cd "$(realpath "$WORK_DIR")"
rm -f job.yaml eqcheck.log eqcheck.out report.json changed_registers.txt
for netlist in in/base.v in/patched.v; do
  [ -f "$netlist" ] || { echo "changed-registers: no $netlist" >&2; exit 1; }
done

mapfile -t libraries < <(cd "$ROOT" && tclsh <<'TCL'
source flow/setup.tcl
puts [join [concat [cell_libs SS] $macro_libs] \n]
TCL
)
for library in "${libraries[@]}"; do
  [ -f "$library" ] || { echo "changed-registers: no library $library" >&2; exit 1; }
done

# --------------------------------------------------------------------------
# Job
# --------------------------------------------------------------------------
# search: points compares each register's next state and each output once,
# with the registers of both netlists paired by name, and lists every
# point that differs. New registers stand as input ports in both.
library_list=$(printf "'%s', " "${libraries[@]}")
cat > job.yaml <<YAML
input_paths: ['in/base.v', 'in/patched.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${library_list%, }]
registers: paired
mode: strict
clock: ['clk', 'tx_clk', 'reg_clk']
control_rule: off
search: points
max_reported_differences: 100000
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $THREADS
budget_wall_s: $BUDGET
YAML

# --------------------------------------------------------------------------
# Points
# --------------------------------------------------------------------------
# Exit 0 is no difference. Exit 2 is read only where every point is
# decided and each one left is a register's data input; anything else
# fails.
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h 'Verdict' eqcheck.out || tail -n 20 eqcheck.out
case $status in
  0) : > changed_registers.txt ;;
  2) python3 - <<'PY'
import json
import re
import sys

report = json.load(open("report.json"))
reasons = report.get("reasons", [])
if [reason.get("code") for reason in reasons] != ["points-left"]:
    sys.exit(f"changed-registers: not a list of points: {[reason.get('code') for reason in reasons]}")
detail = reasons[0].get("detail", "")
if not re.search(r"\b0 are not decided", detail):
    sys.exit(f"changed-registers: points left undecided: {detail}")
objects = reasons[0].get("objects", [])
if len(objects) != reasons[0].get("objects_count"):
    sys.exit("changed-registers: the report does not list every point")
registers = []
for entry in objects:
    match = re.fullmatch(r"differs (\S+):data", entry)
    if not match:
        sys.exit(f"changed-registers: a point that is not a register's data input: {entry}")
    registers.append(match.group(1))
with open("changed_registers.txt", "w") as listing:
    listing.writelines(f"{register}\n" for register in registers)
print(f"changed-registers: {len(registers)} registers whose next state differs")
PY
     ;;
  *) echo "changed-registers: eqcheck exit $status" >&2; exit 1 ;;
esac
