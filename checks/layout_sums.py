#!/usr/bin/env python3
"""Checksums of a level's final layout files, to tell whether a rebuilt layout is the recorded one.

The GDS carries the time it was written in each library and structure header, so its sum is taken
with those dates set to zero."""

import argparse
import hashlib
import pathlib
import struct
import sys

FILES = ["6_final.odb", "6_final.def", "6_final.v", "6_final.spef", "6_final.gds"]
DATED_RECORDS = {0x01, 0x05}  # BGNLIB, BGNSTR


def gds_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        while True:
            header = stream.read(4)
            if not header:
                break
            if len(header) < 4:
                raise ValueError(f"{path}: truncated record header")
            length, record, data_type = struct.unpack(">HBB", header)
            if length < 4:
                raise ValueError(f"{path}: record of length {length}")
            body = stream.read(length - 4)
            if len(body) < length - 4:
                raise ValueError(f"{path}: truncated record")
            if record in DATED_RECORDS:
                body = bytes(len(body))
            digest.update(header + body)
            if record == 0x04:  # ENDLIB
                break
        else:
            raise ValueError(f"{path}: no end of library")
    return digest.hexdigest()


def file_sum(path):
    if path.suffix == ".gds":
        return gds_sum(path)
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("record", help="the file of recorded sums")
    parser.add_argument("results", help="the level's results folder")
    parser.add_argument("--run", help="the run named in a written record")
    args = parser.parse_args()
    results = pathlib.Path(args.results)

    if args.action == "write":
        lines = [f"# written by checks/layout_sums.py from run {args.run or 'unnamed'}; "
                 "the GDS sum is taken with its dates set to zero"]
        for name in FILES:
            lines.append(f"{file_sum(results / name)}  {name}")
        pathlib.Path(args.record).write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        return 0

    recorded = {}
    for line in pathlib.Path(args.record).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2 or len(fields[0]) != 64:
            print(f"layout-sums: unreadable line '{line}' in {args.record}")
            return 1
        recorded[fields[1]] = fields[0]
    if sorted(recorded) != sorted(FILES):
        print(f"layout-sums: {args.record} names {sorted(recorded)}, not {sorted(FILES)}")
        return 1

    failed = 0
    for name in FILES:
        path = results / name
        if not path.is_file():
            print(f"FAIL {path} is missing")
            failed += 1
            continue
        measured = file_sum(path)
        if measured == recorded[name]:
            print(f"ok   {path} {measured[:16]}")
        else:
            print(f"FAIL {path} {measured[:16]}, recorded {recorded[name][:16]}")
            failed += 1
    print(f"layout-sums: {len(FILES) - failed} of {len(FILES)} files as recorded in {args.record}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
