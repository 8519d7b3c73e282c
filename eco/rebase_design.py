#!/usr/bin/env python3
"""Point a patched copy's design description at the copy's own files."""

import json
import sys


def rebase(path, prefix):
    return f"{prefix}/{path}"


def main():
    design_path, prefix = sys.argv[1], sys.argv[2].rstrip("/")
    with open(design_path) as handle:
        design = json.load(handle)

    # Rebase the file lists and documents
    design["files"] = [rebase(name, prefix) for name in design["files"]]
    bench = design["bench"]
    bench["files"] = [rebase(name, prefix) for name in bench["files"]]
    bench["data"] = [rebase(name, prefix) for name in bench["data"]]
    design["model"] = rebase(design["model"], prefix)

    # Tell the bench where the copy's cases are
    cases = f"+cases={prefix}/tests/cases/"
    bench["plusargs"] = [f"{entry} {cases}" for entry in bench["plusargs"]]

    with open(design_path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"Rebased {design_path} onto {prefix}")


if __name__ == "__main__":
    main()
