#!/usr/bin/env python3
"""Judge the kit's decks on a pad ring's cuts (see check_pad_ring.sh).

Usage: pad_ring_judge.py WORK

Reads WORK/cuts/cuts.txt and, for each cut and each deck (main, maximal),
WORK/CUT_DECK.log and WORK/CUT_DECK.lyrdb. The cuts named lone_CELL are the
kit's cells alone: their markers are the kit's own. A marker of a ring cut
(or of the whole layout) that is the same as one of the kit's own markers (the
same deck, rule, cell and shapes in that cell's coordinates) is listed as the
kit's own and not counted; every other marker fails. A deck that did not
finish, or a report that is missing or unreadable, fails. Prints one line a
run, the markers counted by rule, and the kit's own markers by cell and rule.
Exits 0 when nothing failed, 1 otherwise. Needs the klayout module.
"""
import collections
import os
import sys

try:
    import klayout.rdb as rdb
except ImportError as error:
    print(f"pad_ring_judge: klayout module missing: {error}")
    sys.exit(1)

DECKS = ("main", "maximal")
LABELS = {"main": "main rules", "maximal": "extra rules"}

if len(sys.argv) != 2:
    print(__doc__)
    sys.exit(1)
work = sys.argv[1]
listing = os.path.join(work, "cuts", "cuts.txt")
if not os.path.isfile(listing):
    print(f"pad_ring_judge: {listing}: no list of cuts")
    sys.exit(1)
cuts = [line.split() for line in open(listing) if line.strip()]


def markers(cut, deck):
    """The run's markers as (rule, cell, shapes), or None if the run did not finish."""
    log = os.path.join(work, f"{cut}_{deck}.log")
    report = os.path.join(work, f"{cut}_{deck}.lyrdb")
    if not os.path.isfile(log) or "completed in" not in open(log, errors="replace").read():
        print(f"{cut}, {LABELS[deck]}: the deck did not finish; see {work}/{cut}_{deck}.out")
        return None
    if not os.path.isfile(report) or os.path.getsize(report) == 0:
        print(f"{cut}, {LABELS[deck]}: no report")
        return None
    db = rdb.ReportDatabase("")
    try:
        db.load(report)
    except Exception as error:  # a truncated or foreign file
        print(f"{cut}, {LABELS[deck]}: report unreadable: {error}")
        return None
    found = []
    for item in db.each_item():
        rule = db.category_by_id(item.category_id()).name()
        cell = db.cell_by_id(item.cell_id()).name()
        shapes = " ".join(str(value) for value in item.each_value())
        found.append((rule, cell, shapes))
    return found


failed = 0
own = {deck: set() for deck in DECKS}
own_count = collections.Counter()
lone = [(cut, cell) for cut, cell in cuts if cut.startswith("lone_")]
rings = [(cut, cell) for cut, cell in cuts if not cut.startswith("lone_")]
if not rings:
    print("pad_ring_judge: no ring cut listed")
    sys.exit(1)
for cut, cell in lone:
    for deck in DECKS:
        found = markers(cut, deck)
        if found is None:
            failed += 1
            continue
        own[deck].update(found)
for cut, cell in rings:
    for deck in DECKS:
        found = markers(cut, deck)
        label = f"{cut}, {LABELS[deck]}"
        if found is None:
            failed += 1
            continue
        counted = [marker for marker in found if marker not in own[deck]]
        kit = len(found) - len(counted)
        for marker in found:
            if marker in own[deck]:
                own_count[(deck, marker[1], marker[0])] += 1
        note = f" ({kit} of the kit's own cells, not counted)" if kit else ""
        if counted:
            failed += 1
            print(f"{label}: {len(counted)} markers{note}")
            for rule, number in sorted(collections.Counter(m[0] for m in counted).items()):
                print(f"    {number:6d} {rule}")
            for rule, cell_name, shapes in counted[:5]:
                print(f"    {rule} in {cell_name}: {shapes[:120]}")
        else:
            print(f"{label}: no marker{note}")
if own_count:
    print("The kit's own markers, as its cells give them alone (not counted):")
    for (deck, cell_name, rule), number in sorted(own_count.items()):
        print(f"    {number:6d} {rule} in {cell_name} ({LABELS[deck]})")
runs = len(rings) * len(DECKS)
if failed:
    print(f"PAD RING CHECK FAIL: {failed} failed of {runs} deck runs and the kit's cells' "
          f"{len(lone) * len(DECKS)} runs alone")
    sys.exit(1)
print(f"PAD RING CHECK PASS: {runs} deck runs ({', '.join(cut for cut, _ in rings)}; main and extra "
      f"rules), no marker but the kit's cells' own")
