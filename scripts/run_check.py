#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="run a bench or script and judge its RESULT line against a limit")
    parser.add_argument("--name", required=True, help="name of the check, as in the RESULT line")
    parser.add_argument("--log", required=True)
    parser.add_argument("--limit", type=float, required=True, help="largest figure that passes")
    parser.add_argument("--unit", default="", help="unit printed after the figure and the limit")
    parser.add_argument("--timeout", type=float, default=1800, help="seconds")
    parser.add_argument("--inputs", nargs="*", default=[], help="files that must exist before the run")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- then the command")
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    limit = f"{arguments.limit:g}{arguments.unit}"

    def verdict(passed, figure, reason=None):
        if reason:
            print(f"{arguments.name}: {reason}")
        print(f"CHECK {arguments.name} {'PASS' if passed else 'FAIL'} {figure} {limit}")
        return 0 if passed else 1

    missing = [path for path in arguments.inputs if not Path(path).is_file()]
    if missing:
        return verdict(False, "unrun", f"missing {' '.join(missing)}")
    if not command:
        return verdict(False, "unrun", "no command")

    log = Path(arguments.log)
    log.parent.mkdir(parents=True, exist_ok=True)
    try:
        with open(log, "w") as output:
            run = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                 timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        return verdict(False, "timeout", f"no end after {arguments.timeout:g} s, see {log}")
    except OSError as error:
        return verdict(False, "unrun", str(error))

    # the run passes only with exit 0, a last bench line of BENCH PASS, no error line and one parsed result
    text = log.read_text(errors="replace")
    results = re.findall(rf"^RESULT {re.escape(arguments.name)} (\S+) (\S+)\s*$", text, re.MULTILINE)
    benches = re.findall(r"^BENCH (PASS|FAIL)\b", text, re.MULTILINE)
    errors = [line for line in text.splitlines() if re.match(r"\s*(ERROR|%Error|Error)\b", line)]
    for line in errors[:5]:
        print(f"{arguments.name}: {line.strip()}")
    if len(results) != 1:
        return verdict(False, "unread", f"{len(results)} result lines in {log}, exit {run.returncode}")
    label, value = results[0]
    try:
        figure = float(value)
    except ValueError:
        return verdict(False, "unread", f"unparsed figure {value} in {log}")
    shown = f"{value}{arguments.unit}"
    if run.returncode != 0:
        return verdict(False, shown, f"exit {run.returncode}, see {log}")
    if errors:
        return verdict(False, shown, f"{len(errors)} error lines, see {log}")
    if not benches or benches[-1] != "PASS":
        return verdict(False, shown, f"the bench did not end in BENCH PASS, see {log}")
    return verdict(figure <= arguments.limit, shown, f"{label} {value}")


if __name__ == "__main__":
    sys.exit(main())
