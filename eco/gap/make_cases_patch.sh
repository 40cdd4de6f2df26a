#!/bin/bash
# Writes cases.patch from a copy of the checkout with release 1.3's patches and model.patch applied and the cases
# regenerated.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
release_1_3="$root/eco/llr_range"
output=$(realpath -m "${1:-$here/cases.patch}")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# COPY AND PATCH
# The diff is taken against release 1.3's cases, since cases.patch is applied on top of them.
cp -r "$root/rtl" "$root/model" "$root/tb" "$root/tests" "$work/"
cd "$work"
for patch in rtl model tb cases; do
  patch -s -p1 < "$release_1_3/$patch.patch"
done
git -c init.defaultBranch=main init -q
git add -A
patch -s -p1 < "$here/model.patch"

# The README of the cases is written by hand, so its lines are changed here.
patch -s -p1 <<'PATCH'
--- a/tests/cases/README.txt
+++ b/tests/cases/README.txt
@@ -108,7 +108,9 @@
 drops the beats of lines j and j + 1, and line j + 2 is the first captured.
 An east beat launched at e2 of a clk_div4 reset still leaves, and the first
 beat held back is the one due at e3. The reset_div4 case is the only one whose
-files depend on the assertion edges: its abandoned frame leaves 402 beats.
+files depend on the assertion edges: its abandoned frames leave 402 and 302
+beats, and the frame due at e3 of its third fall is dropped whole, so it
+leaves the gap flag set.
 All other cases keep frame starts, requests and frame ends away from the
 start of every reset.
 
@@ -137,17 +139,21 @@
     pilots_spread  normal 32APSK with pilots, short pi/2-BPSK spread with
                    pilots, short 16APSK
     overlap        overlap drops at r = 6 after a medium frame and after a
-                   normal and a dummy frame, and a frame kept at r = 5
+                   normal and a dummy frame, and a frame kept at r = 5; gap
+                   set by one drop and by two, an answer while gap waits,
+                   and gap cleared by the next first beat
     descriptor     descriptor drops, superframe fields, truncations, among
                    them cuts right after the PL header and right after a
                    complete group of 12 rows
     config         every table entry read after the start-up reset and after
                    the first writes, requests of every kind, bad requests,
                    nine requests while a normal frame leaves
-    reset_core     rst_core_n alone while a frame is received, then every
-                   table entry read back
+    reset_core     rst_core_n alone while a frame is received and gap waits,
+                   then every table entry read back
     reset_div2     rst_div2_n alone while a frame is received
-    reset_div4     rst_div4_n alone while a frame leaves
+    reset_div4     rst_div4_n alone while a frame leaves, and while gap waits
+                   for a frame dropped in the reset, for one due at e3 and
+                   for one abandoned after its first beat
     strobe         a sync_strobe that moves clk_div4 and one that does not
 
 The bench's scan_clock run (test_mode = 1, scan_clk as the only clock) reads
@@ -177,3 +184,8 @@
     llr_minus_16.patch              the ECO bench on the patched copy (the fault
                                     llr_minus_16 of signoff/carthage_dil_eco.toml
                                     puts the clamp back at -16)
+    gap_stuck_0.patch               the release 1.6 bench on the patched copy (the
+                                    fault gap_stuck_0 of signoff/carthage_dil_gap.toml
+                                    holds east TUSER bit 2 at 0)
+    gap_never_cleared.patch         the release 1.6 bench on the patched copy (the
+                                    fault gap_never_cleared never clears the flag)
PATCH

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
