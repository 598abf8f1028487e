# Manifest of the hand-off folder: each file with its size and hash, the
# commit that the views were built from, and the stamps and logs of the run
import datetime
import hashlib
import os
import subprocess
import sys

if len(sys.argv) < 4:
    sys.exit("usage: manifest.py HANDOFF_DIR BUILD_DIR LEVEL...")
handoff, build, levels = sys.argv[1], sys.argv[2], sys.argv[3:]


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 24), b""):
            digest.update(chunk)
    return digest.hexdigest()


def written(path):
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return stamp.strftime("%Y-%m-%d %H:%M:%S UTC")


commit = git("rev-parse", "HEAD").strip()
changes = [line for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line]
state = "clean tree" if not changes else f"{len(changes)} files changed from the commit"
lines = [
    "Bitterling-SAR hand-off views",
    "",
    f"commit   {commit} ({state})",
    f"build    {os.path.realpath(build)}",
    f"written  {datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%d %H:%M:%S UTC')}",
    *[f"changed  {line[3:]}" for line in changes],
    "",
    "STAMPS",
    "Hash of each stage's inputs, as make keeps it for the level's last stages",
]
for level in levels:
    for stamp in (".6_final.sha", ".abstract.sha", ".views.sha", ".views_shift.sha"):
        path = os.path.join(build, level, stamp)
        if os.path.exists(path):
            with open(path) as handle:
                value = handle.read().split()[0]
            lines.append(f"{level + '/' + stamp:<26} {value}  {written(path)}")

lines += ["", "LOGS", "Runs that wrote the views, with the first line of each"]
for level in levels:
    logs = os.path.join(build, level, "logs")
    for name in sorted(os.listdir(logs)):
        if name.startswith(("6_final", "6_gds", "abstract_", "views_", "sdc_")):
            path = os.path.join(logs, name)
            with open(path, errors="replace") as handle:
                first = handle.readline().strip()
            lines.append(f"{level + '/logs/' + name:<38} {written(path)}  {first}")

lines += ["", "FILES", f"{'file':<36} {'bytes':>12}  sha256"]
for folder, _, names in sorted(os.walk(handoff)):
    for name in sorted(names):
        path = os.path.join(folder, name)
        relative = os.path.relpath(path, handoff)
        if relative == "MANIFEST.txt":
            continue
        lines.append(f"{relative:<36} {os.path.getsize(path):>12}  {sha256(path)}")

with open(os.path.join(handoff, "MANIFEST.txt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"manifest of {len(lines)} lines in {handoff}/MANIFEST.txt")
