#!/usr/bin/env python3
"""Design file of a patched source copy"""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description="Point a design file's sources at a patched copy")
    parser.add_argument("design", help="the patched copy's design file")
    parser.add_argument("source", help="the patched copy's folder, relative to the project root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # Move the copied sources, and keep project files such as the specification
    def moved(path):
        copy = os.path.join(args.source, path)
        return copy if os.path.exists(copy) else path

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench.get("data", [])]

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco: wrote {args.out} for the sources in {args.source}")


if __name__ == "__main__":
    main()
