"""Writes the ECO revision's design file for a level from the patched copy's
own, with every source path moved into the copy. With RUNS_FROM, the bench
runs are taken from that design file instead (sign-off allows at most 12,
and the patched top's own list has the late-cell run as its 13th).

usage: eco_design.py PATCHED_DESIGN COPY_FOLDER OUTPUT [RUNS_FROM]
"""
import glob
import json
import os
import sys

PATH_KEYS = {"files", "model", "spec"}


def moved(value, folder):
    if isinstance(value, str):
        if os.path.isabs(value) or value.startswith(folder + "/"):
            raise SystemExit(f"eco_design: {value} is not a path of the project")
        return f"{folder}/{value}"
    return [moved(item, folder) for item in value]


def move_paths(node, folder):
    if isinstance(node, dict):
        return {key: (moved(value, folder) if key in PATH_KEYS else move_paths(value, folder))
                for key, value in node.items()}
    if isinstance(node, list):
        return [move_paths(item, folder) for item in node]
    return node


def main():
    if len(sys.argv) not in (4, 5):
        raise SystemExit(__doc__)
    source, folder, output = sys.argv[1:4]
    design = json.load(open(source))
    if len(sys.argv) == 5:
        design["bench"]["plusargs"] = json.load(open(sys.argv[4]))["bench"]["plusargs"]
    patched = move_paths(design, folder.rstrip("/"))
    # Every listed file or pattern must name something in the copy.
    missing = []
    def check(node):
        if isinstance(node, dict):
            for key, value in node.items():
                if key in PATH_KEYS:
                    for path in ([value] if isinstance(value, str) else value):
                        if not glob.glob(path):
                            missing.append(path)
                else:
                    check(value)
        elif isinstance(node, list):
            for item in node:
                check(item)
    check(patched)
    if missing:
        raise SystemExit("eco_design: not in the copy: " + ", ".join(missing))
    with open(output, "w") as out:
        json.dump(patched, out, indent=2)
        out.write("\n")
    print(f"eco_design: {output}")


if __name__ == "__main__":
    main()
