#!/usr/bin/env python3
# Source dates by content

import hashlib
import json
import os
import subprocess
import sys


def tracked_files():
    listing = subprocess.run(["git", "ls-files", "-z"], check=True, capture_output=True).stdout
    return [name for name in listing.decode().split("\0") if name and os.path.isfile(name)]


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def main():
    record_path = sys.argv[1] if len(sys.argv) > 1 else "build/content_times.json"
    record = {}
    if os.path.exists(record_path):
        with open(record_path) as handle:
            record = json.load(handle)

    restored = 0
    changed = 0
    for path in tracked_files():
        content = digest(path)
        stamp = os.stat(path).st_mtime
        known = record.get(path)

        # Set an unchanged file back to its recorded date, so that a checkout or a save without
        # a change does not redo the stages behind it.
        if known and known["sha256"] == content:
            if stamp != known["mtime"]:
                os.utime(path, (known["mtime"], known["mtime"]))
                restored += 1
            continue
        record[path] = {"sha256": content, "mtime": stamp}
        changed += 1

    os.makedirs(os.path.dirname(record_path) or ".", exist_ok=True)
    partial = f"{record_path}.{os.getpid()}.partial"
    with open(partial, "w") as handle:
        json.dump(record, handle, indent=0, sort_keys=True)
    os.replace(partial, record_path)
    print(f"content dates: {changed} files new or changed, {restored} set back to their content's date")


if __name__ == "__main__":
    main()
