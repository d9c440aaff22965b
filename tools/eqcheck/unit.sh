#!/bin/sh
# Prove one unit of this tree equal to the same unit of a release, from a
# reset: unit.sh UNIT RELEASE FOLDER
#   UNIT_CLOCKS        clocks of the unit (default clk)
#   UNIT_RESETS        reset inputs with their active level (default rst=1)
#   UNIT_TEST_ENABLES  test inputs (default test_en scan_en test_mode)
#   EQUIV_GIT          repository that holds the release (default the current folder)
set -eu

unit=$1
release=$2
folder=$3
tools=$(cd "$(dirname "$0")" && pwd)
root=$(pwd)
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
threads=${EQUIV_THREADS:-4}
clocks=${UNIT_CLOCKS:-clk}
resets=${UNIT_RESETS:-rst=1}

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with every input copied one level below.
mkdir -p "$folder"
folder=$(realpath "$folder")
rm -rf "$folder/in" "$folder/golden" "$folder/report.json" "$folder/eqcheck.log" "$folder/run.out"
mkdir -p "$folder/in" "$folder/golden"

# Sources of a tree, without the macro and cell models
sources() {
  grep -v -e '^[[:space:]]*$' -e '^[[:space:]]*#' -e '^[[:space:]]*//' \
    -e '^rtl/macros/' -e '^rtl/cells/' "$1/rtl/files.f" | sed "s|^|$1/|"
}

libs=""
for vt in L SL; do
  for name in AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
      OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib; do
    libs="$libs $platform/lib/NLDM/asap7sc7p5t_$name"
  done
done
libs="$libs $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram_256x64.lib"
lib_words=""
for lib in $libs; do
  lib_words="$lib_words --lib $lib"
done

enables=${UNIT_TEST_ENABLES:-test_en scan_en test_mode}

# Golden: the release's RTL of the unit. A test enable that the candidate
# adds gets a shell around the release's unit that leaves it unread, since
# the check refuses ports that only one design has.
git -C "${EQUIV_GIT:-$root}" archive "$release" rtl | tar -x -C "$folder/golden"
${SYNTH:-gatesyn} ports --top "$unit" -o "$folder/golden.json" $(sources "$folder/golden") > /dev/null
${SYNTH:-gatesyn} ports --top "$unit" -o "$folder/candidate.json" $(sources "$root") > /dev/null
python3 "$tools/golden_shell.py" "$folder/golden.json" "$folder/candidate.json" "$unit" \
  "$folder/golden/shell.sv" $enables
golden_sources=$(sources "$folder/golden")
if [ -f "$folder/golden/shell.sv" ]; then
  sed -i "s/^module $unit\b/module ${unit}_release/" $golden_sources
  golden_sources="$golden_sources $folder/golden/shell.sv"
fi
${SYNTH:-gatesyn} ref --top "$unit" $lib_words --findings "$folder/in/ref.findings" \
  -o "$folder/in/ref.v" $golden_sources

# Candidate: this tree's unit, synthesized
sources "$root" > "$folder/sources.txt"
${SYNTH:-gatesyn} "$tools/unit_synth.tcl" "$unit" "$folder/sources.txt" "$folder/in/net.v" \
  "$folder/in/stages" "$threads" > "$folder/synth.log" 2>&1 || { tail -n 30 "$folder/synth.log"; exit 5; }

# Inputs held low: the scan enables that the golden reads. An enable that
# only the candidate has stays free, so its gates must also hold their
# registers when it opens them.
constants=""
for name in $enables; do
  if python3 -c "import json, sys; sys.exit(sys.argv[2] not in json.load(open(sys.argv[1]))['modules'][sys.argv[3]]['ports'])" \
      "$folder/golden.json" "$name" "$unit"; then
    constants="$constants${constants:+, }$name: 0"
  fi
done

liberty=$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')
clock_list=$(for name in $clocks; do printf "'%s', " "$name"; done | sed 's/, $//')
reset_map=$(for pair in $resets; do printf "%s: %s, " "${pair%%=*}" "${pair#*=}"; done | sed 's/, $//')
sed -e "s|@LIBERTY@|$liberty|" -e "s|@TOP@|$unit|g" -e "s|@CLOCKS@|$clock_list|" \
  -e "s|@RESETS@|$reset_map|" -e "s|@CONSTANTS@|$constants|" -e "s|^threads: .*|threads: $threads|" \
  "${EQUIV_UNIT_JOB:-$tools/unit_reset.job}" > "$folder/job.yaml"

cd "$folder"
status=0
${EQUIV:-eqcheck} --config job.yaml > run.out 2>&1 || status=$?
cat run.out

# Where every gate of the candidate pairs with one of the golden as a cell,
# the check refuses the enables key as changing nothing, so the job runs
# again without it.
if [ $status -eq 4 ] && grep -q 'key clock_gates changes nothing' run.out; then
  sed -i '/^clock_gates:/d' job.yaml
  status=0
  ${EQUIV:-eqcheck} --config job.yaml || status=$?
fi
echo "eqcheck exit $status for $unit against $release"
exit $status
