#!/usr/bin/env python3
"""Run a build stage only when the content of its inputs changed since its last run."""
import hashlib
import os
import subprocess
import sys


def tracked_inputs():
    listing = subprocess.run(["git", "ls-files", "rtl", "constraints", "flow", "sim"],
                             capture_output=True, text=True, check=True).stdout.split()
    return sorted(listing)


def digest(paths, command):
    hasher = hashlib.sha256(" ".join(command).encode())
    for path in paths:
        hasher.update(path.encode())
        if os.path.exists(path):
            with open(path, "rb") as handle:
                hasher.update(handle.read())
        else:
            hasher.update(b"<missing>")
    return hasher.hexdigest()


def main():
    args = sys.argv[1:]
    if "--" not in args:
        sys.exit("usage: stage.py OUT_DIR [--also FILE ...] -- COMMAND ...")
    split = args.index("--")
    head, command = args[:split], args[split + 1:]
    out = head[0]
    extra = head[2:] if len(head) > 1 and head[1] == "--also" else []
    # untracked sources count too, so a change in the work tree is never missed
    untracked = subprocess.run(["git", "ls-files", "--others", "--exclude-standard", "rtl", "constraints", "flow"],
                               capture_output=True, text=True, check=True).stdout.split()
    stamp = os.path.join(out, ".inputs.sha256")
    # the floorplan's parts are chosen by the environment, so they are an input too
    value = digest(tracked_inputs() + sorted(untracked) + extra,
                   command + ["FLOORPLAN=" + os.environ.get("FLOORPLAN", "")])
    if os.path.exists(stamp) and open(stamp).read().strip() == value:
        print(f"stage {out}: inputs unchanged, kept")
        return
    os.makedirs(out, exist_ok=True)
    if os.path.exists(stamp):
        os.remove(stamp)
    subprocess.run(command, check=True)
    with open(stamp, "w") as handle:
        handle.write(value + "\n")


if __name__ == "__main__":
    main()
