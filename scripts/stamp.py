#!/usr/bin/env python3
"""Rewrite a stage's stamp only when the content of its inputs changes.

usage: stamp.py STAMP INPUT... [-- NAME=VALUE...]

Make compares the stamp's date with the stage output, so a stage reruns only
when a file it reads or a setting it takes has new content.
"""
import hashlib
import os
import sys

stamp, arguments = sys.argv[1], sys.argv[2:]
files, values = arguments, []
if "--" in arguments:
    split = arguments.index("--")
    files, values = arguments[:split], arguments[split + 1:]

digest = hashlib.sha256()
for path in files:
    digest.update(path.encode() + b"\0")
    with open(path, "rb") as handle:
        digest.update(hashlib.sha256(handle.read()).digest())
for value in values:
    digest.update(value.encode() + b"\0")
text = digest.hexdigest() + "\n"

old = None
if os.path.exists(stamp):
    with open(stamp) as handle:
        old = handle.read()
if old != text:
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(text)
