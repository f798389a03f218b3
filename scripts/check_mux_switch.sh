#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

name=check_mux_switch
work=build/checks/mux_switch
limit=900
top=acq_clocks
source=""
sdf=""
fixture=""
netlists=()
plusargs=()

fail() {
  echo "$name: FAIL ($1)"
  exit 1
}

usage="--rtl | --synth | --netlist FILE... [--top acq_clocks|acq_chip] [--sdf FILE]"
usage+=" [--rounds N] [--seed N] [--adc-period NS] [--fixture FILE.sv] [--work DIR] [--timeout SECONDS]"

while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) source=rtl; shift ;;
    --synth) source=synth; shift ;;
    --netlist) source=netlist; netlists+=("$2"); shift 2 ;;
    --top) top="$2"; shift 2 ;;
    --sdf) sdf="$2"; shift 2 ;;
    --rounds) plusargs+=("+rounds=$2"); shift 2 ;;
    --seed) plusargs+=("+seed=$2"); shift 2 ;;
    --adc-period) plusargs+=("+adc_period_ns=$2"); shift 2 ;;
    --fixture) fixture="$2"; shift 2 ;;
    --work) work="$2"; shift 2 ;;
    --timeout) limit="$2"; shift 2 ;;
    *) fail "unknown argument $1; usage: $usage" ;;
  esac
done
[ -n "$source" ] || fail "no design given; usage: $usage"
case "$top" in
  acq_clocks) prefix="" ;;
  acq_chip) prefix="u_clocks/" ;;
  *) fail "top must be acq_clocks or acq_chip" ;;
esac
[ -z "$sdf" ] || [ "$source" != rtl ] || fail "an SDF file needs a netlist"

# TOOLS AND FILES
for tool in iverilog vvp jq timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ "$source" != synth ] || command -v yosys > /dev/null || fail "yosys not found"

kit=${FLOW_HOME:-}/platforms/ihp-sg13g2
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_models=("$kit/verilog/RM_IHPSG13_1P_1024x16_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for file in "$kit/verilog/sg13g2_stdcell.v" "$kit/verilog/sg13g2_io.v" "${sram_models[@]}" \
    tests/mux_switch_tb.sv "${netlists[@]}" $sdf $fixture; do
  [ -f "$file" ] || fail "missing $file"
done

mkdir -p "$work" || fail "cannot create $work"
rm -f "$work/mux_switch.vvp" "$work/run.log"

# QUICK NETLIST
# A flat netlist of the clock unit alone, until the flow's own netlist exists.
if [ "$source" = synth ]; then
  [ "$top" = acq_clocks ] || fail "--synth builds acq_clocks only"
  lib=$kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  cat > "$work/synth.ys" << EOF
read_liberty -lib $lib
read_slang --top acq_clocks $(jq -r '.files[]' design.json | tr '\n' ' ')
synth -top acq_clocks -flatten
dfflibmap -liberty $lib
abc -liberty $lib
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge
write_verilog -noattr -noexpr -nohex -nodec $work/acq_clocks_synth.v
EOF
  yosys -q -l "$work/synth.log" "$work/synth.ys" > /dev/null 2>&1 || fail "yosys failed, see $work/synth.log"
  netlists=("$work/acq_clocks_synth.v")
fi

# CELL MODELS
# Without SDF, flop outputs get 10 ps, or a flop behind zero-delay clock buffers
# samples the new value of its neighbour. Output pads become plain outputs, since
# Icarus does not join an inout pad to a variable port of the RTL. The bond pads
# of a placed netlist have no model of their own.
if [ -z "$sdf" ]; then
  sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #(0.01) (\2, /' "$kit/verilog/sg13g2_stdcell.v" > "$work/cells.v"
  [ "$(grep -c 'buf #(0.01) (Q' "$work/cells.v")" -gt 0 ] || fail "no flop output found in the cell models"
else
  cp "$kit/verilog/sg13g2_stdcell.v" "$work/cells.v"
fi
awk '/^module sg13g2_IOPadOut/ { out = 1 } /^endmodule/ { out = 0 }
  { if (out && $1 == "inout" && $2 == "pad;") print "\toutput pad;"; else print }' \
  "$kit/verilog/sg13g2_io.v" > "$work/io.v"
printf 'module bondpad_70x70 (pad);\n\tinout pad;\nendmodule\n' >> "$work/io.v"

# SOURCES
# Every module that a netlist defines replaces the RTL file of that name.
defined=" "
for file in "${netlists[@]}"; do
  defined+="$(sed -nE 's/^\s*module\s+\\?([A-Za-z0-9_$]+).*/\1/p' "$file" | tr '\n' ' ')"
done
rtl=()
for file in $(jq -r '.files[]' design.json); do
  module=$(basename "$file" .sv)
  case "$defined" in
    *" $module "*) ;;
    *) rtl+=("$file") ;;
  esac
done

# PLAIN NAMES
# Icarus reads no escaped name from an SDF file, so the netlists and the SDF
# file are copied with each escaped name spelled plainly (u_smp_mux.u_or becomes
# u_smp_mux_2e_u_or). The SDF copy also loses what Icarus cannot annotate:
# conditions, timing checks, macros and wires at top-level ports.
command -v python3 > /dev/null || fail "python3 not found"
read -r -d '' renamer << 'PYTHON'
import re
import sys

def spell(name):
    text = re.sub(r"[^A-Za-z0-9_]", lambda m: "_%02x_" % ord(m.group()), name)
    return text if re.match(r"[A-Za-z_]", text) else "n_" + text

def sdf_path(path):
    parts = re.split(r"(?<!\\)/", path)
    return "/".join(spell(part.replace("\\", "")) if "\\" in part else part for part in parts)

def closing(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    raise SystemExit("unbalanced SDF at character %d" % start)

def blocks(text, keyword):
    found = []
    for match in re.finditer(r"\(\s*" + keyword + r"\b", text):
        found.append((match.start(), closing(text, match.start())))
    return found

def cut(text, spans):
    for start, end in sorted(spans, reverse=True):
        text = text[:start] + text[end:]
    return text

# A conditional path is dropped where the cell has the plain path too, else kept
# without its condition. Icarus parses neither conditions nor timing checks.
def plain_cell(cell):
    cell = cut(cell, blocks(cell, "TIMINGCHECK"))
    arcs = set(re.findall(r"\(IOPATH\s+(\S+)\s+(\S+)", cut(cell, blocks(cell, "COND"))))
    edits = []
    for start, end in blocks(cell, "COND"):
        inner = cell[start:end]
        path = re.search(r"\(IOPATH\s+(\S+)\s+(\S+)", inner)
        if path is None or path.groups() in arcs:
            edits.append((start, end, ""))
        else:
            arcs.add(path.groups())
            edits.append((start, end, inner[path.start():closing(inner, path.start())]))
    for start, end, replacement in sorted(edits, reverse=True):
        cell = cell[:start] + replacement + cell[end:]
    return cell

# Each min:typ:max triple takes its largest given value in all three places.
def one_value(match):
    given = [value for value in match.groups() if value.strip()]
    return "(%s)" % ":".join([given[-1]] * 3) if given else match.group(0)

# Only kit cells are annotated: a macro keeps the timing of its own model.
# Wires to top-level ports and between a pad and its bond pad are dropped too.
def plain_sdf(text):
    text = re.sub(r"\(\s*(VOLTAGE|PROCESS|TEMPERATURE)\b[^()]*\)", "", text)
    text = re.sub(r"(\(INSTANCE\s+)([^)\s]+)", lambda m: m.group(1) + sdf_path(m.group(2)), text)
    kit_cells = set()
    dropped_cells = 0
    pieces = []
    done = 0
    for start, end in blocks(text, "CELL"):
        cell = text[start:end]
        kind = re.search(r'\(CELLTYPE\s+"([^"]+)"', cell).group(1)
        instance = re.search(r"\(INSTANCE\s*([^)\s]*)\s*\)", cell).group(1)
        if kind.startswith("sg13g2_"):
            kit_cells.add(instance)
            cell = plain_cell(cell)
        elif instance:
            dropped_cells += 1
            cell = ""
        pieces += [text[done:start], cell]
        done = end
    text = "".join(pieces) + text[done:]
    dropped_wires = 0

    def kept(end):
        parts = end.rsplit("/", 1)
        return len(parts) == 2 and parts[0] in kit_cells and parts[1] != "pad"

    def interconnect(match):
        nonlocal dropped_wires
        source = sdf_path(match.group(2))
        target = sdf_path(match.group(4))
        if not (kept(source) and kept(target)):
            dropped_wires += 1
            return ""
        return match.group(1) + source + match.group(3) + target + match.group(5)

    text = re.sub(r"(\(INTERCONNECT\s+)(\S+)(\s+)(\S+)(\s+\([^()]*\)(?:\s*\([^()]*\))*\s*\))", interconnect, text)
    text = re.sub(r"\(\s*([-+0-9.eE]*)\s*:\s*([-+0-9.eE]*)\s*:\s*([-+0-9.eE]*)\s*\)", one_value, text)
    print("SDF cells annotated: %d, macros left out: %d, wires left out: %d"
          % (len(kit_cells), dropped_cells, dropped_wires))
    return text

kind = sys.argv[1]
if kind == "names":
    print("\n".join(spell(name) for name in sys.argv[2:]))
    sys.exit(0)
text = open(sys.argv[2]).read()
if kind == "netlist":
    text = re.sub(r"\\(\S+)(?=\s)", lambda m: spell(m.group(1)), text)
else:
    text = plain_sdf(text)
open(sys.argv[3], "w").write(text)
PYTHON

plain_netlists=()
for file in "${netlists[@]}"; do
  copy="$work/plain_$(basename "$file")"
  python3 -c "$renamer" netlist "$file" "$copy" || fail "cannot copy $file"
  plain_netlists+=("$copy")
done
if [ -n "$sdf" ]; then
  python3 -c "$renamer" sdf "$sdf" "$work/plain.sdf" || fail "cannot read $sdf"
fi

# PROBES
# Cell pins keep their instance names through synthesis and layout. A flat
# netlist joins the path into one name with / or a dot.
probe() {
  local path="$prefix$1"
  local pin="$2"
  local name
  if [ "$source" != rtl ]; then
    for name in $(python3 -c "$renamer" names "$path" "${path//\//.}"); do
      if grep -qE "^\s*sg13g2_\w+\s+$name\s*\(" "${plain_netlists[@]}"; then
        echo "dut.$name.$pin"
        return
      fi
    done
  fi
  echo "dut.${path//\//.}.$pin"
}

{
  [ "$top" = acq_clocks ] || echo '`define CHIP_TOP'
  [ -z "$fixture" ] || echo '`define MUX_FIXTURE'
  [ -z "$sdf" ] || echo "\`define SDF_FILE \"$(realpath "$work/plain.sdf")\""
  echo "\`define PROBE_ROOT $(probe u_smp_tmux/u_cell X)"
  echo "\`define PROBE_OUT $(probe u_smp_mux/u_or X)"
  echo "\`define PROBE_IN_A $(probe u_smp_mux/u_gate_a/u_cell CLK)"
  echo "\`define PROBE_IN_B $(probe u_smp_mux/u_gate_b/u_cell CLK)"
  echo "\`define PROBE_GATED_A $(probe u_smp_mux/u_gate_a/u_cell GCLK)"
  echo "\`define PROBE_GATED_B $(probe u_smp_mux/u_gate_b/u_cell GCLK)"
} > "$work/mux_switch_probes.svh"
echo "$name: top $top, ${source}${netlists[*]:+ ${netlists[*]}}${sdf:+, SDF $sdf}${fixture:+, fixture $fixture}"
sed 's/^`define /  /' "$work/mux_switch_probes.svh"

# BUILD AND RUN
flags=(-g2012 -DFUNCTIONAL -I "$work")
[ -z "$sdf" ] || flags+=(-gspecify -ginterconnect)
iverilog "${flags[@]}" -s mux_switch_tb -o "$work/mux_switch.vvp" tests/mux_switch_tb.sv $fixture "${rtl[@]}" \
  "${plain_netlists[@]}" "$work/cells.v" "$work/io.v" "${sram_models[@]}" > "$work/compile.log" 2>&1
status=$?
grep -v 'sorry: ifnone\|sorry: constant selects\|Timing checks are not supported' "$work/compile.log" | head -20
[ $status -eq 0 ] || fail "iverilog exit $status, see $work/compile.log"

timeout "$limit" vvp -n "$work/mux_switch.vvp" "${plusargs[@]}" > "$work/run.log" 2>&1
status=$?
grep '^mux_switch:' "$work/run.log"
[ $status -ne 124 ] || fail "time-out after $limit s"
[ $status -eq 0 ] || fail "vvp exit $status, see $work/run.log"
if [ -n "$sdf" ]; then
  grep -i 'sdf' "$work/run.log" | grep -v '^mux_switch:' | sort | uniq -c | head -10
  grep -qi 'sdf.*error\|error.*sdf' "$work/run.log" && fail "SDF annotation errors, see $work/run.log"
fi

# VERDICT
verdict=$(grep '^mux_switch: \(PASS\|FAIL\)' "$work/run.log" | tail -1)
case "$verdict" in
  "mux_switch: PASS") echo "$name: PASS" ;;
  "mux_switch: FAIL"*) fail "see $work/run.log" ;;
  *) fail "no verdict from the bench, see $work/run.log" ;;
esac
