#!/usr/bin/env python3
import argparse
import hashlib
import sys

# record types whose bodies are dates: BGNLIB and BGNSTR
DATED = (b"\x01\x02", b"\x05\x02")


class CannotJudge(Exception):
    pass


def digest(path):
    """SHA-256 of a GDS stream with the dates of the library and its cells zeroed, and the count of records read."""
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    position, records = 0, 0
    while position < len(data):
        size = int.from_bytes(data[position:position + 2], "big")
        if size < 4 or position + size > len(data):
            raise CannotJudge(f"{path}: record of {size} bytes at byte {position}")
        body = data[position:position + size]
        if body[2:4] in DATED:
            body = body[:4] + bytes(size - 4)
        sha.update(body)
        position += size
        records += 1
        if body[2:4] == b"\x04\x00":
            break
    else:
        raise CannotJudge(f"{path}: no end of library")
    return sha.hexdigest(), records


def main():
    parser = argparse.ArgumentParser(description="digest of GDS files without their dates, to show two streams equal")
    parser.add_argument("gds", nargs="+")
    args = parser.parse_args()
    try:
        results = [(path, *digest(path)) for path in args.gds]
    except (CannotJudge, OSError) as error:
        print(f"gds_digest: cannot judge: {error}")
        return 2
    for path, sha, records in results:
        print(f"{sha}  {path} ({records} records)")
    if len({sha for _, sha, _ in results}) > 1:
        print("gds_digest: the streams differ")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
