#!/usr/bin/env python3
# ==============================================================================
# stamp.py  Content stamps of the flow stages
# ==============================================================================

"""Usage: stamp.py fresh|write STAMP OUTPUT [--value TEXT] INPUT...

fresh exits 0 when OUTPUT exists and STAMP records the digests of the inputs
as they are now, and 1 otherwise. write records the digests that fresh found,
so that an input edited while the stage runs makes it stale again. A stamp
lists the digest of every input, so that the stamp of one stage is an input of
the next and a change anywhere upstream reaches every later stage. File dates
are never read.
"""

import hashlib
import os
import sys


def name(path):
    """The path from the project's root, so that a checkout may move; outside it, the absolute path."""
    root = os.path.abspath(os.environ.get("FLOW_ROOT", "."))
    path = os.path.abspath(path)
    return os.path.relpath(path, root) if path.startswith(root + os.sep) else path


def digests(arguments):
    lines = []
    values = iter(arguments)
    for argument in values:
        if argument == "--value":
            text = next(values, "")
            lines.append(f"{hashlib.sha256(text.encode()).hexdigest()}  value {text}")
            continue
        if not os.path.isfile(argument):
            sys.exit(f"stamp: input {argument} does not exist")
        with open(argument, "rb") as file:
            digest = hashlib.file_digest(file, "sha256").hexdigest()
        lines.append(f"{digest}  {name(argument)}")
    return "".join(line + "\n" for line in lines)


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in ("fresh", "write"):
        sys.exit(__doc__)
    action, stamp, output, inputs = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    pending = stamp + ".pending"

    if action == "write":
        if not os.path.exists(pending):
            with open(pending, "w") as file:
                file.write(digests(inputs))
        os.replace(pending, stamp)
        return 0

    text = digests(inputs)
    os.makedirs(os.path.dirname(os.path.abspath(pending)), exist_ok=True)
    recorded = ""
    if os.path.exists(stamp):
        with open(stamp) as file:
            recorded = file.read()
    if recorded == text and os.path.exists(output):
        return 0
    with open(pending, "w") as file:
        file.write(text)
    if recorded:
        changed = sorted(set(text.splitlines()) ^ set(recorded.splitlines()))
        names = sorted({line.split("  ", 1)[1] for line in changed}) or [f"{os.path.basename(output)} missing"]
        print(f"stamp: {os.path.basename(output)} is stale, changed: {' '.join(names)}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
