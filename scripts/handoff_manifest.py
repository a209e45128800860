"""Manifest of the hand-off views: each file's sha256, and the run and commit that made them.

    python3 scripts/handoff_manifest.py FOLDER RUN DATABASE > FOLDER/MANIFEST.txt
"""
import datetime
import hashlib
import os
import subprocess
import sys

folder, run, database = sys.argv[1:4]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout


commit = git("rev-parse", "HEAD").strip()
status = [line for line in git("status", "--porcelain").splitlines() if line]
changed = [line[3:] for line in status if not line.startswith("??")]
untracked = [line[3:] for line in status if line.startswith("??")]

print("# demod hand-off views, written by scripts/handoff_manifest.py")
print("run: %s" % (run or "not named (make handoff RUN=NAME)"))
print("commit: %s" % commit)
print("working tree: %s" % ("clean" if not changed else "changed, " + " ".join(changed)))
if untracked:
    print("untracked: %s" % " ".join(untracked))
print("database: %s sha256 %s" % (database, digest(database)))
print("written: %s UTC" % datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M"))
print()
print("%-64s %12s  %s" % ("sha256", "bytes", "view"))
names = sorted(name for name in os.listdir(folder)
               if os.path.isfile(os.path.join(folder, name)) and name != "MANIFEST.txt")
if not names:
    sys.exit("handoff_manifest: no views in %s" % folder)
for name in names:
    path = os.path.join(folder, name)
    print("%s %12d  %s" % (digest(path), os.path.getsize(path), name))
