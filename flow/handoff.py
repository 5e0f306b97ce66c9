#!/usr/bin/env python3
"""Hand-off collection"""

import argparse
import csv
import hashlib
import io
import json
import shutil
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, required=True, help="build folder that holds the layouts")
    parser.add_argument("--root", type=Path, required=True, help="checkout that holds the committed files")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--level", nargs="+", action="append", required=True,
                        metavar="LEVEL ENTRY", help="a level, then entries DESTINATION=SOURCE=TARGET")
    parser.add_argument("--signoff-csv", type=Path, required=True)
    args = parser.parse_args()

    # Resolve every entry first, so that nothing is copied when a file is missing
    copies = []
    missing = []
    for level, *entries in args.level:
        for entry in entries:
            parts = entry.split("=")
            if len(parts) != 3:
                print(f"handoff: FAIL entry {entry} is not DESTINATION=SOURCE=TARGET")
                return 1
            destination, source, target = parts
            if source.startswith("build/"):
                path = args.build / source[len("build/"):]
            else:
                path = args.root / source
            if not path.is_file() or path.stat().st_size == 0:
                missing.append(f"{level}/{destination} ({path}, made by {target})")
            copies.append((level, destination, path, target))
    if missing:
        for item in missing:
            print(f"handoff: FAIL missing {item}")
        print(f"handoff: FAIL {len(missing)} of {len(copies)} files missing, nothing copied")
        return 1

    # Replace only an earlier hand-off, never another folder
    if args.out.exists():
        if any(args.out.iterdir()) and not (args.out / "MANIFEST.tsv").is_file():
            print(f"handoff: FAIL {args.out} holds files but no MANIFEST.tsv, so it is no earlier hand-off")
            return 1
        shutil.rmtree(args.out)
    rows = []
    for level, destination, path, target in copies:
        copy = args.out / level / destination
        copy.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(path, copy)
        rows.append((f"{level}/{destination}", copy.stat().st_size, sha256(copy), target))
        print(f"handoff: {level}/{destination} from {path}", flush=True)

    # The layouts and views that each sign-off run judged must be the copies
    judged = {".gds", ".def", ".lef", ".lib", ".sdc"}
    for level in sorted({level for level, *_ in copies}):
        report = args.out / level / "reports" / "signoff.json"
        if not report.is_file():
            continue
        run = json.loads(report.read_text())
        digests = {}
        for row in rows:
            digests.setdefault(Path(row[0]).name, set()).add(row[2])
        compared = 0
        for source, digest in sorted(run.get("inputs", {}).items()):
            if Path(source).suffix not in judged:
                continue
            compared += 1
            if digest not in digests.get(Path(source).name, set()):
                print(f"handoff: FAIL {source}, which the sign-off run of {level} judged, differs from its copy")
                shutil.rmtree(args.out)
                return 1
        if compared == 0:
            print(f"handoff: FAIL the sign-off report of {level} names no layout or view")
            shutil.rmtree(args.out)
            return 1
        print(f"handoff: sign-off of {level}: {run.get('verdict')}, its {compared} layout, view and "
              f"constraint files equal the copies")

    # Sign-off figures of each level, from the committed table
    with open(args.root / args.signoff_csv, newline="") as stream:
        table = list(csv.reader(stream))
    header, body = table[0], table[1:]
    for level in sorted({level for level, *_ in copies}):
        selected = [row for row in body if row and row[0] == level]
        if not selected:
            print(f"handoff: FAIL no {level} rows in {args.signoff_csv}")
            return 1
        text = io.StringIO()
        csv.writer(text, lineterminator="\n").writerows([header] + selected)
        copy = args.out / level / "runs" / args.signoff_csv.name
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(text.getvalue())
        rows.append((f"{level}/runs/{args.signoff_csv.name}", copy.stat().st_size, sha256(copy),
                     f"committed ({len(selected)} rows of {args.signoff_csv})"))

    manifest = args.out / "MANIFEST.tsv"
    with open(manifest, "w") as stream:
        stream.write("file\tbytes\tsha256\tmade by\n")
        for row in rows:
            stream.write("\t".join(str(value) for value in row) + "\n")
    print(f"handoff: {len(rows)} files, manifest {manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
