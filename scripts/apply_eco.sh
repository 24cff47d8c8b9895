#!/bin/bash
# ---------------------------------------------------------------------------
# apply_eco.sh : frozen sources with the ECO patches applied
# ---------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:?usage: apply_eco.sh BUILD_FOLDER}

rm -rf "$out/rtl" "$out/tb"
mkdir -p "$out"
cp -r "$root/rtl" "$root/tb" "$out/"

# No fuzz and no reject files, so a hunk that does not apply exactly stops here
for file in "$root"/eco/*.patch; do
    echo "applying ${file#$root/}"
    patch -d "$out" -p1 --forward --fuzz=0 --batch --no-backup-if-mismatch --reject-file=- --quiet < "$file"
done
