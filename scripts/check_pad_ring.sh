#!/usr/bin/env bash
# Pad ring check: the kit's two KLayout rule decks, ihp-sg13g2.drc (the main
# rules) and sg13g2_maximal.drc (the extra rules), on a chip's pad ring taken out
# of its GDS. Sign-off's drc reads no cut inside a pad, and leaves the extra
# rules out on a large design, so the joints between pads are judged here.
#
# Usage: check_pad_ring.sh --gds GDS --top CELL --work DIR [--whole] [--threads N] [--jobs N]
#
# The ring is every I/O cell, corner and I/O filler of the top cell, whole and
# in place, without bond pads, seal ring, wires or fill (scripts/pad_ring_cut.py);
# --whole takes the GDS's top cell as it is, for small test layouts. Each deck
# runs on the ring and on each of those cells alone. A marker that the kit's
# cell gives alone is listed and not counted; every other marker fails the
# check, as does a deck that does not finish or a report that cannot be read
# (scripts/pad_ring_judge.py). --jobs deck runs go side by side, each with
# --threads threads. The last line is PAD RING CHECK PASS or PAD RING CHECK
# FAIL.
set -u
cd "$(dirname "$0")/.."

gds=""
top=""
work=""
mode=ring
threads=4
jobs=2
while [ $# -gt 0 ]; do
  case "$1" in
    --gds) gds="$2"; shift 2 ;;
    --top) top="$2"; shift 2 ;;
    --work) work="$2"; shift 2 ;;
    --whole) mode=whole; shift ;;
    --threads) threads="$2"; shift 2 ;;
    --jobs) jobs="$2"; shift 2 ;;
    *) echo "check_pad_ring: unknown argument $1"; echo "PAD RING CHECK FAIL"; exit 2 ;;
  esac
done
if [ -z "$gds" ] || [ -z "$top" ] || [ -z "$work" ]; then
  echo "check_pad_ring: --gds, --top and --work are needed"
  echo "PAD RING CHECK FAIL"
  exit 2
fi
fail() {
  echo "check_pad_ring: $1"
  echo "PAD RING CHECK FAIL"
  exit 1
}
python=${PYTHON_EXE:-python3}
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc
for file in "$decks/ihp-sg13g2.drc" "$decks/rule_decks/sg13g2_maximal.drc"; do
  [ -f "$file" ] || fail "no deck $file"
done
command -v klayout > /dev/null || fail "no klayout"

rm -rf "$work"
mkdir -p "$work/cuts"
"$python" scripts/pad_ring_cut.py "$gds" "$top" "$work/cuts" "$mode" || fail "the cut failed"

# One deck on one cut; the report and log go to $work/CUT_DECK.*
run_deck() {
  local cut="$1" cell="$2" deck="$3" script
  if [ "$deck" = main ]; then
    script=$decks/ihp-sg13g2.drc
  else
    script=$decks/rule_decks/sg13g2_maximal.drc
  fi
  klayout -b -r "$script" -rd input="$work/cuts/$cut.gds" -rd topcell="$cell" \
    -rd report="$(realpath "$work")/${cut}_$deck.lyrdb" -rd log="$work/${cut}_$deck.log" \
    -rd threads="$threads" -rd run_mode=deep > "$work/${cut}_$deck.out" 2>&1
}

# Both decks on every cut, the kit's cells alone first, $jobs runs at a time
while read -r cut cell; do
  for deck in main maximal; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    run_deck "$cut" "$cell" "$deck" &
  done
done < "$work/cuts/cuts.txt"
wait
"$python" scripts/pad_ring_judge.py "$work"
