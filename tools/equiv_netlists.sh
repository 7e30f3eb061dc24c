#!/usr/bin/env bash
# Equivalence of two gate netlists, register by register
set -eo pipefail

# Exit 0 is equivalent and 1 not equivalent. Every other exit, this script's own faults among
# them, means no answer, so that no fault here can pass for a difference.
trap 'exit 5' ERR
if [ $# -ne 3 ] || [ -z "${FLOW_HOME:-}" ]; then
    echo "usage: FLOW_HOME=... $0 GOLDEN CANDIDATE WORK" >&2
    exit 5
fi
golden=$(realpath "$1")
candidate=$(realpath "$2")
work=$(realpath -m "$3")
template=$(dirname "$(realpath "$0")")/equiv_netlists.yaml
libraries=$FLOW_HOME/platforms/asap7/lib/NLDM

# List the slow-corner cells and the macros
liberty=()
for vt in RVT LVT SLVT; do
    for group in AO INVBUF OA SIMPLE; do
        liberty+=("$(ls "$libraries"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz)")
    done
    liberty+=("$libraries/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
liberty+=("$libraries/fakeram7_256x256.lib" "$libraries/fakeram7_64x256.lib")
quoted=$(printf "'%s', " "${liberty[@]}")

# Write the job in the real folder, with the inputs one folder below
echo "equiv_netlists: $golden against $candidate in $work"
rm -rf "$work"
mkdir -p "$work/in"
cp "$golden" "$work/in/golden.v"
cp "$candidate" "$work/in/candidate.v"
sed -e "s|@LIBERTY@|${quoted%, }|" -e "s|@THREADS@|${NUM_THREADS:-4}|" \
    "$template" > "$work/job.yaml"

# Run it and pass its exit code on
cd "$work"
status=0
"${EQUIV_EXE:-eqcheck}" --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h 'Verdict' eqcheck.out || tail -n 20 eqcheck.out
exit $status
