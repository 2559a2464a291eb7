#!/usr/bin/env bash
# tools/equiv.sh NETLIST FOLDER: proves NETLIST equal to the RTL with eqcheck, using the
# stages in FOLDER/in/stages
set -euo pipefail
netlist=$1
folder=$2
shift 2
rtl=("$@")
threads=${THREADS:-4}
budget=${EQUIV_BUDGET:-600}
libraries=$FLOW_HOME/platforms/asap7/lib/NLDM

if [ ! -f "$netlist" ]; then
  echo "FAIL equiv: no netlist $netlist"
  exit 1
fi
if [ ! -d "$folder/in/stages" ]; then
  echo "FAIL equiv: no stages in $folder/in/stages"
  exit 1
fi

# slow corner cells and the memories, as synthesis reads them
liberty=()
for vt in R L SL; do
  for group in AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz \
               SIMPLE_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib; do
    liberty+=("$(realpath "$libraries/asap7sc7p5t_$group")")
  done
done
for memory in fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46; do
  liberty+=("$(realpath "$libraries/$memory.lib")")
done

# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath "$folder")
mkdir -p "$work/in"
rm -f "$work/in/ref.v" "$work/in/ref.v.boxes" "$work/in/netlist.v" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"

# a stitched netlist drives scan_out from the chains, which the RTL ties low, so the
# outputs leave both sides and scan_en is held at 0
stitched=0
if grep -q '^ *SDFH' "$netlist"; then
  stitched=1
fi
remove=()
if [ $stitched = 1 ]; then
  remove=(--remove-port scan_out)
  perl -0pe 's{(module\s+catalpa\s*\()([^)]*)\)}{$1 . join(",", grep { !/^\s*scan_out\s*$/ } split(/,/, $2)) . ")"}e;
             s/\boutput\s+(\[15:0\]\s*scan_out\s*;)/wire $1/' "$netlist" > "$work/in/netlist.v"
  if grep -q 'output.*scan_out' "$work/in/netlist.v"; then
    echo "FAIL equiv: scan_out stays an output of the netlist copy"
    exit 1
  fi
else
  cp "$netlist" "$work/in/netlist.v"
fi

lib_options=()
for file in "${liberty[@]}"; do
  lib_options+=(--lib "$file")
done
gatesyn ref --top catalpa "${lib_options[@]}" "${remove[@]}" -o "$work/in/ref.v" \
  --findings "$work/in/ref.findings" "${rtl[@]}" > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }
if grep -qE '^(x|z|undriven|full_case|parallel_case|stop) ' "$work/in/ref.findings"; then
  echo "FAIL equiv: the reference holds values that golden_x: free cannot judge"
  grep -E '^(x|z|undriven|full_case|parallel_case|stop) ' "$work/in/ref.findings" | head
  exit 1
fi

# job
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: 'catalpa'"
  echo "verilog_design2_top: 'catalpa'"
  printf "liberty_files: [%s]\n" "$(printf "'%s', " "${liberty[@]}" | sed 's/, $//')"
  if grep -qE '^ *(TAPCELL|FILLER|DECAP)' "$work/in/netlist.v"; then
    echo "ignored_cells: ['TAPCELL_*', 'FILLER*', 'DECAP*']"
  fi
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'scan_clk']"
  echo "control_rule: off"
  if [ $stitched = 1 ]; then
    echo "constants: {scan_en: 0}"
  fi
  echo "hints: ['in/stages']"
  echo "budget_wall_s: $budget"
  echo "threads: $threads"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# only exit 0 is a proof, as 2 is no answer within the budget
start=$(date +%s)
status=0
(cd "$work" && timeout $((budget + 120)) eqcheck --config job.yaml > run.log 2>&1) || status=$?
seconds=$(( $(date +%s) - start ))
grep -h 'Verdict' "$work/run.log" | sed 's/^.*\] //' || true
if [ $status -ne 0 ]; then
  tail -15 "$work/run.log"
  echo "FAIL equiv: $netlist against the RTL, eqcheck exit $status after $seconds s (log $work/run.log)"
  exit 1
fi
echo "PASS equiv: $netlist equals the RTL ($seconds s, stitched $stitched)"
