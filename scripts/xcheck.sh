#!/bin/bash
# ============================================================================
# xcheck.sh  Four-state reset check of the top, RTL or netlist
# ============================================================================

set -u

view=${1:?rtl or netlist}
out=${2:?output folder}
rtl_dir=${XCHECK_RTL_DIR:-rtl}
top_netlist=${XCHECK_TOP_NETLIST:-build/onehunga_bf/final/onehunga_bf.v}
lane_netlist=${XCHECK_LANE_NETLIST:-build/lane/final/lane.v}
timeout_s=${XCHECK_TIMEOUT:-600}
simulator=${SIM:?simulator command}

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$out"
list=$out/files.f
log=$out/simulation.log

# File list
{
  echo "+define+FUNCTIONAL"
  echo "+nospecify"
  for model in $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v \
      $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
      $srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v $srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v; do
    echo "-v $model"
  done
  case $view in
    rtl)
      scripts/rtl_files.py onehunga_bf "$rtl_dir" | tr ' ' '\n' ;;
    netlist)
      echo "$lane_netlist"
      echo "$top_netlist" ;;
    *)
      echo "xcheck: unknown view $view" >&2
      exit 2 ;;
  esac
  echo scripts/xcheck_tb.sv
} > "$list" || { echo "XCHECK FAIL ($view): no file list"; exit 1; }

while read -r entry; do
  file=${entry#-v }
  case $file in
    +*) continue ;;
  esac
  if [ ! -s "$file" ]; then
    echo "XCHECK FAIL ($view): missing $file"
    exit 1
  fi
done < "$list"

# Simulation
timeout "$timeout_s" $simulator -f "$list" > "$log" 2>&1
status=$?
grep -E '^(ERROR|XCHECK)' "$log" | head -20
verdict=$(grep -cE '^XCHECK PASS' "$log")
if [ $status -eq 124 ]; then
  echo "XCHECK FAIL ($view): simulation ran past $timeout_s s ($log)"
  exit 1
fi
if [ $status -ne 0 ] || [ "$verdict" -ne 1 ]; then
  echo "XCHECK FAIL ($view): simulator exit $status ($log)"
  exit 1
fi
