#!/bin/sh
# Prove a Phrae-PLP netlist equal to the RTL: run.sh NETLIST STAGES FOLDER
set -eu

netlist=$1
stages=$2
folder=$3
tools=$(cd "$(dirname "$0")" && pwd)
root=$(pwd)
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
threads=${EQUIV_THREADS:-4}

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with every input copied one level below.
mkdir -p "$folder"
folder=$(realpath "$folder")
rm -rf "$folder/in" "$folder/report.json" "$folder/eqcheck.log"
mkdir -p "$folder/in"

# Libraries of the netlist
libs=""
for vt in L SL; do
  for name in AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
      OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib; do
    libs="$libs $platform/lib/NLDM/asap7sc7p5t_$name"
  done
done
macros="$platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram_256x64.lib"

# Reference from the RTL, without the scan outputs that layout rewires
sources=$(grep -v -e '^[[:space:]]*$' -e '^[[:space:]]*#' -e '^[[:space:]]*//' \
  -e '^rtl/macros/' -e '^rtl/cells/' "$root/rtl/files.f" | sed "s|^|$root/|")
lib_words=""
for lib in $libs $macros; do
  lib_words="$lib_words --lib $lib"
done
${SYNTH:-gatesyn} ref --top phrae_plp $lib_words --remove-port scan_out \
  --findings "$folder/in/ref.findings" -o "$folder/in/ref.v" $sources

# Netlist copy without the scan outputs and the physical cells, and the
# synthesis stages as hints
python3 "$tools/prepare_netlist.py" "$netlist" "$folder/in/net.v" phrae_plp scan_out
cp -r "$(realpath "$stages")" "$folder/in/stages"

liberty=$(for lib in $libs $macros; do printf "'%s', " "$lib"; done | sed 's/, $//')
sed -e "s|@LIBERTY@|$liberty|" -e "s|^threads: .*|threads: $threads|" \
  "${EQUIV_JOB:-$tools/phrae_plp.job}" > "$folder/job.yaml"

cd "$folder"
status=0
${EQUIV:-eqcheck} --config job.yaml || status=$?
tail -n 5 eqcheck.log
echo "eqcheck exit $status"
exit $status
