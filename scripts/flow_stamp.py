#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp", type=pathlib.Path)
    parser.add_argument("files", nargs="*", type=pathlib.Path)
    parser.add_argument("--setting", action="append", default=[], help="NAME=VALUE that the stage also depends on")
    args = parser.parse_args()

    lines = [f"setting {setting}" for setting in sorted(args.setting)]
    for path in sorted(set(args.files)):
        if not path.is_file():
            sys.exit(f"flow_stamp: missing input {path}")
        lines.append(f"{digest(path)}  {path}")
    text = "\n".join(lines) + "\n"

    # An unchanged stamp keeps its date, so make leaves the stages behind it alone.
    if args.stamp.is_file() and args.stamp.read_text() == text:
        return
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(text)


if __name__ == "__main__":
    main()
