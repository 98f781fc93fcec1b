#!/bin/bash
# Prove one RTL copy of l1d equal to another, register by register.
# usage: prove_rtl.sh REFERENCE_RTL_DIR CHANGED_RTL_DIR WORK_DIR
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 REFERENCE_RTL_DIR CHANGED_RTL_DIR WORK_DIR" >&2
  exit 2
fi
reference=$(cd "$1" && pwd)
changed=$(cd "$2" && pwd)
work=$(mkdir -p "$3" && cd "$3" && pwd)
lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
export TMPDIR=${TMPDIR:-/tmp}

for file in "$lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" "$lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz" \
            "$lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz" "$lib/fakeram_256x128.lib" "$lib/fakeregfile_64x64.lib"; do
  if [ ! -s "$file" ]; then
    echo "prove_rtl: missing $file" >&2
    exit 1
  fi
done

# packages first
sources() {
  ls "$1"/*_pkg.sv
  ls "$1"/*.sv | grep -v '_pkg\.sv$'
}

# Every flip-flop becomes an input (its state) and an output (its next state, and its clock), and every macro and
# clock gate an output for each of its inputs and an input for each of its outputs. Kit logic cells in the RTL are
# read from their Liberty functions. What is left is combinational, so one SAT call compares next states, outputs and
# macro and clock-gate pins for every state. The two copies must have exactly the same flip-flops and instances, or
# the miter finds unmatched ports and stops.
prepare() {
  cat <<EOF
read_liberty -lib $lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $lib/fakeram_256x128.lib $lib/fakeregfile_64x64.lib
read_liberty $lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz $lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_slang --top l1d $(sources "$1" | tr '\n' ' ')
hierarchy -top l1d
proc
memory_map
opt_clean
select -assert-none t:\$mem* t:\$dlatch* t:\$adff* t:\$sdff* t:\$dffe*
expose -evert-dff t:\$dff
expose -evert t:fakeram_256x128 t:fakeregfile_64x64 t:ICGx4_ASAP7_75t_L
flatten
opt_clean
select -assert-none t:\$*dff* t:fakeram_256x128 t:fakeregfile_64x64 t:*_ASAP7_75t_*
rename l1d $2
design -stash $2
EOF
}

{
  prepare "$reference" reference
  prepare "$changed" changed
  cat <<EOF
design -copy-from reference -as reference reference
design -copy-from changed -as changed changed
tee -q -o $work/compared.txt select -list reference/o:*
miter -equiv -flatten -make_outputs reference changed miter
hierarchy -top miter
opt -fast miter
sat -verify -prove trigger 0 miter
EOF
} > "$work/prove.ys"

status=0
yosys -q -l "$work/prove.log" "$work/prove.ys" > /dev/null 2>&1 || status=$?
compared=$(grep -c . "$work/compared.txt" 2>/dev/null || true)
if [ $status -eq 0 ] && grep -q "SAT proof finished - no model found: SUCCESS" "$work/prove.log"; then
  echo "prove_rtl: PASS, $compared ports equal (next states and clocks of flip-flops, outputs, macro and clock-gate pins)"
  exit 0
fi
grep -E "ERROR|model found: FAIL" "$work/prove.log" | head -5 >&2 || true
echo "prove_rtl: FAIL, see $work/prove.log" >&2
exit 1
