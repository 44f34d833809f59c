#!/usr/bin/env python3
# ==============================================================================
# gds_equal.py: compare two GDS files apart from their time stamps
# ==============================================================================

import sys

# Library and structure headers carry the write time
STAMPED = {0x0102, 0x0502}


def records(path):
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: truncated record at byte {offset}")
        length = int.from_bytes(data[offset:offset + 2], "big")
        kind = int.from_bytes(data[offset + 2:offset + 4], "big")
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        body = data[offset + 4:offset + length]
        yield kind, (b"" if kind in STAMPED else body)
        offset += length


def main():
    if len(sys.argv) != 3:
        print("usage: gds_equal.py FIRST.gds SECOND.gds")
        return 2
    first, second = sys.argv[1:]
    count = 0
    try:
        pairs = zip(records(first), records(second), strict=True)
        for count, (left, right) in enumerate(pairs, 1):
            if left != right:
                print(f"gds_equal: FAIL, record {count} differs ({left[0]:04x} against {right[0]:04x})")
                return 1
    except (OSError, ValueError) as error:
        print(f"gds_equal: FAIL, {error}")
        return 1
    print(f"gds_equal: PASS, {count} records equal apart from time stamps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
