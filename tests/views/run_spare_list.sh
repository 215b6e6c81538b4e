#!/bin/bash
set -u

if [ $# -ne 1 ] || [ -z "${VIEWER:-}" ]; then
  echo "run_spare_list: give a work folder, with VIEWER and the view check's settings set"
  exit 2
fi
for name in VIEWS TECH_LEF VIEW_CORNERS VIEW_MODES VIEW_CHECKS FINAL_DEF FINAL_GDS FINAL_NETLIST SCAN_CHECKS STITCH_LOG; do
  if [ -z "${!name:-}" ]; then
    echo "run_spare_list: $name is not set"
    exit 2
  fi
done
work=$(realpath -m "$1")
views=$(realpath "$VIEWS")
here=$(cd "$(dirname "$0")" && pwd)
check=$here/../../flow/views_check.tcl
stil=$views/rast.stil
mkdir -p "$work" || exit 2

# PLANTED NAMES
# A spare flop of the list gives way to the first flop of chain 0.
spare=$(sed -n 's/^Ann {\* outside scan: spare flop \([^ ]*\) on [^ ]* \*}$/\1/p' "$stil" | head -1)
design=$(sed -n '/ScanCells/,$ s/^ *!\{0,1\} *"\([^"]*\)"$/\1/p' "$stil" | head -1)
if [ -z "$spare" ] || [ -z "$design" ]; then
  echo "run_spare_list: FAIL ($stil lists no spare flop outside scan or no chain cell)"
  exit 1
fi

# Each case is a copy of the views with its own scan description.
make_case() {
  rm -rf "${work:?}/$1"
  mkdir -p "$work/$1"
  for file in "$views"/*; do
    ln -s "$file" "$work/$1/$(basename "$file")"
  done
  rm "$work/$1/rast.stil"
}
make_case good
cp "$stil" "$work/good/rast.stil"
make_case renamed
sed "s|^Ann {\* outside scan: spare flop $spare on |Ann {* outside scan: spare flop $design on |" "$stil" > "$work/renamed/rast.stil"
make_case missing
grep -v "^Ann {\* outside scan: spare flop $spare on " "$stil" > "$work/missing/rast.stil"

run_check() {
  (cd "$work/$1" && VIEWS=$work/$1 $VIEWER "$check" > "$work/$1.log" 2>&1)
}

# Lines of a run but the verdict and the count of listed flops
other_lines() {
  grep '^views:' "$1" | grep -v -x 'views: \(PASS\|FAIL\)' | grep -v '^views: [0-9]* spare flops listed outside scan$' \
    | grep -v '^views: [0-9]* spare flops listed outside scan, [0-9]* in the netlist$' | sort
}

# GOOD LIST
status=0
start=$(date +%s)
run_check good
result=$?
if [ $result -eq 0 ] && [ "$(tail -1 "$work/good.log")" = "views: PASS" ]; then
  echo "good list: $(grep '^views: [0-9]* spare flops listed outside scan$' "$work/good.log"), views: PASS ($(( $(date +%s) - start )) s)"
else
  echo "good list: WRONG: exit $result, $(tail -1 "$work/good.log")"
  status=1
fi

# BAD LISTS
# Each must fail on the list alone, with every other line as in the good run.
for case in renamed missing; do
  start=$(date +%s)
  run_check $case
  result=$?
  fault=$(grep -c '^views: [0-9]* spare flops listed outside scan, [0-9]* in the netlist$' "$work/$case.log")
  problems=""
  [ $result -eq 1 ] && [ "$(tail -1 "$work/$case.log")" = "views: FAIL" ] || problems="exit $result ($(tail -1 "$work/$case.log"))"
  [ "$fault" -eq 1 ] || problems="$problems, $fault faults on the spare list"
  if ! diff <(other_lines "$work/good.log") <(other_lines "$work/$case.log") > "$work/$case.diff"; then
    problems="$problems, other lines differ from the good run ($work/$case.diff)"
  fi
  what="$spare listed as $design"
  [ $case = missing ] && what="$spare left out"
  if [ -n "$problems" ]; then
    echo "$case: WRONG: ${problems#, } ($what)"
    status=1
  else
    echo "$case: $(grep '^views: [0-9]* spare flops listed outside scan, [0-9]* in the netlist$' "$work/$case.log"), views: FAIL as expected ($what, $(( $(date +%s) - start )) s)"
  fi
done

if [ $status -ne 0 ]; then
  echo "run_spare_list: FAIL"
  exit 1
fi
echo "run_spare_list: PASS"
