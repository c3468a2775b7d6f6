#!/usr/bin/env python3
"""Compare two GDSII files record by record, with the dates of the library and of each structure masked.

A rebuild writes its own creation and modification dates into BGNLIB and BGNSTR, so its GDS differs in those bytes
from the record's even when the layout is the same. Every other record must be equal, byte for byte. Prints the
record count and the first record that differs; exits 0 when equal, 1 when not, 2 on a file that can't be read or
ends inside a record.

  compare_gds.py A.gds B.gds
"""
import mmap
import sys

DATED = {0x01, 0x05}  # BGNLIB, BGNSTR: twelve 2-byte date fields


def records(path):
    try:
        handle = open(path, "rb")
    except OSError as error:
        print(f"compare_gds: {path}: {error}", file=sys.stderr)
        sys.exit(2)
    with handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
        offset = 0
        size = len(data)
        while offset < size:
            if offset + 4 > size:
                print(f"compare_gds: {path}: ends inside a record header at byte {offset}", file=sys.stderr)
                sys.exit(2)
            length = int.from_bytes(data[offset:offset + 2], "big")
            kind = data[offset + 2]
            if length < 4 or offset + length > size:
                if length == 0 and not any(data[offset:]):
                    return  # zero padding after ENDLIB
                print(f"compare_gds: {path}: bad record length {length} at byte {offset}", file=sys.stderr)
                sys.exit(2)
            body = data[offset + 4:offset + length] if kind not in DATED else b"dates"
            yield offset, kind, data[offset + 3], body
            offset += length


def main():
    if len(sys.argv) != 3:
        print(__doc__, file=sys.stderr)
        sys.exit(2)
    count = 0
    dated = 0
    first, second = records(sys.argv[1]), records(sys.argv[2])
    while True:
        a = next(first, None)
        b = next(second, None)
        if a is None and b is None:
            break
        if a is None or b is None or a[1:] != b[1:]:
            where = f"record {count}" + (f" at bytes {a[0]} and {b[0]}" if a and b else " (one file ends)")
            print(f"compare_gds: {count} records equal, then {where} differs")
            print("compare_gds: DIFFERENT")
            sys.exit(1)
        count += 1
        dated += a[1] in DATED
    print(f"compare_gds: {count} records equal, {dated} of them dated (dates not compared)")
    print("compare_gds: EQUAL")


if __name__ == "__main__":
    main()
