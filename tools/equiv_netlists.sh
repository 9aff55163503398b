#!/bin/sh
# Equivalence of two netlists of the same design, register by register:
# equiv_netlists.sh GOLDEN CANDIDATE WORKDIR
# The registers of both are paired by name, so the proof is strict. The work
# folder must be a real path (no symbolic link) and the inputs sit one folder
# below it, as the checker requires.
set -eu

golden=$1
candidate=$2
work=$(realpath -m "$3")
root=$(pwd)
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
threads=${EQUIV_THREADS:-4}

rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

# LIBRARIES
libs=""
for vt in LVT SLVT RVT; do
  for part in AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 OA_${vt}_SS_nldm_211120 SIMPLE_${vt}_SS_nldm_211120; do
    gunzip -c $lib_dir/asap7sc7p5t_$part.lib.gz > in/$part.lib
    libs="$libs in/$part.lib"
  done
  cp $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib in/
  libs="$libs in/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
done
cp $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_256x32.lib in/
libs="$libs in/fakeram_256x128.lib in/fakeram7_256x32.lib"

# NETLISTS
# Each copy keeps scan_out as an inner wire, since synthesis ties it low and
# the layout drives it from the chains, and drops the cells without
# connections (taps, fill), which have no Liberty view.
for pair in "$golden golden" "$candidate candidate"; do
  set -- $pair
  python3 - "$root/$1" in/$2.v <<'PY'
import re, sys
text = open(sys.argv[1]).read()
header_end = text.index(");") + 2
header = re.sub(r",\s*scan_out\s*\)", ")", text[:header_end])
body, count = re.subn(r"^(\s*)output\s+\[15:0\]\s+scan_out;", r"\1wire [15:0] scan_out;", text[header_end:], flags=re.M)
if count != 1 or "scan_out" in header:
    sys.exit("scan_out port not found in " + sys.argv[1])
body = re.sub(r"^\s*\w+\s+\S+\s*\(\s*\);\n", "", body, flags=re.M)
open(sys.argv[2], "w").write(header + body)
PY
done

lib_list=$(echo $libs | sed "s/ /', '/g")
cat > job.yaml <<JOB
input_paths:
  - ['in/golden.v']
  - ['in/candidate.v']
verilog_design1_top: grazer
verilog_design2_top: grazer
liberty_files: ['$lib_list']
registers: paired
clock: [core_clk, reg_clk]
control_rule: off
constants: {scan_en: 0, test_mode: 0}
threads: $threads
budget_wall_s: 1200
budget_rss_gb: 12
report_json: report.json
log_file: equiv.log
JOB

eqcheck --config job.yaml
