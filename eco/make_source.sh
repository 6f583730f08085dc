#!/usr/bin/env bash
# Makes the patched copy of the design for the functional ECO: the frozen design's RTL,
# bench, model and cases copied under the ECO's build folder, eco/report_keep.patch applied
# to the copy, and design.json's paths pointed at it. The frozen sources are not touched.
#   eco/make_source.sh BUILD_FOLDER
set -euo pipefail
cd "$(dirname "$0")/.."
out=$1/src
rm -rf "$out"
mkdir -p "$out/doc"
cp -r rtl tb model tests design.json "$out"/
cp doc/plan.rst doc/interface.rst "$out/doc/"
patch --quiet --no-backup-if-mismatch -p1 -d "$out" < eco/report_keep.patch
# Paths in design.json count from the project's root
python3 - "$out" <<'PY'
import json, sys
out = sys.argv[1]
path = f"{out}/design.json"
design = json.load(open(path))
design["files"] = [f"{out}/{name}" for name in design["files"]]
bench = design["bench"]
bench["files"] = [f"{out}/{name}" for name in bench["files"]]
bench["data"] = [f"{out}/{name}" for name in bench["data"]]
design["spec"] = f"{out}/{design['spec']}"
design["model"] = f"{out}/{design['model']}"
json.dump(design, open(path, "w"), indent=2)
open(path, "a").write("\n")
PY
echo "patched copy in $out"
