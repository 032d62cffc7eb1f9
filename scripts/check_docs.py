#!/usr/bin/env python3
# ============================================================================
# check_docs.py
# reStructuredText documents parse without warnings
# ============================================================================

import io
import sys
from pathlib import Path

import docutils.core


def problems(path):
    stream = io.StringIO()
    docutils.core.publish_doctree(
        path.read_text(),
        source_path=str(path),
        settings_overrides={"warning_stream": stream, "report_level": 2, "halt_level": 5},
    )
    return stream.getvalue().strip()


def main(arguments):
    paths = [Path(argument) for argument in arguments]
    failed = 0
    for path in paths:
        text = problems(path)
        if text:
            failed += 1
            print(text)
    print(f"docs: {len(paths) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
