#!/usr/bin/env python3
# ============================================================================
# check_handoff.py
# Streams and abstracts of the hand-off views
# ============================================================================

import argparse
import os
import re
import sys
from collections import Counter

import klayout.db as db

# Pins that every abstract must give
SUPPLY_PINS = {"VDD", "VSS"}


class Checks:
    def __init__(self):
        self.failed = 0

    def expect(self, condition, text):
        print(f"{'PASS' if condition else 'FAIL'}  {text}")
        if not condition:
            self.failed += 1
        return condition


def read_stream(path):
    layout = db.Layout()
    layout.read(path)
    return layout


# MACRO, CLASS, SIZE and PIN names of an abstract, read as text
def lef_summary(path):
    with open(path) as stream:
        text = stream.read()
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.MULTILINE)
    classes = re.findall(r"^\s*CLASS\s+(\S+)\s*;", text, re.MULTILINE)
    sizes = re.findall(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.MULTILINE)
    pins = re.findall(r"^\s*PIN\s+(\S+)", text, re.MULTILINE)
    return macros, classes, [(float(x), float(y)) for x, y in sizes], pins


def check_abstract(checks, handoff_dir, level, stream_box):
    path = os.path.join(handoff_dir, "lef", f"{level}.lef")
    if not checks.expect(os.path.isfile(path), f"{path} exists"):
        return

    # The stream reader of LEF must take the file and give one cell of the
    # level's size
    layout = read_stream(path)
    names = [cell.name for cell in layout.each_cell()]
    checks.expect(names == [level], f"{level}.lef reads as the one cell {level} (cells {names})")
    macros, classes, sizes, pins = lef_summary(path)
    checks.expect(macros == [level] and classes == ["BLOCK"], f"{level}.lef holds MACRO {level} of CLASS BLOCK")
    if not checks.expect(len(sizes) == 1, f"{level}.lef gives one SIZE"):
        return
    width, height = sizes[0]
    cell = layout.cell(level) if level in names else None
    if cell is not None:
        box = cell.dbbox()
        checks.expect(abs(box.width() - width) < 0.001 and abs(box.height() - height) < 0.001,
                      f"{level}.lef outline {box.width():.3f} x {box.height():.3f} um matches SIZE {width} BY {height}")
    checks.expect(SUPPLY_PINS <= set(pins), f"{level}.lef has supply pins VDD and VSS ({len(pins)} pins)")

    # The stream's shapes must lie within the abstract's outline
    if stream_box is not None:
        inside = (stream_box.left >= -0.001 and stream_box.bottom >= -0.001
                  and stream_box.right <= width + 0.001 and stream_box.top <= height + 0.001)
        checks.expect(inside, f"{level} stream extent {stream_box} lies within the outline {width} x {height} um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--instances", nargs="+", required=True, metavar="PARTITION=COUNT")
    arguments = parser.parse_args()
    checks = Checks()

    expected = {}
    for item in arguments.instances:
        name, count = item.split("=")
        expected[name] = int(count)

    # Partition streams
    partition_boxes = {}
    partition_children = {}
    for level in expected:
        path = os.path.join(arguments.dir, "gds", f"{level}.gds")
        if not checks.expect(os.path.isfile(path), f"{path} exists"):
            continue
        layout = read_stream(path)
        tops = [cell.name for cell in layout.top_cells()]
        if checks.expect(tops == [level], f"{level}.gds has the one top cell {level} (found {tops})"):
            cell = layout.top_cell()
            partition_boxes[level] = cell.dbbox()
            partition_children[level] = cell.child_instances()
            print(f"      {level}.gds: {layout.cells()} cells, {cell.child_instances()} instances, extent {cell.dbbox()}")

    # Assembled stream of the top
    path = os.path.join(arguments.dir, "gds", f"{arguments.top}.gds")
    top_box = None
    if checks.expect(os.path.isfile(path), f"{path} exists"):
        layout = read_stream(path)
        tops = [cell.name for cell in layout.top_cells()]
        if checks.expect(tops == [arguments.top], f"{arguments.top}.gds has the one top cell {arguments.top} (found {tops})"):
            top = layout.top_cell()
            top_box = top.dbbox()
            print(f"      {arguments.top}.gds: {layout.cells()} cells, {top.child_instances()} instances, extent {top_box}")
            placed = Counter(instance.cell.name for instance in top.each_inst())
            for level, count in expected.items():
                checks.expect(placed[level] == count,
                              f"{arguments.top}.gds places {level} {placed[level]} times (expected {count})")
                cell = layout.cell(level)
                if not checks.expect(cell is not None and cell.child_instances() > 0,
                                     f"{arguments.top}.gds holds the layout of {level}"):
                    continue
                if level in partition_boxes:
                    checks.expect(cell.dbbox() == partition_boxes[level]
                                  and cell.child_instances() == partition_children[level],
                                  f"{level} in {arguments.top}.gds has the extent and {cell.child_instances()} "
                                  f"instances of {level}.gds")

    # Abstracts
    check_abstract(checks, arguments.dir, arguments.top, top_box)
    for level in expected:
        check_abstract(checks, arguments.dir, level, partition_boxes.get(level))

    print(f"{checks.failed} checks failed" if checks.failed else "streams and abstracts passed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
