#!/bin/bash
set -u

if [ $# -ne 3 ] || [ -z "${LAYOUT_SCRIPT:-}" ]; then
  echo "run_faults: give the good design, the flow settings and a work folder, with LAYOUT_SCRIPT set"
  exit 2
fi
good=$1
config=$2
work=$3
here=$(cd "$(dirname "$0")" && pwd)
check=$here/../../scripts/check_spares.tcl
case $good in
  *.odb) extension=odb ;;
  *.def) extension=def ;;
  *) echo "run_faults: $good is neither an odb nor a DEF"; exit 2 ;;
esac
mkdir -p "$work" || exit 2

# The release's faults are judged without a patch table, whatever the caller
# exports.
unset SPARE_PATCH

# FAULTS
# Each fault must fail its expected items, and may fail only those and the
# items it is allowed to drag along.
faults="
remove_cell   groups                  distance_control,distance_other
swap_master   groups                  distance_control,distance_other
untie_input   tied                    -
output_load   open                    -
chain_stitch  chains                  tied,open
clock_open    clocked                 -
clock_gate    clocked                 -
clock_domain  clocked                 -
move_group    distance_control        groups,distance_other
drop_group    groups,distance_other   distance_control
"

run_check() {
  DESIGN_FILE=$1 FLOW_CONFIG=$config SPARE_OUT=$2 $LAYOUT_SCRIPT "$check" > "$2.log" 2>&1
}

failing_items() {
  sed -n 's/^  FAIL  \([a-z_]*\) .*/\1/p' "$1" | sort -u | paste -sd, -
}

# Cells over the limit on an item's line, for the items that the good design
# already fails as listed misses (SPARE_PENDING).
over_count() {
  sed -n "s/^  FAIL  $2 .*, \([0-9]*\) over.*/\1/p" "$1" | head -1
}
pending=",${SPARE_PENDING// /,},"

# GOOD DESIGN
status=0
start=$(date +%s)
run_check "$good" "$work/good"
result=$?
good_failing=$(failing_items "$work/good.log")
unlisted=""
for item in ${good_failing//,/ }; do
  case "$pending" in
    *",$item,"*) ;;
    *) unlisted="$unlisted $item" ;;
  esac
done
if [ $result -ne 0 ] && { [ $result -ne 1 ] || [ -z "$good_failing" ] || [ -n "$unlisted" ]; }; then
  echo "good design: exit $result, $(tail -1 "$work/good.log"), failing [$good_failing]"
  status=1
elif [ $result -ne 0 ]; then
  echo "good design: failing only the listed misses [$good_failing] ($(( $(date +%s) - start )) s)"
else
  echo "good design: $(tail -1 "$work/good.log") ($(( $(date +%s) - start )) s)"
fi

# FAULT RUNS
while read -r fault expected allowed; do
  [ -n "$fault" ] || continue
  start=$(date +%s)
  faulty=$work/$fault.$extension
  if ! DESIGN_FILE=$good FAULT_SCRIPT=$here/$fault.tcl FAULT_OUT=$faulty FLOW_CONFIG=$config \
      $LAYOUT_SCRIPT "$here/apply_fault.tcl" > "$work/$fault.apply.log" 2>&1; then
    echo "$fault: not applied: $(tail -1 "$work/$fault.apply.log")"
    status=1
    continue
  fi
  what=$(sed -n 's/^fault: //p' "$work/$fault.apply.log" | tail -1)
  run_check "$faulty" "$work/$fault"
  result=$?
  failing=$(failing_items "$work/$fault.log")
  problems=""
  [ $result -eq 1 ] || problems="exit $result ($(tail -1 "$work/$fault.log"))"
  for item in ${expected//,/ }; do
    case ",$failing," in
      *",$item,"*) ;;
      *) problems="$problems $item passed" ;;
    esac
    # A listed miss must get worse: more cells over its limit.
    case ",$good_failing," in
      *",$item,"*)
        before=$(over_count "$work/good.log" "$item")
        after=$(over_count "$work/$fault.log" "$item")
        if [ -z "$before" ] || [ -z "$after" ] || [ "$after" -le "$before" ]; then
          problems="$problems $item no worse than the good design (${before:-?} to ${after:-?} over)"
        fi ;;
    esac
  done
  for item in ${failing//,/ }; do
    case ",$expected,$allowed,$good_failing," in
      *",$item,"*) ;;
      *) problems="$problems $item failed too" ;;
    esac
  done
  seconds=$(( $(date +%s) - start ))
  if [ -n "$problems" ]; then
    echo "$fault: WRONG:$problems; failing [$failing] ($what, $seconds s)"
    status=1
  else
    echo "$fault: FAIL on [$failing] as expected ($what, $seconds s)"
    rm -f "$faulty"
  fi
done <<< "$faults"

# INPUTS THAT STOP THE CHECK
# Each must end the check with exit 2, never a pass. The copies of the
# settings name the table in full, since they lie in another folder.
table=$(sed -n 's/^ *\(export \)\{0,1\}RAST_SPARE_TABLE *:\{0,1\}= *\([^ #]*\).*/\2/p' "$config" | tail -1)
table=${table//\$(RAST_FLOW_DIR)/$(cd "$(dirname "$config")" && pwd)}
grep -v 'RAST_SPARE_DISTANCE' "$config" > "$work/no_distance.mk"
echo "export RAST_SPARE_TABLE = $table" >> "$work/no_distance.mk"
{ cat "$table"; printf '99\t12.5\n'; } > "$work/short_line.tsv"
{ cat "$config"; echo "export RAST_SPARE_TABLE = $work/short_line.tsv"; } > "$work/short_line.mk"
{ cat "$config"; echo "export RAST_SPARE_TABLE = $work/absent.tsv"; } > "$work/no_table.mk"
for case in "no_distance $good" "short_line $good" "no_table $good" "no_design $work/absent.$extension"; do
  set -- $case
  settings=$work/$1.mk
  [ -f "$settings" ] || settings=$config
  DESIGN_FILE=$2 FLOW_CONFIG=$settings SPARE_OUT=$work/$1 $LAYOUT_SCRIPT "$check" > "$work/$1.log" 2>&1
  result=$?
  if [ $result -eq 2 ] && grep -q '^check_spares: FAIL (cannot run' "$work/$1.log"; then
    echo "$1: $(tail -1 "$work/$1.log")"
  else
    echo "$1: WRONG: exit $result, $(tail -1 "$work/$1.log")"
    status=1
  fi
done

if [ $status -ne 0 ]; then
  echo "run_faults: FAIL"
  exit 1
fi
echo "run_faults: PASS"
