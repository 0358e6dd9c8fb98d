# Kerava-SRT stage stamps

import argparse
import hashlib
import sys
import time
from pathlib import Path

REDO = 3

parser = argparse.ArgumentParser()
parser.add_argument("action", choices=["check", "stamp"])
parser.add_argument("stage")
parser.add_argument("--stamps", required=True, help="folder of the stamps")
parser.add_argument("--unread", action="append", default=[], help="hook that no stage reads")
parser.add_argument("stages", nargs="+", help="NAME=FILES for each stage, in flow order")
arguments = parser.parse_args()

stages = []
for entry in arguments.stages:
    name, _, files = entry.partition("=")
    stages.append((name, sorted(set(files.split()))))
names = [name for name, _ in stages]
index = names.index(arguments.stage)
stamp_dir = Path(arguments.stamps)


def stamp_path(name, suffix="stamp"):
    return stamp_dir / f"{name}.{suffix}"


def read_lines(path):
    return path.read_text().splitlines() if path.exists() else []


def file_digest(path):
    if not Path(path).exists():
        return "missing"
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


# Stop on a hook that no stage lists
listed = {path for _, files in stages for path in files} | set(arguments.unread)
unlisted = [str(hook) for hook in sorted(Path("flow").glob("*.tcl")) if str(hook) not in listed]
if unlisted:
    print(f"stages: {' '.join(unlisted)} belongs to no stage, list it in flow/stages.mk")
    sys.exit(1)

# Promote the record taken at the check once the stage has run
if arguments.action == "stamp":
    pending = stamp_path(arguments.stage, "pending")
    seconds = time.time() - pending.stat().st_mtime
    pending.replace(stamp_path(arguments.stage))
    print(f"stage {arguments.stage}: stamped after {seconds:.0f} s")
    sys.exit(0)

# Describe the stage by its input files and the stamp before it
lines = []
if index > 0:
    previous = read_lines(stamp_path(names[index - 1]))
    lines.append(f"previous {previous[0].split()[1] if previous else 'none'}")
lines += [f"{file_digest(path)} {path}" for path in stages[index][1]]
body = "\n".join(lines)
record = [f"digest {hashlib.sha256(body.encode()).hexdigest()}"] + lines

# Keep the stage when its stamp matches
stamp = read_lines(stamp_path(arguments.stage))
if stamp == record:
    print(f"stage {arguments.stage}: kept")
    sys.exit(0)

# Name what changed
if not stamp:
    reason = "no stamp"
elif stamp[1:2] != record[1:2] and index > 0:
    reason = f"{names[index - 1]} has a new stamp"
else:
    before = {line.split()[1]: line.split()[0] for line in stamp if not line.startswith(("digest", "previous"))}
    now = {line.split()[1]: line.split()[0] for line in lines if not line.startswith("previous")}
    changed = sorted(path for path in before.keys() | now.keys() if before.get(path) != now.get(path))
    reason = f"{', '.join(changed)} changed"
print(f"stage {arguments.stage}: redo, {reason}")

# Remove the stamps from this stage on before it runs
# A failed or stopped run then leaves no stamp that a later revert could match again.
for name in names[index:]:
    stamp_path(name).unlink(missing_ok=True)
stamp_dir.mkdir(parents=True, exist_ok=True)
stamp_path(arguments.stage, "pending").write_text("\n".join(record) + "\n")
sys.exit(REDO)
