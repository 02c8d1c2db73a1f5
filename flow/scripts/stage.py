#!/usr/bin/env python3
"""Run one flow stage, again only when the content of its inputs has changed."""
import argparse
import hashlib
import os
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("stage")
parser.add_argument("--build", required=True)
parser.add_argument("--inputs", nargs="*", default=[])
parser.add_argument("--prefixes", nargs="*", default=[])
parser.add_argument("--variables", nargs="*", default=[])
parser.add_argument("--outputs", nargs="*", default=[])
split = sys.argv.index("--")
args = parser.parse_args(sys.argv[1:split])
command = sys.argv[split + 1:]

# input digest
digest = hashlib.sha256()
digest.update(" ".join(command).encode())
for path in sorted(set(args.inputs)):
    digest.update(path.encode())
    if not os.path.isfile(path):
        sys.exit(f"{args.stage}: missing input {path}")
    with open(path, "rb") as handle:
        digest.update(hashlib.sha256(handle.read()).digest())
names = set(args.variables)
names.update(name for name in os.environ for prefix in args.prefixes if name.startswith(prefix))
for name in sorted(names):
    digest.update(f"{name}={os.environ.get(name, '')}".encode())
stamp_path = os.path.join(args.build, f"{args.stage}.stamp")
stamp = digest.hexdigest()

if os.path.isfile(stamp_path) and all(os.path.exists(path) for path in args.outputs):
    with open(stamp_path) as handle:
        if handle.read().strip() == stamp:
            print(f"{args.stage}: inputs unchanged, kept")
            sys.exit(0)

# run and log
# Each stage runs in a folder of its own in the build. During repair_timing's incremental routing
# the global router writes a congestion report into its working folder under a name that the
# session never set (a file with an unreadable name, seen in flow/ in run r25 and before).
os.makedirs(os.path.join(args.build, "logs"), exist_ok=True)
work = os.path.join(args.build, "work", args.stage)
shutil.rmtree(work, ignore_errors=True)
os.makedirs(work)
if os.path.exists(stamp_path):
    os.remove(stamp_path)
log_path = os.path.join(args.build, "logs", f"{args.stage}.log")
print(f"{args.stage}: running, log in {log_path}", flush=True)
with open(log_path, "w") as log:
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=work)
    for line in process.stdout:
        log.write(line)
        if os.environ.get("FLOW_VERBOSE"):
            sys.stdout.write(line)
    status = process.wait()
left = sorted(os.listdir(work))
if left:
    print(f"{args.stage}: {len(left)} files left in {work}: {', '.join(repr(name) for name in left)}")
if status != 0:
    with open(log_path) as handle:
        sys.stdout.write("".join(handle.readlines()[-30:]))
    sys.exit(f"{args.stage}: failed with status {status}")
missing = [path for path in args.outputs if not os.path.exists(path)]
if missing:
    sys.exit(f"{args.stage}: no output {' '.join(missing)}")
with open(stamp_path, "w") as handle:
    handle.write(stamp + "\n")
print(f"{args.stage}: done")
