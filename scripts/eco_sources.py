#!/usr/bin/env python3
"""Copy the sources, apply an ECO's patches and point the copy's design.json at the copies."""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--patches", nargs="*", default=[])
    parser.add_argument("--copy", nargs="+", required=True)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for name in args.copy:
        source = pathlib.Path(name)
        if source.is_dir():
            shutil.copytree(source, out / name)
        else:
            shutil.copy2(source, out / name)

    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-r", "-", "-i",
                                 str(pathlib.Path(patch).resolve())], cwd=out, capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"eco: {patch} does not apply\n{result.stdout}{result.stderr}")
        print(f"eco: applied {patch}")

    # cases from the patched generator
    cases = out / "tests" / "cases"
    shutil.rmtree(cases)
    subprocess.run([sys.executable, "model/generate_cases.py", "--out", "tests/cases"], cwd=out, check=True,
                   stdout=subprocess.DEVNULL)

    # the copy's design.json names files from the project's root
    design_path = out / "design.json"
    design = json.loads(design_path.read_text())
    prefix = out.as_posix() + "/"
    design["files"] = [prefix + name for name in design["files"]]
    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
    design["bench"]["data"] = [prefix + name for name in design["bench"]["data"]]
    design["bench"]["plusargs"] = [f"{run} +cases={prefix}tests/cases" for run in design["bench"]["plusargs"]]
    design["model"] = prefix + design["model"]
    design_path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco: sources in {out}")


if __name__ == "__main__":
    main()
