#!/bin/bash
# ---------------------------------------------------------------------------
# mutant.sh : the sparse case of the unit test must catch the narrowest-width
# mutant of the block exponent logic
# ---------------------------------------------------------------------------
# The mutant is the one that sign-off's draw reports as
# "antthrush_fft_scale.sv:41: bit 1 of the value after
# 'result = 5'(index + 2);' stuck at 0": a transform whose outputs all lie
# within -2 to 1 reports a width of 0 instead of 2. The script builds the
# unit test on a mutated copy of the RTL and exits 0 only if the sparse case
# fails on it. MUTANT_CASE names another case, to see the check fail on one
# that does not reach the mutant (peak).

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${1:-$root/build/unit/spectrum_mutant}
case=${MUTANT_CASE:-sparse}
mkdir -p "$work"
rm -rf "$work/rtl"
cp -r "$root/rtl" "$work/rtl"

python3 - "$work/rtl/antthrush_fft_scale.sv" <<'PYTHON'
import sys
from pathlib import Path
path = Path(sys.argv[1])
text = path.read_text()
old = "result = 5'(index + 2);"
new = "result = (index == 0) ? 5'd0 : 5'(index + 2);"
if text.count(old) != 1:
    sys.exit(f"mutant.sh: '{old}' found {text.count(old)} times in {path}, expected once")
path.write_text(text.replace(old, new))
PYTHON

if RTL_DIR="$work/rtl" CASES=$case "$root/tests/unit/spectrum/run.sh" "$work" > "$work/mutant.log" 2>&1; then
    echo "MUTANT SURVIVED: the $case case passed on the mutated RTL (log $work/mutant.log)"
    exit 1
fi
if ! grep -q "SPECTRUM UNIT FAIL" "$work/$case.log" 2>/dev/null; then
    echo "MUTANT CHECK ERROR: the run failed without a unit verdict (log $work/mutant.log)"
    exit 1
fi
echo "MUTANT CAUGHT: the $case case fails on the mutated RTL"
