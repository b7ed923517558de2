#!/usr/bin/env python3
# ============================================================================
# compare_views.py
# Hand-off views of two builds compared by content
# ============================================================================

import argparse
import struct
import sys
from pathlib import Path

# Stream records whose payload is a pair of dates
DATED_RECORDS = {0x0102, 0x0502}


def stream_records(path):
    data = path.read_bytes()
    records = []
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        payload = data[offset + 4:offset + length]
        if kind in DATED_RECORDS:
            payload = bytes(len(payload))
        records.append((kind, payload))
        offset += length
        if kind == 0x0400:
            break
    if not records or records[-1][0] != 0x0400:
        raise ValueError(f"{path}: no end-of-library record")
    return records


def same_content(old, new):
    if old.suffix == ".gds":
        return stream_records(old) == stream_records(new)
    return old.read_bytes() == new.read_bytes()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", type=Path, help="hand-off folder of the earlier build")
    parser.add_argument("new", type=Path, help="hand-off folder of the later build")
    parser.add_argument("--kinds", nargs="+", default=["gds", "lef", "lib", "netlist", "spef", "sdc"])
    args = parser.parse_args()

    failed = False
    rows = []
    for kind in args.kinds:
        old_files = {path.name for path in (args.old / kind).glob("*") if path.is_file()}
        new_files = {path.name for path in (args.new / kind).glob("*") if path.is_file()}
        if not old_files and not new_files:
            print(f"FAIL  {kind}: no file in either folder")
            failed = True
        for name in sorted(old_files | new_files):
            if name not in new_files:
                rows.append((f"{kind}/{name}", "only in the earlier build"))
                continue
            if name not in old_files:
                rows.append((f"{kind}/{name}", "only in the later build"))
                continue
            try:
                verdict = "same" if same_content(args.old / kind / name, args.new / kind / name) else "changed"
            except ValueError as error:
                print(f"FAIL  {error}")
                failed = True
                continue
            rows.append((f"{kind}/{name}", verdict))

    width = max((len(name) for name, _ in rows), default=10)
    for name, verdict in rows:
        print(f"{name:<{width}}  {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
