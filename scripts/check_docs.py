#!/usr/bin/env python3
# ============================================================================
# check_docs.py  Parse every reStructuredText document strictly
# ============================================================================
"""Fails on the first warning that docutils raises in any file given."""

import sys

import docutils.core
import docutils.utils

failed = 0
for path in sys.argv[1:]:
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    try:
        docutils.core.publish_doctree(
            text,
            source_path=path,
            settings_overrides={"halt_level": 2, "report_level": 2},
        )
        print(f"{path}: ok")
    except docutils.utils.SystemMessage as error:
        print(f"{path}: {error}")
        failed += 1

if not sys.argv[1:]:
    print("no document given")
    failed = 1

sys.exit(1 if failed else 0)
