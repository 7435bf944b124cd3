#!/usr/bin/env python3
"""Run make targets side by side, each to its own log, and print one verdict line a target and a summary."""
import argparse
import os
import pathlib
import signal
import subprocess
import sys
import time


def parse_steps(words):
    settings = []
    steps = {}
    for word in words:
        if "=" in word:
            settings.append(word)
            continue
        target, _, after = word.partition(":")
        needs = [name for name in after.split(",") if name]
        if not target or target in steps:
            raise ValueError(f"step '{target}' is empty or given twice")
        for name in needs:
            if name not in steps:
                raise ValueError(f"step '{target}' waits for '{name}', which is not an earlier step")
        steps[target] = needs
    if not steps:
        raise ValueError("no steps")
    return settings, steps


def tail(log, lines=25):
    for line in log.read_text(errors="replace").splitlines()[-lines:]:
        print(f"      {line}")


class Step:
    def __init__(self, target, needs, log):
        self.target = target
        self.needs = needs
        self.log = log
        self.process = None
        self.start = None
        self.seconds = 0.0
        self.cpu = 0.0
        self.status = None
        self.stopped = False

    def launch(self, command):
        self.start = time.monotonic()
        with open(self.log, "w") as stream:
            stream.write(" ".join(command) + "\n")
            stream.flush()
            try:
                self.process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT,
                                                stdin=subprocess.DEVNULL, start_new_session=True)
            except OSError as error:
                stream.write(f"cannot start: {error}\n")
                self.status = 127

    def stop(self):
        self.stopped = True
        try:
            os.killpg(self.process.pid, signal.SIGTERM)
        except ProcessLookupError:
            pass


def run_first(target, command, logs, running):
    step = Step(target, [], logs / f"{target}.log")
    step.launch(command)
    if step.process:
        running[step.process.pid] = step
        step.status = step.process.wait()
        running.pop(step.process.pid)
    if step.status == 0:
        return True
    print(f"FAIL  {time.monotonic() - step.start:7.1f} s  {target}  (exit {step.status}, log {step.log})", flush=True)
    tail(step.log)
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", default="build/test")
    parser.add_argument("--keep-going", action="store_true")
    parser.add_argument("--first", action="append", default=[], help="target that every step needs, made before them")
    parser.add_argument("--built", action="append", default=[], help="file that a waiting step takes as built (make -o)")
    parser.add_argument("steps", nargs="+", metavar="STEP",
                        help="TARGET, or TARGET:AFTER[,AFTER] to wait until those earlier steps have ended; "
                             "NAME=VALUE goes to every make call")
    arguments = parser.parse_args()
    try:
        settings, needs = parse_steps(arguments.steps)
    except ValueError as error:
        parser.error(str(error))

    logs = pathlib.Path(arguments.logs)
    logs.mkdir(parents=True, exist_ok=True)
    steps = [Step(target, after, logs / f"{target}.log") for target, after in needs.items()]
    by_target = {step.target: step for step in steps}
    running = {}

    # a stopped run takes its steps' process groups with it
    def abort(number, frame):
        for step in running.values():
            step.stop()
        sys.exit(128 + number)

    signal.signal(signal.SIGTERM, abort)
    signal.signal(signal.SIGINT, abort)

    for target in arguments.first:
        if not run_first(target, ["make", *settings, target], logs, running):
            print(f"{len(steps)} targets not run after the failure")
            print(f"0 passed, {len(steps)} failed")
            return 1

    stopping = False
    while True:
        for step in steps:
            if stopping or step.start is not None:
                continue
            if any(by_target[name].status is None for name in step.needs):
                continue

            # a waiting step takes the build of the steps before it as it stands, because two makes that check
            # the same content stamps at once can each replace the other's and set the stages off again
            assumed = [f"-o{path}" for path in arguments.built] if step.needs else []
            step.launch(["make", *settings, *assumed, step.target])
            if step.process:
                running[step.process.pid] = step
            else:
                step.seconds = time.monotonic() - step.start
                if report(step) and not arguments.keep_going:
                    stopping = True
        if not running:
            break

        pid, status, usage = os.wait4(-1, 0)
        step = running.pop(pid, None)
        if step is None:
            continue
        step.process.returncode = step.status = os.waitstatus_to_exitcode(status)
        step.seconds = time.monotonic() - step.start
        step.cpu = usage.ru_utime + usage.ru_stime
        with open(step.log, "a") as stream:
            stream.write(f"{step.target}: {step.seconds:.1f} s, {step.cpu:.1f} s of processor time\n")
        if report(step) and not arguments.keep_going and not stopping:
            stopping = True
            for other in running.values():
                other.stop()

    passed = sum(step.status == 0 for step in steps)
    skipped = sum(step.start is None for step in steps)
    if skipped:
        print(f"{skipped} targets not run after the failure")
    print(f"{passed} passed, {len(steps) - passed} failed")
    return 0 if passed == len(steps) else 1


def report(step):
    if step.status == 0:
        print(f"pass  {step.seconds:7.1f} s  {step.target}", flush=True)
        return False
    if step.stopped:
        print(f"stop  {step.seconds:7.1f} s  {step.target}  (stopped after the failure, log {step.log})", flush=True)
    else:
        print(f"FAIL  {step.seconds:7.1f} s  {step.target}  (exit {step.status}, log {step.log})", flush=True)
        tail(step.log)
    return True


if __name__ == "__main__":
    sys.exit(main())
