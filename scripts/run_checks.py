#!/usr/bin/env python3
"""Run the named checks of a manifest in parallel and print one line per check and a summary."""
import argparse
import concurrent.futures
import os
import signal
import subprocess
import sys
import time


def read_manifest(path):
    """Checks as (name, timeout, command, stage); a line '---' starts the next stage."""
    checks = []
    stage = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if line == "---":
                stage += 1
                continue
            parts = [part.strip() for part in line.split("|")]
            if len(parts) != 3:
                sys.exit(f"run_checks: {path}:{number}: expected 'name | timeout | command'")
            name, timeout, command = parts
            checks.append((name, int(timeout), command, stage))
    return checks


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
    name, timeout, command, _ = check
    log = os.path.join(log_dir, name + ".log")
    start = time.time()
    with open(log, "w") as handle:
        # own session, so a time-out ends the whole tree of the check
        process = subprocess.Popen(command, shell=True, stdout=handle, stderr=subprocess.STDOUT,
                                   stdin=subprocess.DEVNULL, start_new_session=True)
        try:
            returncode = process.wait(timeout=timeout)
            status = "pass" if returncode == 0 else f"exit {returncode}"
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = f"time-out after {timeout} s"
    return name, status, time.time() - start, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("manifest")
    parser.add_argument("--misses", default="tests/known_misses.txt")
    parser.add_argument("--logs", default="build/checks")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()

    checks = read_manifest(args.manifest)
    if args.only:
        checks = [check for check in checks if check[0] in args.only]
    if not checks:
        sys.exit("run_checks: no check selected")
    misses = read_misses(args.misses)
    os.makedirs(args.logs, exist_ok=True)

    passed, failed, expected, fixed = [], [], [], []
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for stage in sorted({check[3] for check in checks}):
            futures = [pool.submit(run, check, args.logs) for check in checks if check[3] == stage]
            results.extend(future.result() for future in concurrent.futures.as_completed(futures))
            report(results[-len(futures):], misses, passed, failed, expected, fixed)

    print(f"known misses: {len(expected)}" + (f" ({', '.join(sorted(expected))})" if expected else ""))
    # a listed miss that passes is still counted as a failure, so the list stays true
    print(f"checks: {len(passed)} passed, {len(failed) + len(fixed)} failed")
    sys.exit(1 if failed or fixed else 0)


def report(results, misses, passed, failed, expected, fixed):
    for name, status, seconds, log in results:
        if status == "pass":
            if name in misses:
                fixed.append(name)
                print(f"PASS {name} ({seconds:.0f} s), listed as a known miss: remove it from the list", flush=True)
            else:
                passed.append(name)
                print(f"PASS {name} ({seconds:.0f} s)", flush=True)
        elif name in misses:
            expected.append(name)
            print(f"MISS {name} ({status}, {seconds:.0f} s): known miss, {misses[name]}", flush=True)
        else:
            failed.append(name)
            print(f"FAIL {name} ({status}, {seconds:.0f} s), log {log}", flush=True)
            with open(log) as handle:
                tail = handle.readlines()[-15:]
            for line in tail:
                print("    " + line.rstrip())


if __name__ == "__main__":
    main()
