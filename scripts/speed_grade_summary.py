#!/usr/bin/env python3
import csv
import sys
from collections import defaultdict


def main(paths):
    for path in paths:
        with open(path) as table:
            rows = list(csv.DictReader(table, delimiter="\t"))
        if not rows:
            sys.exit(f"speed_grade_summary: FAIL {path} has no sinks")
        groups = defaultdict(list)
        for row in rows:
            where = "partition" if row["pin"].startswith("u_channel") else "own"
            groups[(row["clock"], row["kind"], where)].append(row)
        print(path)
        print(f"{'clock':9} {'kind':6} {'where':9} {'sinks':>6} {'phase':5} {'needed':>7} {'width':>7} "
              f"{'pessim.':>7} {'slack':>7}  worst sink")
        for (clock, kind, where), members in sorted(groups.items()):
            for phase in ("high", "low"):
                worst = min(members, key=lambda row: float(row[f"slack_{phase}"]))
                print(f"{clock:9} {kind:6} {where:9} {len(members):6} {phase:5} {float(worst['needed_' + phase]):7.3f} "
                      f"{float(worst[phase]):7.3f} {float(worst[phase + '_pessimistic']):7.3f} "
                      f"{float(worst['slack_' + phase]):7.3f}  {worst['pin']} ({worst['cell']})")
        print()


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: speed_grade_summary.py TABLE.tsv...")
    main(sys.argv[1:])
