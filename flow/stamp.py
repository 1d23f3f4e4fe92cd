#!/usr/bin/env python3
import hashlib
import pathlib
import sys

# Writes the SHA-256 of the named files and settings to the stamp only when it changes, so that a
# stage that depends on the stamp runs again on a change of content and never on a change of date.
stamp = pathlib.Path(sys.argv[1])
digest = hashlib.sha256()
for item in sys.argv[2:]:
    path = pathlib.Path(item)
    if path.is_file():
        digest.update(item.encode() + b"\0" + hashlib.sha256(path.read_bytes()).digest())
    elif item.startswith("--"):
        digest.update(item.encode() + b"\0")
    else:
        sys.exit(f"stamp: input {item} is missing")
value = digest.hexdigest() + "\n"
if not stamp.exists() or stamp.read_text() != value:
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value)
