#!/usr/bin/env bash
# ============================================================================
# apply.sh  Patched copy of the design with the hold vectors
# ============================================================================

set -euo pipefail

if [ $# -ne 1 ]; then
  echo "usage: eco/estimate_hold/apply.sh DEST" >&2
  exit 2
fi

eco=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$eco/../.." && pwd)
mkdir -p "$1"
dest=$(cd "$1" && pwd)

if [ "$dest" = "$root" ]; then
  echo "apply.sh: DEST must not be the repository itself" >&2
  exit 2
fi

# Released sources
rm -rf "$dest/rtl" "$dest/model" "$dest/tb" "$dest/tests"
cp -r "$root/rtl" "$root/model" "$root/tb" "$root/tests" "$dest/"
rm -rf "$dest/model/__pycache__"

# Patches, with no fuzz and no reject left behind
for name in rtl model tb; do
  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d "$dest" -i "$eco/$name.patch"
done
if [ -n "$(find "$dest" -name '*.rej' -o -name '*.orig')" ]; then
  echo "apply.sh: a patch left rejects in $dest" >&2
  exit 1
fi

# Vectors of every run from the patched model
PYTHONDONTWRITEBYTECODE=1 python3 "$dest/model/gen_cases.py" --out "$dest/tests/cases"

# Released vectors must come out unchanged. The one exception is the
# pattern run's access of offset 0x034, which release 1.1 answered with
# pslverr and release 1.2 maps to HOLD, so only its pslverr may change.
PYTHONDONTWRITEBYTECODE=1 python3 - "$root/tests/cases" "$dest/tests/cases" <<'EOF'
import os
import sys

released, patched = sys.argv[1], sys.argv[2]


def hold_access(old, new):
    old_fields, new_fields = old.split(), new.split()
    if len(old_fields) != len(new_fields) or len(old_fields) < 6:
        return False
    if old_fields[2] != "034" or old_fields[1] not in ("read", "write"):
        return False
    return old_fields[:5] == new_fields[:5] and old_fields[5] == "1" and new_fields[5] == "0" \
        and old_fields[6:] == new_fields[6:]


failures = []
compared = 0
excepted = 0
for folder, _, files in os.walk(released):
    for name in files:
        path  = os.path.join(folder, name)
        local = os.path.relpath(path, released)
        other = os.path.join(patched, local)
        if not os.path.exists(other):
            failures.append("%s is missing from the patched copy" % local)
            continue
        with open(path, "rb") as handle:
            before = handle.read()
        with open(other, "rb") as handle:
            after = handle.read()
        compared += 1
        if before == after:
            continue
        if local != os.path.join("pattern", "apb.txt"):
            failures.append("%s differs from the released vectors" % local)
            continue
        old_lines = before.decode().splitlines()
        new_lines = after.decode().splitlines()
        changed = [(old, new) for old, new in zip(old_lines, new_lines) if old != new]
        if len(old_lines) != len(new_lines) or not all(hold_access(old, new) for old, new in changed):
            failures.append("%s differs beyond the pslverr of offset 0x034" % local)
            continue
        excepted += 1
        for old, new in changed:
            print("apply.sh: pattern/apb.txt: '%s' is now '%s'" % (old, new))

if failures or compared == 0:
    for failure in failures:
        print("apply.sh: " + failure, file=sys.stderr)
    sys.exit("apply.sh: released vectors not reproduced (%d files compared)" % compared)
print("apply.sh: %d released vector files compared, %d identical, %d differing only in the "
      "pslverr of offset 0x034" % (compared, compared - excepted, excepted))
EOF
