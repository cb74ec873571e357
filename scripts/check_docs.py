#!/usr/bin/env python3
# Documentation build check

import argparse
import io
import sys
from pathlib import Path

try:
    import docutils.core
    import docutils.utils
except ImportError:
    print("docs: FAIL, the docutils module is missing (Debian package python3-docutils)")
    sys.exit(2)

FOLDERS = ("doc", "runs", "eco", "tests", "tools")


def build(path):
    """Build one document to HTML in memory and return its messages at warning level or above."""
    messages = io.StringIO()
    settings = {
        "report_level": 2,
        "halt_level": 5,
        "warning_stream": messages,
        "output_encoding": "unicode",
        "_disable_config": True,
    }
    try:
        docutils.core.publish_string(
            path.read_text(encoding="utf-8"),
            source_path=str(path),
            writer_name="html",
            settings_overrides=settings,
        )
    except (docutils.utils.SystemMessage, OSError, UnicodeDecodeError) as error:
        return [str(error)]
    return [line for line in messages.getvalue().splitlines() if line.strip()]


def main():
    parser = argparse.ArgumentParser(description="Build every reStructuredText document and fail on any warning")
    parser.add_argument("files", nargs="*", help="documents to build, by default README.rst and every .rst below " + ", ".join(FOLDERS))
    args = parser.parse_args()

    if args.files:
        paths = [Path(name) for name in args.files]
    else:
        paths = [Path("README.rst")]
        for folder in FOLDERS:
            paths += sorted(Path(folder).rglob("*.rst"))

    failed = 0
    for path in paths:
        if not path.exists():
            print(f"docs: FAIL {path} is missing")
            failed += 1
            continue
        messages = build(path)
        if messages:
            failed += 1
            print(f"docs: FAIL {path}")
            for message in messages:
                print(f"    {message}")
    print(f"docs: {len(paths) - failed} of {len(paths)} documents built without a warning")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
