#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import struct
import sys

# GDS records whose data holds two dates (modification and access) as twelve 2-byte words
DATED_RECORDS = {0x01: "BGNLIB", 0x05: "BGNSTR"}


def def_digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


# The stream-out writes the time of the run into every library and structure header, so two
# writes of the same layout differ there alone. The digest reads every record and takes those
# dates as zero.
def gds_digest(path):
    data = path.read_bytes()
    digest = hashlib.sha256()
    offset = 0
    dated = 0
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {offset}")
        length, record = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record of {length} bytes at byte {offset} does not fit")
        body = data[offset:offset + length]
        if record in DATED_RECORDS:
            if length != 28:
                raise ValueError(f"{path}: {DATED_RECORDS[record]} of {length} bytes at byte {offset}, expected 28")
            body = body[:4] + bytes(24)
            dated += 1
        digest.update(body)
        offset += length
        if record == 0x04:
            ended = True
            break
    if not ended:
        raise ValueError(f"{path}: no ENDLIB record")
    if dated == 0:
        raise ValueError(f"{path}: no BGNLIB or BGNSTR record")
    # padding after ENDLIB must be zeros
    if any(data[offset:]):
        raise ValueError(f"{path}: data after ENDLIB")
    return digest.hexdigest()


def digest_of(path):
    if path.suffix == ".def":
        return "sha256", def_digest(path)
    if path.suffix == ".gds":
        return "sha256-undated", gds_digest(path)
    raise ValueError(f"{path}: neither .def nor .gds")


def read_reference(path):
    entries = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 3:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        entries[words[0]] = (words[1], words[2])
    if not entries:
        raise ValueError(f"{path}: no entries")
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layouts", nargs="+", metavar="NAME=FILE")
    parser.add_argument("--write", type=pathlib.Path)
    parser.add_argument("--source", default="")
    parser.add_argument("--against", type=pathlib.Path)
    parser.add_argument("--changed", action="append", default=[], metavar="NAME=REASON",
                        help="a layout that must differ from the reference, with the reason")
    parser.add_argument("--new", action="append", default=[], metavar="NAME=REASON",
                        help="a layout that the reference does not hold, with the reason")
    args = parser.parse_args()
    changed = dict(item.split("=", 1) for item in args.changed)
    new = dict(item.split("=", 1) for item in args.new)

    lines = []
    found = {}
    try:
        for item in args.layouts:
            name, _, file = item.partition("=")
            if not file:
                raise ValueError(f"'{item}' is not NAME=FILE")
            path = pathlib.Path(file)
            if not path.is_file():
                raise ValueError(f"{path}: missing")
            found[name] = digest_of(path)
            lines.append(f"{name} {found[name][0]} {found[name][1]}")
        reference = read_reference(args.against) if args.against else None
    except (OSError, ValueError) as error:
        print(f"FAIL layout_digest: {error}")
        return 1

    if args.write:
        head = ["# Digests of the layouts, written by scripts/checks/layout_digest.py"]
        if args.source:
            head.append(f"# from {args.source}")
        args.write.write_text("\n".join(head + lines) + "\n")

    if reference is None:
        print("\n".join(lines))
        return 0

    failures = 0
    for name in sorted(set(reference) | set(found)):
        if name not in found:
            print(f"FAIL layout_digest: {name} is in {args.against} but was not given")
            failures += 1
        elif name in new and name in reference:
            print(f"FAIL layout_digest: {name} is listed as new ({new[name]}) but has an entry in {args.against}")
            failures += 1
        elif name in new:
            print(f"PASS layout_digest: {name} new ({new[name]}): {found[name][0]} {found[name][1]}")
        elif name not in reference:
            print(f"FAIL layout_digest: {name} has no entry in {args.against}")
            failures += 1
        elif name in changed and found[name] != reference[name]:
            print(f"PASS layout_digest: {name} changed ({changed[name]}): {found[name][0]} {found[name][1]}, "
                  f"was {reference[name][1]}")
        elif name in changed:
            print(f"FAIL layout_digest: {name} is listed as changed ({changed[name]}) but equals {args.against}")
            failures += 1
        elif found[name] != reference[name]:
            print(f"FAIL layout_digest: {name} {found[name][0]} {found[name][1]}, expected {reference[name][1]}")
            failures += 1
        else:
            print(f"PASS layout_digest: {name} {found[name][0]} {found[name][1]}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
