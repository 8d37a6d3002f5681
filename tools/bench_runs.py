#!/usr/bin/env python3
"""Run every bench entry of the design file with one simulator command and judge each log."""

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

FAIL_WORDS = re.compile(r"BENCH FAIL|%Error|\$error|Assertion failed|assertion .*failed|Segmentation fault|core dumped", re.I)


def judge(log, status):
    lines = [line for line in log.splitlines() if line.strip()]

    # the simulator's own footer is not the bench's last line
    bench_lines = [line for line in lines if not line.startswith("- ") and not line.startswith("poppy:")]
    if status != 0:
        return f"exit status {status}"
    if not bench_lines:
        return "no output"
    for line in lines:
        if FAIL_WORDS.search(line):
            return line.strip()[:160]
    if bench_lines[-1].strip() != "BENCH PASS":
        return f"last line is not BENCH PASS: {bench_lines[-1].strip()[:160]}"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="designs/laterite_trc.json")
    parser.add_argument("--logs", required=True, help="folder for run_NAME.log")
    parser.add_argument("--only", nargs="*", help="run names to keep, such as test=lock")
    parser.add_argument("--judge", help="judge one log file and exit")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- simulator command; plusargs are appended")
    args = parser.parse_args()

    if args.judge:
        path = Path(args.judge)
        verdict = judge(path.read_text(errors="replace"), 0) if path.is_file() else "no log"
        print(f"{path.name}: {'pass' if verdict is None else 'FAIL (' + verdict + ')'}")
        return 0 if verdict is None else 1

    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no simulator command")
    design = json.loads(Path(args.design).read_text())
    period = design["clocks"][0]["period_ns"]
    entries = design["bench"]["plusargs"]
    if not entries:
        print("no bench runs in the design file")
        return 1
    logs = Path(args.logs)
    logs.mkdir(parents=True, exist_ok=True)

    passed = failed = 0
    total = 0.0
    for entry in entries:
        plusargs = entry.split() + [f"+period_ns={period}"]
        name = ",".join(word.lstrip("+") for word in entry.split())
        if args.only and name not in args.only:
            continue
        log_path = logs / f"run_{name.replace('=', '_').replace(',', '_')}.log"
        start = time.monotonic()
        try:
            result = subprocess.run(command + plusargs, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, timeout=600)
            output = result.stdout.decode(errors="replace")
            status = result.returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            output = f"could not run: {error}\n"
            status = -1
        seconds = time.monotonic() - start
        total += seconds
        log_path.write_text(output)
        verdict = judge(output, status)
        if verdict is None:
            passed += 1
            print(f"pass  {name:16s} {seconds:7.2f} s")
        else:
            failed += 1
            print(f"FAIL  {name:16s} {seconds:7.2f} s  {verdict}")
    if passed + failed == 0:
        print("no run matched")
        return 1
    print(f"{passed} passed, {failed} failed, {total:.1f} s in all")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
