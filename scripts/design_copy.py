#!/usr/bin/env python3
"""Design description of a copy of the sources"""

import argparse
import json
import sys
from pathlib import Path


def moved(path, folder):
    """Point a path under rtl/, tb/ or model/ into the copy."""
    if path == "tb" or path.startswith(("rtl/", "tb/", "model/")):
        return f"{folder}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser(description="Write design.json for a copy of rtl/, tb/ and model/.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--folder", required=True, help="copy folder, relative to the project's root")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    folder = args.folder.rstrip("/")
    design = json.loads(Path(args.design).read_text())
    design["files"] = [moved(path, folder) for path in design["files"]]
    design["inc"] = [moved(path, folder) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path, folder) for path in bench["files"]]
    bench["inc"] = [moved(path, folder) for path in bench["inc"]]

    missing = [path for path in design["files"] + bench["files"] if not Path(path).is_file()]
    if missing:
        sys.exit(f"design_copy: FAIL, {len(missing)} files of the copy are missing, first {missing[0]}")
    if not any(path.startswith(folder) for path in design["files"]):
        sys.exit("design_copy: FAIL, no file of the design lies in the copy")
    Path(args.output).write_text(json.dumps(design, indent=2) + "\n")
    print(f"design_copy: {args.output} names {len(design['files'])} RTL and {len(bench['files'])} bench files "
          f"under {folder}")


if __name__ == "__main__":
    main()
