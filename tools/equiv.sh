#!/usr/bin/env bash
# Equivalence of a gate netlist with the RTL
set -euo pipefail

netlist=$(realpath "$1")
synthesized=$(realpath "$2")
stages=$(realpath "$3")
work=$(realpath -m "${4:-build/equiv}")
root=$(pwd)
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
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "${DESIGN_JSON:-design.json}")

# Prove one job in its own real folder, with its inputs one folder below
prove() {
    local folder=$1
    local status=0
    echo "equiv: proving $(basename "$folder")"
    cd "$folder"
    "${EQUIV_EXE:-eqcheck}" --config job.yaml > eqcheck.out 2>&1 || status=$?
    cd "$root"
    grep -h 'Verdict' "$folder/eqcheck.out" || tail -n 20 "$folder/eqcheck.out"
    if [ $status -eq 1 ]; then
        echo "equiv: DIFFERENT in $folder"
    fi
    if [ $status -ne 0 ]; then
        echo "equiv: FAIL in $folder, exit $status (0 is a proof; 1 not equivalent, 2 no answer, 3-5 refused or could not run)"
        exit 1
    fi
}

echo "equiv: $netlist against ${#rtl[@]} RTL files, through $synthesized, in $work"
rm -rf "$work"
mkdir -p "$work/rtl/in" "$work/gates/in"

# Write the reference without scan_out
lib_options=()
for file in "${liberty[@]}"; do
    lib_options+=(--lib "$file")
done
"${SYNTH_EXE:-gatesyn}" ref --top frc_sampler "${lib_options[@]}" --remove-port scan_out \
    --findings "$work/rtl/in/reference.found" -o "$work/rtl/in/reference.v" "${rtl[@]}"

# Name any x of the reference, which the netlist must match whatever value it takes
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/rtl/in/reference.found"; then
    echo "equiv: the reference holds x, which the netlist must match for every value:"
    grep -E '^(x|undriven|full_case|parallel_case)\b' "$work/rtl/in/reference.found"
fi

# Prove the RTL against the synthesized netlist
cp -r "$stages" "$work/rtl/in/stages"
python3 tools/remove_ports.py "$synthesized" "$work/rtl/in/netlist.v" --port scan_out
sed -e "s|@LIBERTY@|${quoted%, }|" tools/equiv_rtl.yaml > "$work/rtl/job.yaml"
prove "$work/rtl"

# Prove the synthesized netlist against the flow's netlist
if [ "$netlist" != "$synthesized" ]; then
    python3 tools/remove_ports.py "$synthesized" "$work/gates/in/synthesized.v" --port scan_out
    python3 tools/remove_ports.py "$netlist" "$work/gates/in/netlist.v" --port scan_out
    sed -e "s|@LIBERTY@|${quoted%, }|" "${EQUIV_GATES_JOB:-tools/equiv_gates.yaml}" > "$work/gates/job.yaml"
    prove "$work/gates"
fi
echo "equiv: PASS, $netlist equals the RTL"
