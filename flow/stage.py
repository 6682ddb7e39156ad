#!/usr/bin/env python3
"""Flow stage runner"""

import argparse
import hashlib
import pathlib
import subprocess
import sys


def digest(inputs, settings):
    total = hashlib.sha256()
    for name in sorted(inputs):
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stage: input {name} is missing")
        total.update(name.encode() + b"\0" + hashlib.sha256(path.read_bytes()).digest())
    for setting in settings:
        total.update(b"setting\0" + setting.encode())
    return total.hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("--name", required=True)
parser.add_argument("--stamp", required=True)
parser.add_argument("--inputs", nargs="*", default=[])
parser.add_argument("--settings", nargs="*", default=[])
parser.add_argument("--outputs", nargs="*", default=[])
parser.add_argument("command", nargs=argparse.REMAINDER)
args = parser.parse_args()

stamp = pathlib.Path(args.stamp)
wanted = digest(args.inputs, args.settings)
missing = [name for name in args.outputs if not pathlib.Path(name).is_file()]

# Skip a stage whose inputs' content is unchanged
if stamp.is_file() and stamp.read_text().strip() == wanted and not missing:
    print(f"stage {args.name}: inputs unchanged, keeping {' '.join(args.outputs)}")
    sys.exit(0)

print(f"stage {args.name}: running", flush=True)
command = args.command[1:] if args.command[:1] == ["--"] else args.command
result = subprocess.run(command)
if result.returncode != 0:
    print(f"stage {args.name}: FAILED (exit {result.returncode})", flush=True)
    sys.exit(result.returncode)
missing = [name for name in args.outputs if not pathlib.Path(name).is_file()]
if missing:
    sys.exit(f"stage {args.name}: FAILED, no {' '.join(missing)}")

# Record the inputs' digest only after success
stamp.parent.mkdir(parents=True, exist_ok=True)
stamp.write_text(wanted + "\n")
print(f"stage {args.name}: done", flush=True)
