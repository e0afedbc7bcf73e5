#!/bin/bash
# Equivalence of a netlist with the RTL: prove.sh NETLIST FOLDER STAGES TAGS THREADS [scan]
# The RTL is the files of the design file DESIGN_FILE (design.json if unset).
set -euo pipefail
netlist=$1
folder=$2
stages=$3
tags=$4
threads=$5
scan=${6:-}
root=$(pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# Memories at this size
if [ "$tags" -gt 64 ]; then
  macros="RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist"
else
  macros="RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist"
fi

# The checker refuses links and inputs in its working folder: work in the
# real folder, with the inputs one folder below
mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# The checker takes pad cells for boxes, so a port held at a constant would
# stop at its pad. A copy of the pad views without the pad markers is read as
# the plain buffers that the pads are.
sed -e '/pad_cell : true;/d' -e '/is_pad : true;/d' \
  "$kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib" > "$work/in/sg13g2_io_logic.lib"
libraries="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $work/in/sg13g2_io_logic.lib"
for macro in $macros; do
  libraries="$libraries $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib"
done

# Reference from the RTL, the netlist and the synthesis stages as hints
reference_options=()
for library in $libraries; do
  reference_options+=(--lib "$library")
done
gatesyn ref --top amasya_chip -G TAGS="$tags" "${reference_options[@]}" \
  -o "$work/in/ref.v" --findings "$work/in/ref.findings" \
  $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "${DESIGN_FILE:-design.json}")
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

# Job
liberty=$(for library in $libraries; do printf "'%s', " "$library"; done)
# Scan is compared in functional mode, where the scan outputs on rsp_data[7:0]
# show the functional bits
constants=""
if [ -n "$scan" ]; then
  constants="scan_en: 0, test_mode: 0"
fi
sed -e "s|@LIBERTY@|${liberty%, }|" \
    -e "s|@CONSTANTS@|$constants|" \
    -e "s|@IGNORED@|'sg13g2_fill_1', 'sg13g2_fill_2', 'sg13g2_fill_4', 'sg13g2_fill_8', 'sg13g2_decap_4', 'sg13g2_decap_8', 'sg13g2_antennanp'|" \
    -e "s|@BUDGET@|3600|" \
    -e "s|@THREADS@|$threads|" \
    "$root/tools/eqcheck/job.yaml" > "$work/job.yaml"

cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml || status=$?
echo "equivalence: exit $status after $(( $(date +%s) - start )) s, log in $work/eqcheck.log"
exit $status
