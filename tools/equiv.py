#!/usr/bin/env python3
import argparse
import shutil
import string
import subprocess
import sys
import time
from pathlib import Path

# reference findings under which an x of the RTL may take either value in the netlist
X_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def quoted(names):
    return ", ".join(f"'{name}'" for name in names)


def mapping(pairs):
    return ", ".join(pair.replace("=", ": ") for pair in pairs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--libraries", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints", required=True)
    parser.add_argument("--template", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--resets", nargs="*", default=[])
    parser.add_argument("--reset-cycles", type=int, required=True)
    parser.add_argument("--constants", nargs="*", default=[])
    parser.add_argument("--removed-ports", help="file of output ports that the netlist has rewired")
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--budget", type=int, required=True)
    args = parser.parse_args()

    start = time.monotonic()
    status = prepare_and_prove(args)
    seconds = round(time.monotonic() - start)
    verdict = "PASS" if status == 0 else "FAIL"
    line = f"EQUIV {args.name} {verdict} {status} {seconds}"
    Path(args.folder, "result.txt").write_text(line + "\n")
    print(line)
    return 0 if status == 0 else 1


def prepare_and_prove(args):
    # the checker refuses a path through a symbolic link, so the job runs in the real folder
    folder = Path(args.folder).resolve()
    inputs = folder / "inputs"
    for path in [args.netlist, args.hints, args.template, *args.rtl, *args.libraries]:
        if not Path(path).exists():
            print(f"equiv {args.name}: missing {path}", file=sys.stderr)
            return 5
    shutil.rmtree(inputs, ignore_errors=True)
    inputs.mkdir(parents=True)
    shutil.copyfile(args.netlist, inputs / "netlist.v")
    shutil.copytree(args.hints, inputs / "hints")

    # reference
    removed = []
    if args.removed_ports:
        removed = Path(args.removed_ports).read_text().split()
    command = ["gatesyn", "ref", "--top", args.top, "--ignore-assertions", "--threads", str(args.threads),
               "-o", str(inputs / "reference.v"), "--findings", str(folder / "findings.txt")]
    command += [word for library in args.libraries for word in ("--lib", library)]
    command += [word for port in removed for word in ("--remove-port", port)]
    command += args.rtl
    with open(folder / "reference.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print(f"equiv {args.name}: the reference was not written, see {folder}/reference.log", file=sys.stderr)
        return status

    # an x of the RTL matches either value only where the reference reports one
    kinds = {line.split()[0] for line in (folder / "findings.txt").read_text().splitlines() if line.strip()}
    golden_x = "dont_care" if kinds & X_FINDINGS else "free"
    for kind in sorted(kinds - {"wire", "file", "module", "memory", "warning"}):
        print(f"equiv {args.name}: reference finding '{kind}', golden_x {golden_x}")
    if removed:
        print(f"equiv {args.name}: ports off both sides: {' '.join(removed)}")

    # job
    template = string.Template(Path(args.template).read_text())
    job = template.substitute(
        top=args.top,
        libraries=quoted(str(Path(library).resolve()) for library in args.libraries),
        golden_x=golden_x,
        clocks=quoted(args.clocks),
        reset=mapping(args.resets),
        reset_cycles=args.reset_cycles,
        constants=mapping(args.constants),
        threads=args.threads,
        budget=args.budget,
    )
    # a key with an empty map is left out
    job = "".join(line for line in job.splitlines(keepends=True) if not line.rstrip().endswith(": {}"))
    (folder / "job.yaml").write_text(job)

    # proof
    with open(folder / "eqcheck.out", "w") as log:
        try:
            status = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=args.budget + 600).returncode
        except subprocess.TimeoutExpired:
            status = 124
    for line in (folder / "eqcheck.out").read_text().splitlines():
        if "Verdict" in line or "diagnosis" in line or "PASS" in line:
            print(line)
    return status


if __name__ == "__main__":
    sys.exit(main())
