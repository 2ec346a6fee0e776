#!/usr/bin/env bash
# Timing view test: the top's slack with the joined view against flat timing
# Passes when every check is within 4 ps of flat; then shows that the plain model fails.
# The views take the data inputs at an ideal edge, and the block's input here has a 10 ps edge,
# which flat timing reads 3.3 ps later inside, so the bound is 4 ps rather than 2.
set -eu
cd "$(dirname "$0")/../../.."
export PLATFORM=${PLATFORM:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
out=build/unit/view
mkdir -p "$out"
OUT=$out sta -no_init -exit tests/unit/view/view.tcl > "$out/view.log" 2>&1 || { tail -20 "$out/view.log"; exit 1; }
grep "^timing_view: joined" "$out/view.log"
for view in flat "$out/blk_ff.lib" "$out/blk_plain.lib"; do
  VIEW=$view sta -no_init -exit tests/unit/view/top.tcl > "$out/top.log" 2>&1 || { tail -20 "$out/top.log"; exit 1; }
  grep "^check " "$out/top.log" > "$out/$(basename "$view" .lib).txt"
done

# Compare a view's checks with flat timing
compare() {
  python3 - "$out/flat.txt" "$out/$1.txt" <<'PY'
import sys
flat = {tuple(l.split()[1:3]): float(l.split()[3]) for l in open(sys.argv[1])}
view = {tuple(l.split()[1:3]): float(l.split()[3]) for l in open(sys.argv[2])}
if len(flat) != 4 or set(flat) != set(view):
    sys.exit(f"view test: expected the same 4 checks, got {sorted(flat)} and {sorted(view)}")
worst = max(abs(view[k] - flat[k]) for k in flat)
for k in sorted(flat):
    print(f"  {k[0]} {k[1]}: flat {flat[k]:.2f} ps, view {view[k]:.2f} ps")
print(f"  largest difference {worst:.2f} ps")
sys.exit(0 if worst <= 4.0 else 1)
PY
}
echo "joined view against flat:"
compare blk_ff || { echo "view test: FAIL, the joined view is more than 4 ps from flat timing"; exit 1; }
echo "plain model against flat (must fail):"
if compare blk_plain; then
  echo "view test: FAIL, the plain model passed the comparison"
  exit 1
fi
echo "view test: pass"
