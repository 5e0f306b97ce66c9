#!/usr/bin/env python3
"""Parse every reStructuredText file of the given folders with docutils.

A file fails on any message of level WARNING or above (a malformed table, a
broken title, an unknown target). A missing folder, a folder without
reStructuredText, an unreadable file or a missing docutils package fails the
check as well."""

import argparse
import io
import sys
from pathlib import Path


def parse(path):
    import docutils.core
    import docutils.utils

    stream = io.StringIO()
    settings = {
        "report_level": docutils.utils.Reporter.WARNING_LEVEL,
        "halt_level": docutils.utils.Reporter.SEVERE_LEVEL + 1,
        "warning_stream": stream,
        "file_insertion_enabled": False,
        "raw_enabled": False,
        "input_encoding": "utf-8",
    }
    tree = docutils.core.publish_doctree(path.read_text(encoding="utf-8"), source_path=str(path),
                                         settings_overrides=settings)
    messages = [node for node in tree.traverse()
                if node.tagname == "system_message" and node["level"] >= docutils.utils.Reporter.WARNING_LEVEL]
    text = stream.getvalue().strip()
    return messages, text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", type=Path, nargs="+")
    args = parser.parse_args()
    try:
        import docutils  # noqa: F401
    except ImportError:
        print("rst parse: FAIL the docutils package is not installed")
        return 1

    failed = 0
    files = []
    for folder in args.folders:
        if not folder.is_dir():
            print(f"rst parse: FAIL no folder {folder}")
            return 1
        found = sorted(folder.rglob("*.rst"))
        if not found:
            print(f"rst parse: FAIL no reStructuredText in {folder}")
            return 1
        files += found
    for path in files:
        try:
            messages, text = parse(path)
        except Exception as error:  # a crash of the parser is a failure, never a pass
            print(f"rst parse: FAIL {path}: {type(error).__name__}: {error}")
            failed += 1
            continue
        if messages or text:
            failed += 1
            print(f"rst parse: FAIL {path}: {max(len(messages), 1)} message(s)")
            for line in text.splitlines()[:20]:
                print(f"  {line}")
        else:
            print(f"rst parse: pass {path}")
    print(f"rst parse: {len(files)} files, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
