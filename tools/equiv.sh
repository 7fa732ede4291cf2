#!/usr/bin/env bash
# Proves a synthesized or placed netlist equal to its RTL with gatesyn's reference and eqcheck.
# Usage: equiv.sh TOP FILE_LIST NETLIST STAGES WORK_DIR LIB_DIR "VTS" "BLACKBOXES" "CLOCKS" BUDGET_S THREADS ["REMOVED_PORTS"]
set -euo pipefail

top=$1 file_list=$2 netlist=$3 stages=$4 work=$5 lib_dir=$6
vts=$7 boxes=$8 clocks=$9 budget=${10} threads=${11} removed=${12:-}
tools_dir=$(cd "$(dirname "$0")" && pwd)
scripts_dir=$tools_dir/../scripts

# eqcheck refuses paths through a link and inputs in its own folder, so it works in the resolved folder
# with its inputs one level below.
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in"

# Libraries, as synthesis read them
libs=()
for vt in $vts; do
  for family in INVBUF_${vt}_SS_nldm_220122 SIMPLE_${vt}_SS_nldm_211120 AO_${vt}_SS_nldm_211120 OA_${vt}_SS_nldm_211120; do
    libs+=("$lib_dir/asap7sc7p5t_$family.lib.gz")
  done
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for macro in fakeram_256x64 fakeram7_256x32 fakeram7_256x34 fakeram7_128x64; do
  libs+=("$lib_dir/$macro.lib")
done

# Reference from the RTL
ref_args=(--top "$top" --ignore-assertions -o "$work/in/ref.v" --findings "$work/in/findings.txt")
for lib in "${libs[@]}"; do
  ref_args+=(--lib "$lib")
done
for box in $boxes; do
  ref_args+=(--blackbox "$box")
done
for port in $removed; do
  ref_args+=(--remove-port "$port")
done
mapfile -t files < <(grep -v '^\s*$' "$file_list")
"${SYNTH:-gatesyn}" ref "${ref_args[@]}" "${files[@]}" > "$work/ref.log" 2>&1

# Ports taken off the reference come off a copy of the netlist too, because only the netlist drives the scan chains.
if [ -n "$removed" ]; then
  port_args=()
  for port in $removed; do
    port_args+=(--port "$port")
  done
  "${PYTHON:-python3}" "$scripts_dir/drop_ports.py" "$netlist" "$work/in/netlist.v" --top "$top" "${port_args[@]}"
else
  cp "$netlist" "$work/in/netlist.v"
fi
cp -r "$stages" "$work/in/stages"

# An x that the RTL leaves open may then take any value, which the findings must show.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"; then
  golden_x=dont_care
  echo "equiv: the RTL leaves values open (see in/findings.txt), so its x may take any value"
fi

# Several clocks turn off the control rule, so glitches and crossings are left to the crossing check.
control_rule=on
if [ "$(wc -w <<< "$clocks")" -gt 1 ]; then
  control_rule=off
fi

liberty=$(printf "'%s', " "${libs[@]}")
clock_list=$(printf "'%s', " $clocks)
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@CLOCKS@|${clock_list%, }|" -e "s|@CONTROL_RULE@|$control_rule|" \
    -e "s|@BUDGET@|$budget|" -e "s|@THREADS@|$threads|" "$tools_dir/equiv_job.yaml" > "$work/job.yaml"

# Only exit 0 is a proof; 2 is no answer. The verdict file lets a fault case tell a found
# difference from a run that could not decide.
cd "$work"
status=0
"${EQUIV:-eqcheck}" --config job.yaml > eqcheck.out 2>&1 || status=$?
case $status in
  0) verdict=equivalent ;;
  1) verdict=different ;;
  2) verdict=undecided ;;
  *) verdict=error ;;
esac
echo "$verdict" > verdict.txt
grep -E "Verdict:" eqcheck.out | sed 's/^.*\[eqcheck\] //' || true
echo "equiv: $top exit $status"
exit $status
