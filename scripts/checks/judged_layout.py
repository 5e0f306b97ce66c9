#!/usr/bin/env python3
"""Check that a whole sign-off run judged the files that the build holds now.

Checks that read a sign-off run's netlist and extraction in place of the
build's own (flat timing) call this first: each named file must be among the
run's inputs with the digest of the file as built. A missing report, a file
that the run did not read, or another digest fails.
"""
import argparse
import hashlib
import json
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--label", required=True, help="prefix of every line printed")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("files", nargs="+", help="files as the run names them, from the project's root")
    args = parser.parse_args()
    try:
        with open(args.report) as handle:
            inputs = json.load(handle)["inputs"]
    except (OSError, ValueError, KeyError) as error:
        print(f"{args.label}: FAIL cannot read the inputs of the sign-off run {args.report}: {error}")
        return 1
    failures = 0
    for path in args.files:
        if path not in inputs:
            print(f"{args.label}: FAIL the sign-off run {args.report} did not read {path}")
            failures += 1
            continue
        try:
            built = sha256(path)
        except OSError as error:
            print(f"{args.label}: FAIL cannot read {path}: {error}")
            failures += 1
            continue
        if built != inputs[path]:
            print(f"{args.label}: FAIL the sign-off run {args.report} judged another {path} "
                  f"({inputs[path][:12]}, built {built[:12]}); run it again on this layout")
            failures += 1
        else:
            print(f"{args.label}: the sign-off run judged {path} as built ({built[:12]})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
