# Design description of a patched copy

import argparse
import json
import sys


def relocate(paths, folder):
    return [f"{folder}/{path}" for path in paths]


def main():
    parser = argparse.ArgumentParser(description="Point a design.json at a copy of its sources")
    parser.add_argument("design", help="design.json to rewrite in place")
    parser.add_argument("folder", help="folder of the copy, relative to the project's root")
    args = parser.parse_args()

    with open(args.design) as file:
        design = json.load(file)

    # Move the sources, the bench and the model into the copy
    # The specification and the flow's constraints are not patched and stay at the root.
    design["files"] = relocate(design["files"], args.folder)
    design["inc"] = relocate(design["inc"], args.folder)
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = relocate(bench.get(key) or [], args.folder)
    if design.get("model"):
        design["model"] = f"{args.folder}/{design['model']}"

    with open(args.design, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")
    print(f"eco design: {args.design} reads {len(design['files'])} sources from {args.folder}")


if __name__ == "__main__":
    sys.exit(main())
