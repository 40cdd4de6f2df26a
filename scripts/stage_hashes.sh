#!/bin/bash
# STAGE HASHES
# The sha1 of each stage's database (first 20 hex digits), in the order of the flow, with the thread count that the
# stage's log gives (OpenROAD's ORD-0030 line; every session of the stage must give the same count), for the run
# record: two builds of one commit at the same counts must give the same lines. A stage whose database or log is
# missing, or whose log gives no count or two counts, is listed so, and the script then fails.
# Usage: scripts/stage_hashes.sh RESULTS_DIR LOG_DIR OUT_FILE
# STAGE_LIST, if set, replaces the flow's list of stages (the ECO's, mk/eco.mk).
set -euo pipefail
results=$1
logs=$2
out=$3
# stage database:log of the session that wrote it
stages=${STAGE_LIST:-"1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn 3_1_place_gp_skip_io
3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp 4_1_cts 5_1_grt 5_2_route_drt:5_2_route
5_2_trim:5_2_eco_clock 5_2_route_trim:5_2_eco_clock 5_2_route:5_2_eco 5_3_fillcell 6_1_fill 6_final:6_report"}
faults=0
{
    echo "# hash (sha1, first 20 hex digits), stage database, threads (from the stage's log)"
    for entry in $stages; do
        stage=${entry%%:*}
        log=${entry#*:}
        file=$results/$stage.odb
        if [ ! -f "$file" ]; then
            echo "missing              $stage -"
            faults=$((faults + 1))
            continue
        fi
        counts=$(grep -ho 'ORD-0030\] Using [0-9]* thread' "$logs/$log.log" 2>/dev/null | awk '{print $3}' | sort -u | tr '\n' ' ' || true)
        set -- $counts
        if [ $# -ne 1 ]; then
            echo "$(sha1sum "$file" | cut -c1-20) $stage threads-unknown(${counts:-no log line})"
            faults=$((faults + 1))
        else
            echo "$(sha1sum "$file" | cut -c1-20) $stage $1"
        fi
    done
} > "$out"
cat "$out"
if [ "$faults" -gt 0 ]; then
    echo "stage hashes: $faults stages without a database or a single thread count" >&2
    exit 1
fi
