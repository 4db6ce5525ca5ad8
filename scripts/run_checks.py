#!/usr/bin/env python3
"""Run the checks of a manifest side by side, each once the checks it waits for have ended, and print one
line per check and a summary."""
import argparse
import concurrent.futures
import os
import signal
import subprocess
import sys
import threading
import time


def read_checks(path):
    """Checks in file order as dicts (name, timeout, command, after, line). The optional fourth field
    names the checks that must end first. A line '---' makes every later check wait for the checks
    of the stage above it as well."""
    checks = []
    stage, above = [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if line == "---":
                if stage:
                    stage, above = [], stage
                continue
            where = f"run_checks: {path}:{number}"
            parts = [part.strip() for part in line.split("|")]
            if len(parts) not in (3, 4):
                sys.exit(f"{where}: expected 'name | timeout | command' or 'name | timeout | command | after'")
            name, timeout, command = parts[:3]
            after = parts[3].split() if len(parts) == 4 else []
            if not name or len(name.split()) != 1:
                sys.exit(f"{where}: the name must be one word")
            if not timeout.isdigit() or int(timeout) == 0:
                sys.exit(f"{where}: time-out {timeout!r} is not a whole number of seconds")
            if not command:
                sys.exit(f"{where}: {name} has no command")
            if len(parts) == 4 and not after:
                sys.exit(f"{where}: {name} has an empty 'after' field")
            if any(check["name"] == name for check in checks):
                sys.exit(f"{where}: {name} is listed twice")
            checks.append({"name": name, "timeout": int(timeout), "command": command,
                           "after": above + [other for other in after if other not in above], "line": number})
            stage.append(name)

    names = {check["name"] for check in checks}
    for check in checks:
        unknown = [other for other in check["after"] if other not in names]
        if unknown:
            sys.exit(f"run_checks: {path}:{check['line']}: {check['name']} waits for {' '.join(unknown)}, "
                     "which the manifest does not list")
    cycle = find_cycle(checks)
    if cycle:
        sys.exit(f"run_checks: {path}: checks wait for each other: {' -> '.join(cycle)}")
    return checks


def find_cycle(checks):
    """One chain of checks that leads back to its start, or None."""
    after = {check["name"]: check["after"] for check in checks}
    state = {}
    chain = []

    def visit(name):
        state[name] = "open"
        chain.append(name)
        for other in after[name]:
            if state.get(other) == "open":
                return chain[chain.index(other):] + [other]
            if other not in state:
                found = visit(other)
                if found:
                    return found
        state[name] = "done"
        chain.pop()
        return None

    for check in checks:
        if check["name"] not in state:
            found = visit(check["name"])
            if found:
                return found
    return None


def stages(checks):
    """Stage of each check, one above the highest stage of the checks it waits for."""
    after = {check["name"]: check["after"] for check in checks}
    stage = {}

    def level(name):
        if name not in stage:
            stage[name] = 1 + max((level(other) for other in after[name]), default=-1)
        return stage[name]

    for name in after:
        level(name)
    return stage


def read_manifest(path):
    """Checks as (name, timeout, command, stage), the form that coverage.py and planted_faults.py read."""
    checks = read_checks(path)
    stage = stages(checks)
    return [(check["name"], check["timeout"], check["command"], stage[check["name"]]) for check in checks]


def read_misses(path):
    misses = {}
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                if line and not line.startswith("#"):
                    name, _, reason = line.partition("|")
                    misses[name.strip()] = reason.strip()
    return misses


def run(check, log_dir):
    """Runs one check in its own session; returns its name, status, wall seconds, CPU seconds and log.
    The CPU time is that of the check's whole process tree (user and system), from wait4."""
    name, timeout, command = check["name"], check["timeout"], check["command"]
    log = os.path.join(log_dir, name + ".log")
    start = time.time()
    timed_out = threading.Event()
    with open(log, "w") as handle:
        # own session, so a time-out ends the whole tree of the check
        process = subprocess.Popen(command, shell=True, stdout=handle, stderr=subprocess.STDOUT,
                                   stdin=subprocess.DEVNULL, start_new_session=True)

        def kill():
            timed_out.set()
            try:
                os.killpg(process.pid, signal.SIGKILL)
            except ProcessLookupError:
                pass

        timer = threading.Timer(timeout, kill)
        timer.start()
        try:
            _, wait_status, usage = os.wait4(process.pid, 0)
        finally:
            timer.cancel()
        process.returncode = os.waitstatus_to_exitcode(wait_status)
        cpu = usage.ru_utime + usage.ru_stime
        if timed_out.is_set():
            status = f"time-out after {timeout} s"
        else:
            status = "pass" if process.returncode == 0 else f"exit {process.returncode}"
    # the status alone, for a later check of the same run (planted_faults.py --clean-results)
    with open(os.path.join(log_dir, name + ".result"), "w") as handle:
        handle.write(status + "\n")
    return name, status, time.time() - start, cpu, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("manifest")
    parser.add_argument("--misses", default="tests/known_misses.txt")
    parser.add_argument("--logs", default="build/checks")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()
    if args.jobs < 1:
        sys.exit("run_checks: --jobs must be at least 1")

    checks = read_checks(args.manifest)
    if args.only:
        unknown = sorted(set(args.only) - {check["name"] for check in checks})
        if unknown:
            sys.exit(f"run_checks: {args.manifest} does not list {' '.join(unknown)}")
        # a selected check waits only for the selected checks among its own
        checks = [dict(check, after=[other for other in check["after"] if other in args.only])
                  for check in checks if check["name"] in args.only]
    if not checks:
        sys.exit("run_checks: no check selected")
    misses = read_misses(args.misses)
    os.makedirs(args.logs, exist_ok=True)

    # Checks start in file order once every check they wait for has ended, whatever the results,
    # as a later stage did. A check's own result then shows whether it needed what failed.
    passed, failed, expected, fixed = [], [], [], []
    waiting = list(checks)
    ended = set()
    running = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        while waiting or running:
            for check in list(waiting):
                if len(running) == args.jobs:
                    break
                if all(other in ended for other in check["after"]):
                    waiting.remove(check)
                    running[pool.submit(run, check, args.logs)] = check["name"]
            if not running:
                sys.exit("run_checks: no check can start: " + " ".join(check["name"] for check in waiting))
            finished, _ = concurrent.futures.wait(running, return_when=concurrent.futures.FIRST_COMPLETED)
            for future in finished:
                ended.add(running.pop(future))
                report([future.result()], misses, passed, failed, expected, fixed)

    print(f"CPU time of all checks: {sum(cpu_seconds):.0f} s")
    print(f"known misses: {len(expected)}" + (f" ({', '.join(sorted(expected))})" if expected else ""))
    # a listed miss that passes is still counted as a failure, so the list stays true
    print(f"checks: {len(passed)} passed, {len(failed) + len(fixed)} failed")
    sys.exit(1 if failed or fixed else 0)


cpu_seconds = []


def report(results, misses, passed, failed, expected, fixed):
    for name, status, seconds, cpu, log in results:
        cpu_seconds.append(cpu)
        if status == "pass":
            if name in misses:
                fixed.append(name)
                print(f"PASS {name} ({seconds:.0f} s, {cpu:.0f} CPU s), listed as a known miss: remove it from the list", flush=True)
            else:
                passed.append(name)
                print(f"PASS {name} ({seconds:.0f} s, {cpu:.0f} CPU s)", flush=True)
        elif name in misses:
            expected.append(name)
            print(f"MISS {name} ({status}, {seconds:.0f} s, {cpu:.0f} CPU s): known miss, {misses[name]}", flush=True)
        else:
            failed.append(name)
            print(f"FAIL {name} ({status}, {seconds:.0f} s, {cpu:.0f} CPU s), log {log}", flush=True)
            with open(log) as handle:
                tail = handle.readlines()[-15:]
            for line in tail:
                print("    " + line.rstrip())


if __name__ == "__main__":
    main()
