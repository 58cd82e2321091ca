#!/usr/bin/env python3
import fcntl
import hashlib
import json
import os
import subprocess
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: keep_dates.py RECORD")
    record_path = sys.argv[1]
    os.makedirs(os.path.dirname(os.path.abspath(record_path)), exist_ok=True)

    # Two makes started together take turns.
    lock = open(record_path + ".lock", "w")
    fcntl.flock(lock, fcntl.LOCK_EX)
    listing = subprocess.run(["git", "ls-files", "-z"], capture_output=True, check=True)
    tracked = [name.decode() for name in listing.stdout.split(b"\0") if name]

    record = {}
    if os.path.exists(record_path):
        with open(record_path) as handle:
            record = json.load(handle)

    kept = 0
    updated = {}
    for path in tracked:
        if not os.path.isfile(path) or os.path.islink(path):
            continue
        content = digest(path)
        stamp = os.stat(path).st_mtime_ns
        known = record.get(path)
        if known and known[0] == content:
            if known[1] != stamp:
                os.utime(path, ns=(stamp, known[1]))
                kept += 1
            updated[path] = known
        else:
            updated[path] = [content, stamp]

    with open(record_path + ".new", "w") as handle:
        json.dump(updated, handle, indent=0, sort_keys=True)
    os.replace(record_path + ".new", record_path)
    if kept:
        print(f"keep_dates: {kept} unchanged files given their recorded dates back", file=sys.stderr)


main()
