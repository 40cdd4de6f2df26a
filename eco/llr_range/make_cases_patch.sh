#!/bin/bash
# Writes cases.patch from a copy of the checkout with model.patch applied and the cases regenerated.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
output=$(realpath -m "${1:-$here/cases.patch}")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# COPY AND PATCH
cp -r "$root/rtl" "$root/model" "$root/tb" "$root/tests" "$work/"
cd "$work"
git -c init.defaultBranch=main init -q
git add -A
patch -s -p1 < "$here/model.patch"

# The table in tests/cases/README.txt is written by hand, so its line is changed here.
patch -s -p1 <<'EOF'
--- a/tests/cases/README.txt
+++ b/tests/cases/README.txt
@@ -130,5 +130,7 @@ Cases
     Case           Content
     workload       three back-to-back normal 32APSK frames at the full line rate
-    short_frames   one short frame of each modulation, ending on both phases
+    short_frames   one short frame of each modulation, ending on both phases,
+                   and a weak short QPSK frame with many LLRs at and beyond
+                   both ends of the range -15 to 15
     long_frames    normal 32APSK, medium QPSK with pilots, medium 16APSK with
                    a column order other than the identity
EOF

# REGENERATE
if ! python3 model/make_cases.py > generator.log 2>&1; then
  cat generator.log >&2
  echo "make_cases_patch.sh: model/make_cases.py failed, $output not written" >&2
  exit 1
fi

# DIFF
git diff --no-color --no-ext-diff --abbrev=7 --diff-algorithm=myers --src-prefix=a/ --dst-prefix=b/ \
  -- tests > "$work/cases.patch"
mv "$work/cases.patch" "$output"
