#!/usr/bin/env bash
# Stepping sources: a copy of the A0 tree with the RTL and testbench patches
# of B0, and for C0 also those of C0, applied in that order
set -euo pipefail

stepping="${2:-b0}"
if [ "$#" -lt 1 ] || [ "$#" -gt 2 ] || { [ "$stepping" != b0 ] && [ "$stepping" != c0 ]; }; then
  echo "usage: eco/apply.sh DEST [b0|c0]" >&2
  exit 2
fi
patches=(b0_rtl b0_tb)
if [ "$stepping" = c0 ]; then
  patches+=(c0_rtl c0_tb)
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

# Each patch must apply exactly, with no fuzz and no offset guessing.
for name in "${patches[@]}"; do
  if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
       -d "$dest" -i "$root/eco/$name.patch"; then
    echo "eco/apply.sh: eco/$name.patch does not apply to the sources patched before it" >&2
    exit 1
  fi
done
