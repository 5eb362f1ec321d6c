#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="the design description")
    parser.add_argument("source", help="folder holding the ECO's copy of rtl/")
    parser.add_argument("output")
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    files = []
    for name in design["files"]:
        copy = pathlib.Path(args.source) / name
        if not copy.is_file():
            print(f"ECO design: {copy} is missing")
            return 1
        files.append(str(copy))
    design["files"] = files
    pathlib.Path(args.output).write_text(json.dumps(design, indent=2) + "\n")
    print(f"ECO design: {len(files)} RTL files from {args.source}, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
