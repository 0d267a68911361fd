#!/usr/bin/env python3
# Dates of the flow's inputs
import argparse
import hashlib
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class CannotRun(Exception):
    pass


def git(*arguments):
    try:
        result = subprocess.run(["git", "-C", ROOT, *arguments], capture_output=True, text=True)
    except OSError as error:
        raise CannotRun(f"cannot run git: {error}")
    if result.returncode != 0:
        raise CannotRun(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def content_hash(path):
    # Hash as git does, so that a file can be compared with its committed blob
    try:
        with open(path, "rb") as handle:
            data = handle.read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    return hashlib.sha1(b"blob %d\0" % len(data) + data).hexdigest()


def input_files():
    # Files that git tracks, and new ones that it does not ignore
    names = git("ls-files", "-z", "--cached", "--others", "--exclude-standard").split("\0")
    return sorted({name for name in names if name and os.path.isfile(os.path.join(ROOT, name))
                   and not os.path.islink(os.path.join(ROOT, name))})


def committed_blobs():
    blobs = {}
    for entry in git("ls-tree", "-r", "-z", "HEAD").split("\0"):
        if not entry:
            continue
        fields, name = entry.split("\t", 1)
        blobs[name] = fields.split()[2]
    return blobs


def commit_date_ns(name):
    text = git("log", "-1", "--format=%ct", "--", name).strip()
    if not text:
        raise CannotRun(f"git log gives no commit for {name}")
    return int(text) * 1_000_000_000


def read_record(path):
    if not os.path.exists(path):
        return None
    try:
        with open(path) as handle:
            record = json.load(handle)
        files = record["files"]
        for entry in files.values():
            int(entry["date_ns"])
            str(entry["hash"])
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        raise CannotRun(f"cannot read the record {path}: {error}")
    return files


def set_date(path, date_ns):
    status = os.stat(path)
    if status.st_mtime_ns != date_ns:
        os.utime(path, ns=(status.st_atime_ns, date_ns))
        return True
    return False


def main():
    parser = argparse.ArgumentParser(description="Give each unchanged input back the date it had when it was last recorded.")
    parser.add_argument("--record", default=os.path.join(ROOT, "build", "input_dates.json"))
    arguments = parser.parse_args()
    try:
        record = read_record(arguments.record)
        names = input_files()
        blobs = committed_blobs() if record is None else {}
        if record is None:
            print(f"input dates: no record in {arguments.record}, so unchanged files take the date of their last commit")
        kept, moved, changed, new_record = 0, 0, [], {}

        # Restore or record each file
        for name in names:
            path = os.path.join(ROOT, name)
            digest = content_hash(path)
            if record is None:
                known = blobs.get(name) == digest
                date_ns = commit_date_ns(name) if known else None
            else:
                known = name in record and record[name]["hash"] == digest
                date_ns = int(record[name]["date_ns"]) if known else None
            if known:
                kept += 1
                moved += set_date(path, date_ns)
            else:
                changed.append(name)
            new_record[name] = {"hash": digest, "date_ns": os.stat(path).st_mtime_ns}

        # Write the record whole, then put it in place
        os.makedirs(os.path.dirname(os.path.abspath(arguments.record)), exist_ok=True)
        scratch = f"{arguments.record}.{os.getpid()}"
        with open(scratch, "w") as handle:
            json.dump({"files": new_record}, handle, indent=1, sort_keys=True)
        os.replace(scratch, arguments.record)
    except (CannotRun, OSError) as error:
        print(f"input dates: FAIL {error}")
        return 1

    source = "the date of their last commit" if record is None else "their recorded date"
    print(f"input dates: {kept} unchanged files take {source} ({moved} of them moved), "
          f"{len(changed)} new or changed files keep their own and are recorded")
    for name in changed:
        print(f"  new or changed: {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
