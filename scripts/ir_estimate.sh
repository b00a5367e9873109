#!/bin/bash
# Static drop of a top layout at the instance powers of an earlier sign-off
# run, for judging a grid change before the next run. Instances that the
# earlier layout does not have get no power, and the share of power kept is
# printed. With --spread, each slice's power is drawn in equal shares at the
# top's vias onto its M6 supply pins instead of at one node of the instance.
# usage: scripts/ir_estimate.sh [--spread] LAYOUT.def INSTANCES.tsv OUT_DIR [SLICE_MW]
set -euo pipefail
spread=0
if [ "${1:-}" = --spread ]; then
  spread=1
  shift
fi
def=$1
instances=$2
out=$3
slice_mw=${4:-119.1247}
for input in "$def" "$instances"; do
  test -s "$input" || { echo "ir estimate: missing input $input"; exit 1; }
done
mkdir -p "$out/sources"
python3 scripts/shift_power.py sources signoff/mtc_top.toml "$def" --out "$out/sources"

# powers of the instances that the layout has
python3 - "$def" "$instances" "$out/instances.tsv" <<'PY'
import sys

names = set()
inside = False
for line in open(sys.argv[1]):
    if line.startswith("COMPONENTS"):
        inside = True
    elif line.startswith("END COMPONENTS"):
        break
    elif inside and line.lstrip().startswith("- "):
        names.add(line.split()[1].replace("\\", ""))
kept = dropped = 0
with open(sys.argv[3], "w") as out:
    for number, line in enumerate(open(sys.argv[2])):
        fields = line.rstrip("\n").split("\t")
        if number == 0:
            out.write(line)
        elif fields[0].replace("\\", "") in names:
            out.write(line)
            kept += float(fields[5])
        else:
            dropped += float(fields[5])
total = kept + dropped
if total <= 0:
    sys.exit("ir estimate: the instance table holds no power")
print(f"ir estimate: {kept:.6f} W of {total:.6f} W kept ({100 * kept / total:.1f}%)")
PY

lefs=$(make -s --no-print-directory --eval='print-lefs: ; @echo $(ASAP7_LEFS) $(TOP_SLICE_LEF)' print-lefs)
IR_OUT=$out/ir IR_DEF=$def IR_LEFS="$lefs" IR_INSTANCES=$out/instances.tsv IR_MACRO_MW="" \
  IR_BLOCK_MW="mtc_slice $slice_mw" IR_BLOCK_SPREAD=$spread IR_SOURCES=$out/sources \
  openroad -threads 4 -no_splash -no_init -exit flow/common/static_ir.tcl > "$out/ir.log" 2>&1 \
  || { tail -20 "$out/ir.log"; exit 1; }
grep -E "^instances: |^V[A-Z]+: .* W applied$" "$out/ir.log" | sed 's/^/ir estimate: /'
for rail in VDD VSS; do
  drop=$(grep -h "Percentage drop" "$out/ir/$rail.log" | awk '{print $4}')
  test -n "$drop" || { echo "ir estimate: no drop in $out/ir/$rail.log"; exit 1; }
  echo "ir estimate: $rail $drop%"
  worst=$(awk -F, -v rail="$rail" 'NR > 1 && (pin == "" || (rail ~ /^VSS/ ? $6 > found : $6 < found)) {
    found = $6; pin = $1 " at " $4 " " $5 " um, " $6 " V" } END { print pin }' "$out/ir/$rail.voltage.csv")
  test -n "$worst" || { echo "ir estimate: no pin in $out/ir/$rail.voltage.csv"; exit 1; }
  echo "ir estimate: $rail worst pin $worst"
done
