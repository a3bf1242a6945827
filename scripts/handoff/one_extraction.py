#!/usr/bin/env python3
import argparse
import hashlib
import itertools
import pathlib
import shutil
import sys

CORNERS = ("SS", "TT", "FF")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def first_difference(path, other):
    """The first line at which two files differ, counted from 1."""
    with open(path, "rb") as mine, open(other, "rb") as theirs:
        for number, (left, right) in enumerate(itertools.zip_longest(mine, theirs), 1):
            if left != right:
                return number
    return None


def compare(folder, corners=CORNERS):
    """Problems that keep the run's SPEF files from being one extraction, and the digest they share."""
    files = [folder / f"{corner}.spef" for corner in corners]
    missing = [f"{path} is missing" for path in files if not path.is_file()]
    if missing:
        return missing, None
    digests = [sha256(path) for path in files]
    problems = []
    for path, digest in zip(files[1:], digests[1:]):
        if digest != digests[0]:
            line = first_difference(files[0], path)
            problems.append(f"{path} differs from {files[0].name} from line {line} on, so it is an extraction "
                            f"of its own and {files[0].name} cannot stand for {path.stem}")
    return problems, digests[0]


def main():
    parser = argparse.ArgumentParser(description="hands over a sign-off run's SPEF as one file for every corner, "
                                     "if the run's corner files are one extraction")
    parser.add_argument("--run", required=True, type=pathlib.Path, help="the run's parasitics folder")
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--out", type=pathlib.Path)
    args = parser.parse_args()

    corners = args.corners.split(",")
    problems, digest = compare(args.run, corners)
    if problems:
        for problem in problems:
            print(f"FAIL one_extraction: {problem}")
        if args.out:
            args.out.unlink(missing_ok=True)
        return 1
    names = ", ".join(f"{corner}.spef" for corner in corners)
    print(f"PASS one_extraction: {names} of {args.run} are one file (sha256 {digest})")
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(args.run / f"{corners[0]}.spef", args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
