#!/usr/bin/env bash
# Stepping B0 sources: a copy of the A0 tree with the RTL and testbench patches applied
set -euo pipefail

if [ "$#" -ne 1 ]; then
  echo "usage: eco/apply.sh DEST" >&2
  exit 2
fi

root="$(cd "$(dirname "$0")/.." && pwd)"
dest="$1"
mkdir -p "$dest"
dest="$(cd "$dest" && pwd)"
if [ "$dest" = "$root" ]; then
  echo "eco/apply.sh: DEST must not be the repository itself" >&2
  exit 2
fi

# A0 sources, copied afresh so that a second run starts from A0 again
copied=(rtl tb model design.json design_fast.json doc constraints scripts/run_bench.py)
for path in "${copied[@]}"; do
  rm -rf "${dest:?}/$path"
  mkdir -p "$(dirname "$dest/$path")"
  cp -R "$root/$path" "$dest/$path"
done

# Both patches must apply exactly, with no fuzz and no offset guessing.
for name in b0_rtl b0_tb; do
  if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
       -d "$dest" -i "$root/eco/$name.patch"; then
    echo "eco/apply.sh: eco/$name.patch does not apply to the A0 sources" >&2
    exit 1
  fi
done
