#!/usr/bin/env python3
"""Run the bench's register test at every clk_reg phase that its seeds give, and check each run's verdict.

The bench sets the clk_reg phase from the seed: (seed mod 9) whole clk periods plus one of seven fractions,
(seed * 5) mod 7. Seeds 1 to 63 give each of the 63 pairs once. The register test's exact-edge trials find, at
each phase, the clk edge at which read data is taken, and check the new STATUS and UNCONVERGED fields at the
offsets around it. A run passes only with BENCH PASS as its last bench line, no failure line, and both the phase
line and the edge line found; the sweep passes only if every seed passes and every pair was seen.
"""

import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys

PHASE = re.compile(r"^test registers, seed (\d+), clk period ([0-9.]+) ns, clk_reg phase ([0-9.]+) ns$")
EDGE = re.compile(r"^read data taken at the edge that counts a word moved at offset (-?\d+)$")
FAILURE = re.compile(r"BENCH FAIL|^ERROR|%Error|Assertion failed")


def run(bench, seed, cases, out, timeout):
    log = out / f"registers_seed{seed}.log"
    arguments = [str(bench), "+test=registers", f"+seed={seed}", f"+cases={cases}", "+period_ns=1"]
    try:
        result = subprocess.run(arguments, stdin=subprocess.DEVNULL, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
        text = result.stdout
        problem = None if result.returncode == 0 else f"exit status {result.returncode}"
    except subprocess.TimeoutExpired as error:
        text = error.stdout.decode() if isinstance(error.stdout, bytes) else (error.stdout or "")
        problem = f"time-out after {timeout} s"
    log.write_text(text)
    lines = text.splitlines()
    phase = edge = None
    for line in lines:
        match = PHASE.match(line)
        if match:
            phase = float(match.group(3))
        match = EDGE.match(line)
        if match:
            edge = int(match.group(1))
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if problem is None and (not verdicts or verdicts[-1] != "BENCH PASS"):
        problem = "no BENCH PASS" if not verdicts else verdicts[-1]
    if problem is None and any(FAILURE.search(line) for line in lines):
        problem = next(line for line in lines if FAILURE.search(line))
    if problem is None and phase is None:
        problem = "no clk_reg phase line"
    if problem is None and edge is None:
        problem = "no exact-edge line"
    return seed, phase, edge, problem


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--cases", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seeds", type=int, default=63, help="seeds 1 to this number")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=120, help="seconds for one run")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda seed: run(args.bench, seed, args.cases, out, args.timeout),
                                range(1, args.seeds + 1)))

    failed = 0
    pairs = set()
    rows = []
    for seed, phase, edge, problem in results:
        pairs.add((seed % 9, (seed * 5) % 7))
        status = "pass" if problem is None else "FAIL"
        failed += problem is not None
        phase_text = "-" if phase is None else f"{phase:.3f}"
        edge_text = "-" if edge is None else str(edge)
        rows.append(f"{status}  seed {seed:3d}  clk_reg phase {phase_text:>6} ns  read edge at offset {edge_text:>3}"
                    + ("" if problem is None else f"  {problem}"))
    report = "\n".join(rows)
    edges = sorted({edge for _, _, edge, problem in results if problem is None})
    summary = (f"{len(results) - failed} passed, {failed} failed, {len(pairs)} of 63 phase pairs, "
               f"read edges at offsets {edges}")
    (out / "sweep.txt").write_text(report + "\n" + summary + "\n")
    print(report)
    print(summary)
    if failed or len(pairs) < 63:
        print("PHASE SWEEP FAIL")
        return 1
    print("PHASE SWEEP PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
