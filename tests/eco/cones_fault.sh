#!/bin/bash
set -u

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "cones_fault: give the release netlist and, if wanted, a work folder"
  exit 2
fi
netlist=$1
work=${2:-$(mktemp -d)}
mkdir -p "$work" || exit 2
here=$(cd "$(dirname "$0")" && pwd)
check=$here/../../scripts/eco_cones.py
lef_dir=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/lef
lefs="$lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef $lef_dir/fakeregfile_128x64.lef $lef_dir/fakeram7_64x256.lef"
if [ ! -r "$netlist" ]; then
  echo "cones_fault: FAIL cannot read $netlist"
  exit 2
fi

# FAULT WRITER
# Finds a gate of the wanted kind within a few levels of the data input of a
# register outside u_apb_regs, changes it in a copy, and prints the register,
# the gate and the change.
write_fault() {
  python3 - "$netlist" "$1" "$2" <<'EOF'
import re
import sys

source, kind, target = sys.argv[1:]
text = open(source).read()
block = re.compile(r"^  (\S+) (\S+)\s+\(\n(.*?)\n  \);\n", re.M | re.S)
cells = {}
driver = {}
for match in block.finditer(text):
    pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(3)))
    cells[match.group(2)] = (match.group(1), pins, match.span())
    if "Y" in pins:
        driver[pins["Y"]] = match.group(2)

opposite = {"AND2x2": "OR2x2", "OR2x2": "AND2x2", "NAND2x1": "NOR2x1", "NOR2x1": "NAND2x1",
            "AO21x1": "OA21x2", "OA21x2": "AO21x1", "XOR2x2": "XNOR2x2", "XNOR2x2": "XOR2x2"}


def base(cell):
    return cell.split("_ASAP7")[0]


def fits(cell, pins):
    if kind == "gate_type":
        return base(cell) in opposite
    if kind == "swapped_pins":
        return re.match(r"(AOI|OAI|AO|OA)21x", cell) and pins.get("A1") != pins.get("B")
    if kind == "loop":
        return base(cell) in ("AND2x2", "OR2x2")
    return True


def change(name):
    cell, pins, (start, end) = cells[name]
    old = text[start:end]
    if kind == "gate_type":
        new = old.replace(base(cell), opposite[base(cell)], 1)
        what = f"{cell} -> {new.split()[0]}"
    elif kind == "swapped_pins":
        new = old.replace(".A1(", "\0").replace(".B(", ".A1(").replace("\0", ".B(")
        what = f"{cell} A1 and B swapped"
    elif kind == "loop":
        new = re.sub(r"\.A\([^()]*\)", f".A({pins['Y']} )", old, count=1)
        what = f"{cell} A on its own output"
    else:
        new = ""
        what = f"{cell} removed, {pins['Y']} left undriven"
    return text[:start] + new + text[end:], what


registers = sorted(name for name, (cell, _, _) in cells.items()
                   if cell.startswith("DFF") and not name.startswith("\\u_apb_regs."))
for register in registers:
    level = [driver.get(cells[register][1].get("D"))]
    for depth in range(6):
        for name in level:
            if name and fits(*cells[name][:2]):
                changed, what = change(name)
                open(target, "w").write(changed)
                print("|".join((register.lstrip("\\"), name.lstrip("\\"), what)))
                sys.exit(0)
        level = [driver.get(net) for name in level if name
                 for pin, net in sorted(cells[name][1].items()) if pin != "Y"]
sys.exit(1)
EOF
}

run_check() {
  local revised=$1 report=$2
  shift 2
  python3 "$check" --release "$netlist" --revised "$revised" --lef $lefs --report "$report" "$@" > "${report%.txt}.log" 2>&1
}

verdict() {
  tail -1 "$1" 2>/dev/null | cut -c1-150
}

# RELEASE AGAINST ITSELF
status=0
run_check "$netlist" "$work/itself.txt"
result=$?
if [ $result -eq 0 ] && tail -1 "$work/itself.txt" | grep -q '^eco_cones: PASS'; then
  echo "itself: passes as expected: $(verdict "$work/itself.txt")"
else
  echo "itself: WRONG: exit $result, $(verdict "$work/itself.log")"
  status=1
fi

# CHANGED CONES
# Each must fail with exit 1 and name its register among the different
# endpoints. The loop must be named as such.
for kind in gate_type swapped_pins loop; do
  copy=$work/$kind.v
  if ! found=$(write_fault "$kind" "$copy"); then
    echo "$kind: WRONG: no gate of this kind found in a register's cone"
    status=1
    continue
  fi
  IFS='|' read -r register instance what <<< "$found"
  run_check "$copy" "$work/$kind.txt"
  result=$?
  problems=""
  [ $result -eq 1 ] || problems="exit $result"
  tail -1 "$work/$kind.txt" 2>/dev/null | grep -q '^eco_cones: FAIL' || problems="$problems, no FAIL line"
  grep -qxF "  $register" "$work/$kind.txt" 2>/dev/null || problems="$problems, $register not listed"
  if [ $kind = loop ] && ! grep -q '^combinational loop' "$work/$kind.txt" 2>/dev/null; then
    problems="$problems, no loop reported"
  fi
  if [ -n "$problems" ]; then
    echo "$kind: WRONG: $problems ($instance: $what)"
    status=1
  else
    echo "$kind: fails as expected, $register listed ($instance: $what)"
    rm -f "$copy"
  fi
done

# INPUTS THAT CANNOT BE READ
# Each must end with exit 2 and a FAIL line. The last LEF read defines a
# cell, so the copy without directions replaces the kit's.
size=$(stat -c %s "$netlist")
head -c $(( size / 2 )) "$netlist" > "$work/truncated.v"
sed '0,/^  [A-Z][A-Za-z0-9]*_ASAP7_75t_L /s//  UNKNOWNx1_ASAP7_75t_L /' "$netlist" > "$work/unknown_cell.v"
sed '0,/^endmodule/s//  always @(posedge clk) begin end\nendmodule/' "$netlist" > "$work/unparsed.v"
rm -f "$work/undriven.v"
if ! write_fault undriven "$work/undriven.v" > /dev/null; then
  echo "undriven: WRONG: no gate found to remove"
  status=1
fi
awk '/^MACRO /{cell=$2} !(cell == "INVx1_ASAP7_75t_L" && $1 == "DIRECTION")' \
  "$lef_dir/asap7sc7p5t_28_L_1x_220121a.lef" > "$work/no_direction.lef"
for kind in truncated unknown_cell unparsed undriven no_direction everything_inside absent; do
  [ $kind != undriven ] || [ -f "$work/undriven.v" ] || continue
  case $kind in
    no_direction) run_check "$netlist" "$work/$kind.txt" --lef "$work/no_direction.lef" ;;
    everything_inside) run_check "$netlist" "$work/$kind.txt" --outside u_ ;;
    *) run_check "$work/$kind.v" "$work/$kind.txt" ;;
  esac
  result=$?
  if [ $result -eq 2 ] && tail -1 "$work/$kind.txt" | grep -q '^eco_cones: FAIL cannot'; then
    echo "$kind: stops as expected: $(verdict "$work/$kind.txt")"
    rm -f "$work/$kind.v"
  else
    echo "$kind: WRONG: exit $result, $(verdict "$work/$kind.log")"
    status=1
  fi
done

if [ $status -ne 0 ]; then
  echo "cones_fault: FAIL"
  exit 1
fi
echo "cones_fault: PASS"
