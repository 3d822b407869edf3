#!/usr/bin/env python3
# ==========================================================================
# credit_design.py : design file of the patched copy for sign-off
# ==========================================================================
"""Writes the patched copy's design.json with its sources named from the
repository root, where sign-off reads them. The specification, the flow
and its constraints stay the release's."""

import argparse
import json
import os
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True, type=pathlib.Path, help="repository root")
    parser.add_argument("--copy", required=True, type=pathlib.Path, help="patched copy, inside the root")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    # Absolute but unresolved: build/ may be a link to a folder elsewhere,
    # and sign-off names the sources through it
    root = pathlib.Path(os.path.abspath(arguments.root))
    copy = pathlib.Path(os.path.abspath(arguments.copy))
    if not copy.is_relative_to(root):
        sys.exit(f"credit_design: {copy} is not inside {root}")
    prefix = copy.relative_to(root).as_posix()
    design = json.loads((copy / "design.json").read_text())

    def moved(path):
        target = f"{prefix}/{path}"
        if not (root / target).exists():
            sys.exit(f"credit_design: {target} does not exist")
        return target

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design.get("inc") or []]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench.get(key) or []]
    design["model"] = moved(design["model"])

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(json.dumps(design, indent=2) + "\n")
    print(f"credit_design: {len(design['files'])} sources under {prefix}")


if __name__ == "__main__":
    main()
