#!/usr/bin/env python3
# Hand-off views and manifest of one level

import argparse
import csv
import hashlib
import json
import shutil
import sys
from pathlib import Path

MODES = ("func", "shift", "bist")
CORNERS = ("slow", "typical", "fast")


class Missing(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def judged_inputs(reports):
    """Hashes of every input that the named sign-off runs read, by path."""
    inputs = {}
    for run, path in reports:
        try:
            report = json.loads(Path(path).read_text())
        except (OSError, ValueError) as error:
            raise Missing(f"sign-off report of run {run} ({path}) is unreadable: {error}")
        for name, digest in report.get("inputs", {}).items():
            inputs.setdefault(name, []).append((run, digest))
    return inputs


def views(level, build, constraints):
    """Each hand-off file with the built file that it copies; SDC files are written instead."""
    level_build = build / level
    files = [(f"{level}.gds", level_build / "views" / f"{level}.gds"),
             (f"{level}.lef", level_build / "views" / f"{level}.lef")]
    files += [(f"{level}_{corner}.lib", level_build / "views" / f"{level}_{corner}.lib") for corner in CORNERS]
    files += [(f"{level}.v", level_build / "final.v"),
              (f"{level}.spef", level_build / "results" / "6_final.spef")]
    files += [(f"{level}_{mode}.sdc", constraints / f"{level}.sdc") for mode in MODES]
    return files


def mode_sdc(level, mode, source):
    """The level's constraints with the mode set, as sign-off reads them for that mode."""
    header = (f"# {level} constraints in mode {mode}\n"
              f"# Taken from constraints/{source.name} with timing_mode set, as sign-off times this mode.\n"
              f"set ::timing_mode {mode}\n\n")
    return header + source.read_text()


def main():
    parser = argparse.ArgumentParser(description="Collect one level's hand-off views and write their manifest")
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", required=True, help="build folder with a folder for each level")
    parser.add_argument("--constraints", required=True, help="folder of the levels' SDC files")
    parser.add_argument("--out", required=True, help="hand-off folder of the level")
    parser.add_argument("--run", required=True, help="run that made the views")
    parser.add_argument("--commit", required=True, help="commit that the run was made from")
    parser.add_argument("--table", action="append", default=[], help="further file to hand off as it is")
    parser.add_argument("--judged", action="append", default=[], metavar="RUN=REPORT",
                        help="sign-off run and its report.json; a view that run read must have the same bytes")
    args = parser.parse_args()

    build = Path(args.build)
    out = Path(args.out)
    print(f"handoff: {args.level} from run {args.run}, commit {args.commit}")

    # Check that every view is there before anything is copied
    files = views(args.level, build, Path(args.constraints)) + [(Path(table).name, Path(table)) for table in args.table]
    missing = [str(source) for _, source in files if not source.is_file()]
    try:
        if missing:
            raise Missing(f"{len(missing)} views missing: {', '.join(missing)}")
        reports = [item.split("=", 1) for item in args.judged]
        if any(len(item) != 2 for item in reports):
            raise Missing(f"--judged takes RUN=REPORT, not {' '.join(args.judged)}")
        judged = judged_inputs(reports)
    except Missing as error:
        print(f"handoff: FAIL {args.level}: {error}")
        return 1

    # Copy the views and write each mode's constraints
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    rows = []
    failures = []
    for name, source in files:
        target = out / name
        if name.endswith(".sdc"):
            target.write_text(mode_sdc(args.level, name[len(args.level) + 1:-4], source))
        else:
            shutil.copyfile(source, target)
        digest = sha256(target)

        # Hold the copy to the bytes that sign-off read, where a run read the same file
        # The constraints count by their source, because the header sets the mode that the run set.
        location = source.absolute().as_posix()
        compared = sha256(source) if name.endswith(".sdc") else digest
        readers = set()
        for path, entries in judged.items():
            for run, expected in entries:
                if expected == compared:
                    readers.add(run)
                elif location.endswith("/" + path):
                    failures.append(f"{name} differs from {path} as sign-off run {run} read it")
        rows.append({"file": name, "bytes": target.stat().st_size, "sha256": digest, "run": args.run,
                     "commit": args.commit, "source": source.as_posix(),
                     "read_by_signoff": " ".join(sorted(readers)) or "-"})
        print(f"  {name:32} {digest[:16]}  {'read by sign-off run ' + ', '.join(sorted(readers)) if readers else ''}")

    # Write the manifest
    with open(out / "MANIFEST.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]), lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"handoff: wrote {len(rows)} files and {out / 'MANIFEST.csv'}")

    if failures:
        print(f"handoff: FAIL {args.level}: {'; '.join(failures)}")
        return 1
    print(f"handoff: {args.level} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
