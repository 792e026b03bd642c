#!/usr/bin/env python3
import argparse
import os
import shutil
import sys

parser = argparse.ArgumentParser(description="Collect the hand-off views and list them with their sizes.")
parser.add_argument("--out", required=True, help="hand-off folder")
parser.add_argument("--copy", nargs="*", default=[], metavar="SOURCE=NAME",
                    help="a built file and its name under the hand-off folder")
parser.add_argument("--written", nargs="*", default=[], metavar="NAME",
                    help="a file already written into the hand-off folder")
parser.add_argument("--signed", nargs="*", default=[], metavar="LEVEL=FOLDER",
                    help="a level and the output folder of its sign-off run")
args = parser.parse_args()

# A built file that is newer than the level's sign-off run was not judged by it. Sign-off writes
# its netlist first, so that file dates the start of the run.
runs = dict(pair.split("=", 1) for pair in args.signed)

# COPIES
# A copy is renewed whenever its source differs in size or date. A hand-off file whose source is
# gone is removed, so that an old view is never handed over beside new ones.
names = []
late = {}
for pair in args.copy:
    source, name = pair.split("=", 1)
    target = os.path.join(args.out, name)
    names.append(name)
    level = name.split("/")[0]
    if level in runs and os.path.isfile(source) and not source.startswith(runs[level] + "/"):
        start = os.path.join(runs[level], "layout", "final.v")
        if not os.path.isfile(start) or os.path.getmtime(source) > os.path.getmtime(start):
            late[name] = source
    if not os.path.isfile(source):
        if os.path.lexists(target):
            os.remove(target)
        continue
    os.makedirs(os.path.dirname(target), exist_ok=True)
    if os.path.isfile(target):
        have, want = os.stat(target), os.stat(source)
        if have.st_size == want.st_size and int(have.st_mtime) == int(want.st_mtime):
            continue
    shutil.copy2(source, target + ".part")
    os.replace(target + ".part", target)
names += args.written

# LIST
faults = 0
for name in names:
    path = os.path.join(args.out, name)
    if not os.path.isfile(path):
        print(f"{'missing':>14}  {name}")
        faults += 1
    elif os.path.getsize(path) == 0:
        print(f"{'empty':>14}  {name}")
        faults += 1
    elif name in late:
        print(f"{'not signed off':>14}  {name} ({late[name]} is newer than its level's sign-off run)")
        faults += 1
    else:
        print(f"{os.path.getsize(path):>14,}  {name}")

if faults:
    print(f"handoff: {faults} of {len(names)} files missing, empty or not signed off in {args.out}")
    sys.exit(1)
print(f"handoff: {len(names)} files in {args.out}")
