#!/bin/bash
set -u

if [ $# -ne 4 ] || [ -z "${LAYOUT_SCRIPT:-}" ]; then
  echo "run_eco_faults: give the patched design, the flow settings, a work folder and the patch table, with LAYOUT_SCRIPT set"
  exit 2
fi
good=$1
config=$2
work=$3
patch=$(realpath -m "$4")
here=$(cd "$(dirname "$0")" && pwd)
check=$here/../../scripts/check_spares.tcl
case $good in
  *.odb) extension=odb ;;
  *.def) extension=def ;;
  *) echo "run_eco_faults: $good is neither an odb nor a DEF"; exit 2 ;;
esac
if [ ! -f "$patch" ]; then
  echo "run_eco_faults: no patch table at $patch"
  exit 2
fi
mkdir -p "$work" || exit 2

# FAULTS
# Each fault must fail its expected items, and may fail only those, the items
# it is allowed to drag along and the distance items that the patched design
# fails already.
faults="
extra_spare      used         tied,open
left_tied        wired        used
unapplied_spare  used,wired   -
"

run_check() {
  DESIGN_FILE=$1 FLOW_CONFIG=$config SPARE_OUT=$2 SPARE_PATCH=${3:-$patch} $LAYOUT_SCRIPT "$check" > "$2.log" 2>&1
}

failing_items() {
  sed -n 's/^  FAIL  \([a-z_]*\) .*/\1/p' "$1" | sort -u | paste -sd, -
}

# PATCHED DESIGN
# Once a group gives cells, the cells that it alone served may lie beyond
# their distance. That is reported here and judged by the check itself.
status=0
start=$(date +%s)
run_check "$good" "$work/good"
result=$?
baseline=$(failing_items "$work/good.log")
others=$(echo ",$baseline," | sed 's/,distance_control,/,/; s/,distance_other,/,/; s/^,*//; s/,*$//')
if [ $result -eq 0 ]; then
  echo "patched design: $(tail -1 "$work/good.log") ($(( $(date +%s) - start )) s)"
elif [ $result -eq 1 ] && [ -z "$others" ]; then
  echo "patched design: FAIL on [$baseline] only, which the faults may fail too ($(( $(date +%s) - start )) s)"
else
  echo "patched design: exit $result, $(tail -1 "$work/good.log"), failing [$baseline]"
  status=1
fi

# FAULT RUNS
while read -r fault expected allowed; do
  [ -n "$fault" ] || continue
  start=$(date +%s)
  faulty=$work/$fault.$extension
  if ! DESIGN_FILE=$good FAULT_SCRIPT=$here/$fault.tcl FAULT_OUT=$faulty FLOW_CONFIG=$config SPARE_PATCH=$patch \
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
  done
  for item in ${failing//,/ }; do
    case ",$expected,$allowed,$baseline," in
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

# TABLES THAT STOP THE CHECK
# Each must end the check with exit 2, never a pass: a row with three fields,
# a row that contradicts the rows before it, and a missing table.
{ cat "$patch"; printf 'connect\tspare_00_nand2_0\tA\n'; } > "$work/short_row.tsv"
first=$(grep -v '^#' "$patch" | awk -F'\t' '$1 == "connect" { print $2 "\t" $3; exit }')
{ cat "$patch"; printf 'connect\t%s\tspare_fault_net\n' "$first"; } > "$work/contradiction.tsv"
for case in short_row contradiction absent; do
  run_check "$good" "$work/$case" "$work/$case.tsv"
  result=$?
  if [ $result -eq 2 ] && grep -q '^check_spares: FAIL (cannot run' "$work/$case.log"; then
    echo "$case: $(tail -1 "$work/$case.log")"
  else
    echo "$case: WRONG: exit $result, $(tail -1 "$work/$case.log")"
    status=1
  fi
done

if [ $status -ne 0 ]; then
  echo "run_eco_faults: FAIL"
  exit 1
fi
echo "run_eco_faults: PASS"
