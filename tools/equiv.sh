#!/usr/bin/env bash
# ============================================================================
# equiv.sh : prove a netlist of iqcal equal to its RTL
# ============================================================================
# tools/equiv.sh NETLIST WORK_DIR [synthesis|layout|netlist], from the project root
# netlist: NETLIST against the synthesized netlist REF_NETLIST, both with scan
set -euo pipefail

netlist=$1
stage=${3:-synthesis}
stages=${STAGES:-build/synth/stages}

# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath -m "$2")
rm -rf "$work"
mkdir -p "$work/in"

# ------------------------------------------------------------- libraries
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=(
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
)
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
liberty=$(printf "'%s', " "${libs[@]}")

# ------------------------------------------------------------- reference
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Scan outputs are rewired by the stitch in layout, so they are compared
# nowhere, and scan_en holds the scan flops in their functional mode.
strip_scan_out='s/(module\s+iqcal\s*\()([^;]*?)\);/$1 . join(",", grep { !\/^\s*scan_out\s*$\/ } split(\/,\/, $2)) . ");"/se;
                s/^(\s*)output\s+(\[7:0\]\s+)?scan_out\s*;/$1wire [7:0] scan_out;/m'
if [ "$stage" = netlist ]; then
  ${SYNTH:-gatesyn} ref --top iqcal "${lib_args[@]}" --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/rtl.v" $sources
  mv "$work/in/rtl.v.boxes" "$work/in/ref.v.boxes"
  perl -0777 -pe "$strip_scan_out" "$REF_NETLIST" > "$work/in/ref.v"
  perl -0777 -pe "$strip_scan_out" "$netlist" > "$work/in/netlist.v"
  constants="{scan_en: 0}"
elif [ "$stage" = layout ]; then
  ${SYNTH:-gatesyn} ref --top iqcal "${lib_args[@]}" --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $sources
  perl -0777 -pe 's/(module\s+iqcal\s*\()([^;]*?)\);/$1 . join(",", grep { !\/^\s*scan_out\s*$\/ } split(\/,\/, $2)) . ");"/se;
                  s/^(\s*)output\s+(\[7:0\]\s+)?scan_out\s*;/$1wire [7:0] scan_out;/m' \
    "$netlist" > "$work/in/netlist.v"
  constants="{scan_en: 0}"
else
  ${SYNTH:-gatesyn} ref --top iqcal "${lib_args[@]}" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $sources
  cp "$netlist" "$work/in/netlist.v"
  constants="{}"
fi
cp -r "$stages" "$work/in/stages"

# An x that the RTL leaves (a read past the end of a word, say) may take
# any value in the netlist, as in synthesis.
golden_x=free
if [ "$stage" != netlist ] && grep -q '^x ' "$work/in/ref.findings"; then
  golden_x=dont_care
  echo "equiv.sh: the reference holds x, so the job takes golden_x: dont_care:"
  grep '^x ' "$work/in/ref.findings"
fi

# ------------------------------------------------------------------- job
sed -e "s|@LIBERTY@|${liberty%, }|" \
    -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@CONSTANTS@|$constants|" \
    tools/eqcheck.yaml.in > "$work/job.yaml"

cd "$work"
${EQ:-eqcheck} --config job.yaml
