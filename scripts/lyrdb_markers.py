#!/usr/bin/env python3
"""List the markers of a KLayout report database and fail on any.

Usage: lyrdb_markers.py REPORT.lyrdb

Prints one line for each marker (category, cell, first shape and the values the
deck attached to it) and a count. Exits 0 with no marker, 1 with one or more,
and 2 if the report is missing or cannot be read, so that a deck that did not
finish is never read as clean. Needs the klayout Python module ($PYTHON_EXE).
"""
import os
import sys

try:
    import klayout.rdb as rdb
except ImportError as error:
    print(f"lyrdb_markers: klayout module missing: {error}")
    sys.exit(2)

if len(sys.argv) != 2:
    print(__doc__)
    sys.exit(2)
path = sys.argv[1]
if not os.path.isfile(path) or os.path.getsize(path) == 0:
    print(f"lyrdb_markers: {path}: no report")
    sys.exit(2)
db = rdb.ReportDatabase("")
try:
    db.load(path)
except Exception as error:  # a truncated or foreign file
    print(f"lyrdb_markers: {path}: unreadable: {error}")
    sys.exit(2)
count = 0
for item in db.each_item():
    category = db.category_by_id(item.category_id()).name()
    cell = db.cell_by_id(item.cell_id()).name()
    values = [str(value) for value in item.each_value()]
    shape = values[0] if values else 'no shape'
    print(f"  {category} in {cell}: {shape}")
    count += 1
print(f"lyrdb_markers: {count} markers in {path}")
sys.exit(1 if count else 0)
