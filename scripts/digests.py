#!/usr/bin/env python3
# Input digests of the own checks

import argparse
import hashlib
import sys
from pathlib import Path

SHORT = 16


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def print_digests(paths, quiet=False):
    """Print the short SHA-256 of each file once, or 'missing', and return the full digests by path."""
    digests = {}
    for path in paths:
        path = str(path)
        if path in digests:
            continue
        digests[path] = sha256(path) if Path(path).is_file() else None
        shown = digests[path][:SHORT] if digests[path] else "missing"
        if not quiet:
            print(f"sha256 {shown:{SHORT}}  {path}")
    sys.stdout.flush()
    return digests


def read_digests(path):
    """Full digests by resolved path from a record that print_digests' command line wrote."""
    record = {}
    for line in Path(path).read_text().splitlines():
        digest, _, name = line.partition("  ")
        record[str(Path(name).resolve())] = digest
    return record


def main():
    parser = argparse.ArgumentParser(description="Print the SHA-256 of a check's input files")
    parser.add_argument("--record", help="file to write the full digests to, one 'digest  path' line a file")
    parser.add_argument("--quiet", action="store_true", help="print nothing, for a check that prints its own")
    parser.add_argument("paths", nargs="+")
    args = parser.parse_args()
    digests = print_digests(args.paths, args.quiet)
    if args.record:
        Path(args.record).write_text("".join(f"{digest or 'missing'}  {path}\n" for path, digest in digests.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
