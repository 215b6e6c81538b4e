#!/bin/bash
set -u

# SETTINGS
# SIMULATE is the make include's simulator command for the bench top. It
# runs in the copy, whose rtl/ it takes as include folder.
: "${SIMULATE:?SIMULATE must hold the simulator command for the bench top}"
: "${RTL_FILES:?RTL_FILES must list the design's sources}"
: "${PERIOD_NS:?PERIOD_NS must hold the level's core period}"
MODEL_FILES=${MODEL_FILES:-model/fakeregfile_128x64.v model/fakeram7_64x256.v model/ICGx1_ASAP7_75t_L.v}
BENCH_FILES=${BENCH_FILES:-model/rast_model_pkg.sv tb/rast_tb.sv}
MUTANT_WORK=${MUTANT_WORK:-build/eco_mutants}
RUN_SECONDS=${RUN_SECONDS:-300}

# The drain run holds every case of revision 2, and the register map run
# reads INFO as well.
RUNS=(
  "+test=drain +seed=11"
  "+test=reset_config +seed=10"
)

# A level whose description points at a patched copy names the same files
# under another folder, so each file is taken from the copy's own rtl/.
design_files=""
for file in $RTL_FILES; do
  design_files="$design_files rtl/${file##*/}"
done

MUTANT_DIR=tests/eco/mutants
mapfile -t eco_patches < <(ls eco/*.patch 2>/dev/null | sort)
mapfile -t mutants < <(ls $MUTANT_DIR/*.patch 2>/dev/null | sort)
if [ ${#eco_patches[@]} -eq 0 ] || [ ${#mutants[@]} -eq 0 ]; then
  echo "eco mutants: FAIL, no patches in eco/ or no mutants in $MUTANT_DIR"
  exit 1
fi

# REVISED COPY
revised=$MUTANT_WORK/revised
rm -rf "$MUTANT_WORK"
mkdir -p "$revised/tests"
cp -r rtl tb model "$revised/"
cp tests/xcheck_tb.sv "$revised/tests/"
for patch_file in "${eco_patches[@]}"; do
  if ! patch -p1 -s -d "$revised" < "$patch_file"; then
    echo "eco mutants: FAIL, $patch_file does not apply"
    exit 1
  fi
done

# Runs the bench in a copy until one run fails. Prints pass, fail with the
# run and its message, hang, or broken when the bench never started.
bench_verdict() {
  local copy=$1
  local log_dir=$2
  local index=0
  mkdir -p "$log_dir"
  for run in "${RUNS[@]}"; do
    local log=$log_dir/run$index.log
    local status=0
    (cd "$copy" && timeout "$RUN_SECONDS" $SIMULATE $design_files $MODEL_FILES $BENCH_FILES \
       $run +period_ns=$PERIOD_NS) > "$log" 2>&1 || status=$?
    if ! grep -q '^bench: test' "$log"; then
      echo "broken ($run did not start, exit $status)"
      return
    fi
    if [ $status -eq 124 ]; then
      echo "hang ($run)"
      return
    fi
    if grep -q 'BENCH FAIL' "$log"; then
      echo "fail ($run: $(grep -m1 -o 'BENCH FAIL.*' "$log"))"
      return
    fi
    if [ $status -ne 0 ] || [ "$(tail -n 1 "$log")" != "BENCH PASS" ]; then
      echo "fail ($run ended without BENCH PASS, exit $status)"
      return
    fi
    index=$((index + 1))
  done
  echo "pass"
}

# UNMUTATED COPY
failures=0
verdict=$(bench_verdict "$revised" "$MUTANT_WORK/logs/unmutated")
echo "unmutated: $verdict"
if [ "$verdict" != "pass" ]; then
  failures=$((failures + 1))
fi

# MUTANTS
caught=0
for mutant in "${mutants[@]}"; do
  name=$(basename "$mutant" .patch)
  copy=$MUTANT_WORK/copies/$name
  mkdir -p "$copy"
  cp -r "$revised/." "$copy/"
  if ! patch -p1 -s -d "$copy" < "$mutant"; then
    echo "$name: does not apply"
    failures=$((failures + 1))
    continue
  fi
  if cmp -s "$copy/rtl/rast_apb_regs.v" "$revised/rtl/rast_apb_regs.v"; then
    echo "$name: changes nothing"
    failures=$((failures + 1))
    continue
  fi
  verdict=$(bench_verdict "$copy" "$MUTANT_WORK/logs/$name")
  case $verdict in
    fail*|hang*)
      echo "$name: caught, $verdict"
      caught=$((caught + 1))
      ;;
    pass)
      echo "$name: SURVIVED"
      failures=$((failures + 1))
      ;;
    *)
      echo "$name: $verdict"
      failures=$((failures + 1))
      ;;
  esac
done

echo "eco mutants: $caught of ${#mutants[@]} caught"
if [ $failures -ne 0 ]; then
  echo "eco mutants: FAIL"
  exit 1
fi
echo "eco mutants: PASS"
