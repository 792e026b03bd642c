#!/usr/bin/env python3
import hashlib
import json
import os
import subprocess
import sys

# make decides by dates, and a new checkout dates every file anew. A tracked file whose content is unchanged gets
# back the date at which that content was first seen, so a stage reruns only when an input's content changed.
record_path = os.path.join("build", "source_dates.json")

try:
    listing = subprocess.run(["git", "ls-files", "-z"], capture_output=True, check=True).stdout
except (OSError, subprocess.CalledProcessError):
    sys.exit(0)

try:
    with open(record_path) as record_file:
        record = json.load(record_file)
except (OSError, ValueError):
    record = {}

for name in listing.decode().split("\0"):
    if not name or not os.path.isfile(name) or os.path.islink(name):
        continue
    with open(name, "rb") as source:
        digest = hashlib.sha256(source.read()).hexdigest()
    known = record.get(name)
    if known and known[0] == digest:
        os.utime(name, (known[1], known[1]))
    else:
        record[name] = [digest, os.stat(name).st_mtime]

os.makedirs(os.path.dirname(record_path), exist_ok=True)
with open(record_path + ".new", "w") as record_file:
    json.dump(record, record_file)
os.replace(record_path + ".new", record_path)
