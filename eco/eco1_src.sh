#!/usr/bin/env bash
# ============================================================================
# eco1_src.sh : the ECO's patched copy of the design, bench, model and spec
# ============================================================================
# Usage: eco1_src.sh DEST
# Copies the frozen sources that the ECO changes or reads into DEST, applies
# every patch of eco/eco1/ in name order (a patch that does not apply
# cleanly stops it), and points every path of the copied design.json into
# rtl/, tb/, model/ or doc/ at DEST. The frozen
# files themselves are never changed.
set -euo pipefail

dest=${1:?usage: eco1_src.sh DEST}
root=$(pwd)
rm -rf "$dest"
mkdir -p "$dest"
cp -r rtl tb model doc "$dest/"
cp design.json "$dest/design.json"

shopt -s nullglob
patches=(eco/eco1/*.patch)
if [[ ${#patches[@]} -eq 0 ]]; then
  echo "eco1_src: no patch in eco/eco1" >&2
  exit 1
fi
for patch in "${patches[@]}"; do
  if ! patch -p1 --no-backup-if-mismatch --forward --batch -s -d "$dest" < "$patch"; then
    echo "eco1_src: $patch does not apply" >&2
    exit 1
  fi
  echo "eco1_src: applied $patch"
done
if [[ -n $(find "$dest" -name '*.rej' -o -name '*.orig') ]]; then
  echo "eco1_src: rejected hunks in $dest" >&2
  exit 1
fi

# Every design.json path into rtl/, tb/, model/ or doc/ names the copy.
python3 - "$dest" <<'PY'
import json, sys
dest = sys.argv[1]
design = json.load(open(f"{dest}/design.json"))
def moved(path):
    return f"{dest}/{path}" if path.split("/")[0] in ("rtl", "tb", "model", "doc") else path
design["files"] = [moved(p) for p in design["files"]]
design["bench"]["files"] = [moved(p) for p in design["bench"]["files"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])
json.dump(design, open(f"{dest}/design.json", "w"), indent=2)
open(f"{dest}/design.json", "a").write("\n")
PY
echo "eco1_src: $dest written"
