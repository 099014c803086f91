#!/bin/bash
# Collect one level's hand-off views of one revision under names that do not depend on the stage,
# and list them with their SHA-256 in MANIFEST. Files are hard links into the build. A missing
# view stops the collection.
#
# handoff.sh OUT LEVEL STAGE_PREFIX ABSTRACT_DIR FUNC_SDC SHIFT_SDC

set -euo pipefail
if [ $# -ne 6 ]; then
  echo "usage: handoff.sh OUT LEVEL STAGE_PREFIX ABSTRACT_DIR FUNC_SDC SHIFT_SDC" >&2
  exit 2
fi
out=$1 level=$2 stage=$3 abstract=$4 func_sdc=$5 shift_sdc=$6

mkdir -p "$out"
manifest=$out/MANIFEST
: > "$manifest"

# Link one file under its hand-off name and describe it in the manifest
put() {
  local source=$1 name=$2 what=$3
  if [ ! -s "$source" ]; then
    echo "handoff: missing or empty $source" >&2
    exit 1
  fi
  ln -f "$source" "$out/$name" 2>/dev/null || cp "$source" "$out/$name"
  printf '%s  %s  %s (from %s)\n' "$(sha256sum < "$out/$name" | cut -c1-64)" "$name" "$what" "$source" >> "$manifest"
}

put "$stage.odb" "$level.odb" "routed database, OpenROAD"
put "$stage.def" "$level.def" "routed DEF"
put "$stage.gds" "$level.gds" "GDS with cells and macros merged"
put "$stage.v" "$level.v" "routed netlist, with the fill and tap cells"
# The kit has one set of extraction rules, so the slow, typical and fast parasitics are one file
for corner in SS TT FF; do
  put "$stage.spef" "${level}_$corner.spef" "parasitics at $corner (one set of extraction rules serves every corner)"
done
put "$abstract/$level.lef" "$level.lef" "abstract LEF: outline, pins and blockages"
for corner in slow typ fast; do
  put "$abstract/${level}_$corner.lib" "${level}_$corner.lib" "timing model at the $corner corner, written in a session of its own"
done
put "$func_sdc" "${level}_func.sdc" "constraints of the functional mode, resolved on the routed layout"
put "$shift_sdc" "${level}_shift.sdc" "constraints of the scan shift mode, resolved on the routed layout"
echo "handoff: $level, $(wc -l < "$manifest") views in $out"
