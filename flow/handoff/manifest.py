"""Size and sha256 of each hand-off view, for the release record."""
import hashlib
import os
import subprocess
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


folder, database, *views = sys.argv[1:]
commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True).stdout.strip()
lines = [
    f"# hand-off views of {os.path.abspath(database)}, built at commit {commit}",
    f"# database {digest(database)}",
    "# sha256 bytes view",
]
for view in views:
    lines.append(f"{digest(view)} {os.path.getsize(view):>11} {os.path.relpath(view, folder)}")
target = os.path.join(folder, "manifest.txt")
open(target, "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
