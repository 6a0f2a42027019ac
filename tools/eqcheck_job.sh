#!/usr/bin/env bash
# ============================================================================
# eqcheck_job.sh  Equivalence job of a netlist against the RTL
# ============================================================================
#
# Variables: EQ_TOP, EQ_NETLIST, EQ_STAGES, EQ_DIR, EQ_SOURCES, EQ_LIBS,
# EQ_MACRO_LIBS (compared at their pins),
# EQ_REMOVE (output ports taken off both sides), EQ_CONSTANTS (name:value),
# EQ_RESET (name:value, held for EQ_RESET_CYCLES ticks at the start),
# EQ_CLOCKS, EQ_WALL, EQ_THREADS, EQ_UNKNOWNS (exact: an unknown of the RTL
# must be matched in every value, golden_x free; any: it may take any value,
# golden_x dont_care), EQ_REGISTERS (free: the ports proved, mode replace;
# paired: register by register, mode strict), EQ_TIE_LOW (cell pins tied to
# 0 in the netlist's copy). The exit code is the checker's own, and only 0
# is a pass.

set -euo pipefail

: "${EQ_TOP:?}" "${EQ_NETLIST:?}" "${EQ_DIR:?}" "${EQ_SOURCES:?}" "${EQ_LIBS:?}"
EQ_CLOCKS=${EQ_CLOCKS:-clk}
EQ_WALL=${EQ_WALL:-3600}
EQ_THREADS=${EQ_THREADS:-4}
case ${EQ_UNKNOWNS:-exact} in
  exact) golden_x=free ;;
  any)   golden_x=dont_care ;;
  *)     echo "eqcheck_job.sh: EQ_UNKNOWNS is exact or any, not $EQ_UNKNOWNS" >&2; exit 2 ;;
esac
case ${EQ_REGISTERS:-free} in
  free)   mode=replace ;;
  paired) mode=strict ;;
  *)      echo "eqcheck_job.sh: EQ_REGISTERS is free or paired, not $EQ_REGISTERS" >&2; exit 2 ;;
esac

# The checker refuses paths through links and inputs beside the job, so the
# job runs in the real folder and its inputs lie one folder below.
mkdir -p "$EQ_DIR"
work=$(realpath "$EQ_DIR")
rm -rf "$work/in"
mkdir -p "$work/in"

# Reference
lib_words=()
for lib in $EQ_LIBS ${EQ_MACRO_LIBS:-}; do lib_words+=(--lib "$lib"); done
remove_words=()
for port in ${EQ_REMOVE:-}; do remove_words+=(--remove-port "$port"); done
gatesyn ref --top "$EQ_TOP" "${lib_words[@]}" "${remove_words[@]}" \
  --threads "$EQ_THREADS" --findings "$work/in/findings.txt" \
  -o "$work/in/ref.v" $EQ_SOURCES

# Netlist, with the removed outputs turned into inner wires and the pins of
# EQ_TIE_LOW tied to 0
python3 - "$EQ_NETLIST" "$work/in/net.v" "$EQ_TOP" ${EQ_REMOVE:-} <<'PY'
import os, re, sys
source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
text = open(source).read()
head = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
names = [n.strip() for n in head.group(1).split(",")]
kept = ", ".join(n for n in names if n not in ports)
text = text[:head.start(1)] + kept + text[head.end(1):]
for port in ports:
    text, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                          r"wire\1" + port + ";", text)
    if count != 1:
        sys.exit(f"port {port}: {count} declarations")
for pin in os.environ.get("EQ_TIE_LOW", "").split():
    text, count = re.subn(r"\." + re.escape(pin) + r"\(\s*(?:\\\S+\s+|[^()\s]+)\s*\)",
                          "." + pin + "(1'b0)", text)
    print(f"eqcheck_job.sh: {count} {pin} pins tied to 0")
open(target, "w").write(text)
PY

# Hints from the synthesis stages
if [ -n "${EQ_STAGES:-}" ] && [ -d "$EQ_STAGES" ]; then
  cp -rL "$EQ_STAGES" "$work/in/stages"
fi

# Job
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$EQ_TOP'"
  echo "verilog_design2_top: '$EQ_TOP'"
  echo "liberty_files: [$(printf "'%s', " $EQ_LIBS ${EQ_MACRO_LIBS:-} | sed 's/, $//')]"
  echo "mode: $mode"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: [$(printf "'%s', " $EQ_CLOCKS | sed 's/, $//')]"
  if [ -n "${EQ_RESET:-}" ]; then
    echo "reset: {$(printf "%s, " $EQ_RESET | sed 's/:/: /g; s/, $//')}"
    echo "reset_cycles: ${EQ_RESET_CYCLES:-4}"
  fi
  if [ -n "${EQ_CONSTANTS:-}" ]; then
    echo "constants: {$(printf "%s, " $EQ_CONSTANTS | sed 's/:/: /g; s/, $//')}"
  fi
  if [ -d "$work/in/stages" ]; then
    echo "hints: ['in/stages']"
  fi
  echo "threads: $EQ_THREADS"
  echo "budget_wall_s: $EQ_WALL"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
exec eqcheck --config job.yaml
