#!/bin/bash
# Writes cases.patch from a copy of the checkout with release 1.3's and release 1.6's patches, this release's RTL and
# bench patches and model.patch applied and the cases regenerated.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
output=$(realpath -m "${1:-$here/cases.patch}")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# COPY AND PATCH
# The diff is taken against release 1.6's cases, since cases.patch is applied on top of them.
cp -r "$root/rtl" "$root/model" "$root/tb" "$root/tests" "$work/"
cd "$work"
for release in llr_range gap; do
  for patch in rtl model tb cases; do
    patch -s -p1 < "$root/eco/$release/$patch.patch"
  done
done
for patch in rtl tb; do
  if [ -f "$here/$patch.patch" ]; then
    patch -s -p1 < "$here/$patch.patch"
  fi
done
git -c init.defaultBranch=main init -q
git add -A
patch -s -p1 < "$here/model.patch"

# The README of the cases is written by hand, so its lines are changed here.
patch -s -p1 <<'PATCH'
--- a/tests/cases/README.txt
+++ b/tests/cases/README.txt
@@ -129,11 +129,13 @@
 
 Cases
 
     Case           Content
     workload       three back-to-back normal 32APSK frames at the full line rate
-    short_frames   one short frame of each modulation, ending on both phases,
-                   and a weak short QPSK frame with many LLRs at and beyond
-                   both ends of the range -15 to 15
+    short_frames   one short frame of each modulation, ending on both phases, a
+                   weak short QPSK frame with many LLRs at and beyond both ends
+                   of the range -15 to 15, and a short 16APSK and a short
+                   32APSK frame that begin with every point of their
+                   constellation, in label order and without noise
     long_frames    normal 32APSK, medium QPSK with pilots, medium 16APSK with
                    a column order other than the identity
     pilots_spread  normal 32APSK with pilots, short pi/2-BPSK spread with
PATCH
cat >> tests/cases/README.txt <<'ROWS'
    llr_minus_16_gap.patch          the same fault in release 1.6's patched copy
                                    (signoff/carthage_dil_power.toml)
    llr_minus_16_labels.patch       release 1.6's three faults in release 1.8's
    gap_stuck_0_labels.patch        patched copy (signoff/carthage_dil_labels.toml)
    gap_never_cleared_labels.patch
    labels_1_6.patch                the bench on release 1.8's patched copy (16APSK
                                    and 32APSK with release 1.6's labels)
    west_reset_lag.patch            the bench on release 1.8's patched copy (the west
                                    port enters reset through its own clk_div2
                                    synchronizer alone)
ROWS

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
