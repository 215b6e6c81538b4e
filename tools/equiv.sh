#!/bin/bash
set -euo pipefail
top=$1
netlist=$2
golden=$3
job=$(realpath -m "$4")
shift 4
libs="$CELL_LIBS $MACRO_LIBS"

# INPUTS
# The checker refuses paths through links and inputs in its own folder, so the
# job runs in the resolved folder and reads everything from in/ below it.
rm -rf "$job"
mkdir -p "$job/in"
tclsh tools/remove_outputs.tcl "$netlist" "$job/in/net.v" $REMOVED_PORTS

# The checker's only setting for registers that nothing reads needs a reset on
# every register. Spare cells are therefore taken out of the candidate, once
# the filter has found that no design cell reads them. A patch table in
# SPARE_PATCH keeps the spares that the patch uses.
if [ "${SPARE_CELLS:-}" = spare ] && [ "$golden" != rtl ]; then
  tclsh tools/remove_spares.tcl "$job/in/net.v" "$job/in/net.v" ${SPARE_PATCH:+"$SPARE_PATCH"}
fi
lib_list=$(printf "'%s', " $libs)

if [ "$golden" = rtl ]; then
  # The RTL is written as a word-level reference, and the synthesis stages
  # guide the search.
  reference_options=(--top "$top" -I rtl -o "$job/in/ref.v" --findings "$job/in/ref.found")
  for parameter in $PARAMETERS; do reference_options+=(-G "$parameter"); done
  for define in $DEFINES; do reference_options+=(-D "$define"); done
  for lib in $libs; do reference_options+=(--lib "$lib"); done
  for port in $REMOVED_PORTS; do reference_options+=(--remove-port "$port"); done
  if ! gatesyn ref "${reference_options[@]}" "$@" > "$job/ref.log" 2>&1; then
    tail -20 "$job/ref.log"
    exit 1
  fi
  cp -r "$HINTS" "$job/in/hints"
  cat > "$job/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
hints: ['in/hints']
JOB
else
  # A later netlist keeps the registers of the synthesized one, so the two are
  # compared register by register. The flow writes its netlists without fill,
  # tap and decap cells, so no_guess stops the job at any instance that the
  # checker would otherwise drop, such as a cell without a library.
  tclsh tools/remove_outputs.tcl "$golden" "$job/in/golden.v" $REMOVED_PORTS
  cat > "$job/job.yaml" <<JOB
input_paths: ['in/golden.v', 'in/net.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: strict
no_guess: true
JOB
fi

cat >> "$job/job.yaml" <<JOB
clock: ['clk', 'apb_clk']
control_rule: off
constants: {scan_en: 0}
report_json: 'report.json'
threads: $THREADS
budget_wall_s: $WALL_S
JOB

# PROOF
# Only exit 0 is a proof. A difference gives 1, and a run that ends without an
# answer gives 2 or more, which is a failure too.
cd "$job"
status=0
eqcheck --config job.yaml > equiv.log 2>&1 || status=$?
grep -h 'Verdict' equiv.log || tail -5 equiv.log
if [ "$status" -ne 0 ]; then
  echo "equivalence of $netlist not proved (exit $status)"
  exit 1
fi
