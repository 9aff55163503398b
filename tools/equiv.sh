#!/bin/sh
# Equivalence of a netlist of the flow against the RTL: equiv.sh NETLIST WORKDIR
# The work folder must be a real path (no symbolic link) and the inputs sit one
# folder below it, as the checker requires.
set -eu

netlist=$1
work=$(realpath -m "$2")
hints=${3:-}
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

# REFERENCE
# Scan outputs are tied low in the RTL and driven by the chains in the layout, so they are not compared.
# DESIGN_FILES gives another RTL, such as an ECO's patched copy.
files=${DESIGN_FILES:-$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}
sources=""
for file in $files; do
  cp "$root/$file" in/
  sources="$sources in/$(basename $file)"
done
lib_flags=""
for lib in $libs; do
  lib_flags="$lib_flags --lib $lib"
done
gatesyn ref --top grazer $lib_flags --remove-port scan_out \
  -o in/ref.v --findings in/ref.findings $sources > ref.log 2>&1
# The copy of the netlist keeps scan_out as an inner wire, and drops the cells
# without connections (taps, fill), which have no Liberty view.
python3 - "$root/$netlist" in/net.v <<'PY'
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

# The reference holds x where the egress store is read past its end (SV-276).
# A reset of two clocks counts no clock tick, so the check starts with the
# pointers unset and can reach that read. Under golden_x: free the search then
# finds no relation between the registers and runs out of time.
lib_list=$(echo $libs | sed "s/ /', '/g")
hint_line=""
if [ -n "$hints" ]; then
  cp -r "$root/$hints" in/hints
  hint_line="hints: ['in/hints']"
fi

cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: grazer
verilog_design2_top: grazer
liberty_files: ['$lib_list']
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [core_clk, reg_clk]
control_rule: off
constants: {scan_en: 0, test_mode: 0}
reset: {core_rst_n: 0, reg_rst_n: 0}
reset_cycles: 4
threads: $threads
budget_wall_s: 1200
budget_rss_gb: 12
report_json: report.json
log_file: equiv.log
$hint_line
JOB

eqcheck --config job.yaml
