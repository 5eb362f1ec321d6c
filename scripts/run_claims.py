import argparse
import concurrent.futures
import json
import pathlib
import re
import subprocess
import sys
import time

CLAIMS = ("rice", "drain", "walk_wait")     # summaries that every run must print
RUN_TIMEOUT_S = 300


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def run_bench(command, plusargs, log_dir):
    log = log_dir / f"{run_name(plusargs)}.log"
    start = time.monotonic()
    try:
        with log.open("w") as out:
            status = subprocess.run(command + plusargs.split(), stdout=out, stderr=subprocess.STDOUT,
                                    timeout=RUN_TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        return [f"no end after {RUN_TIMEOUT_S} s"], {}, time.monotonic() - start
    seconds = time.monotonic() - start

    lines = log.read_text(errors="replace").splitlines()
    problems = [line.strip() for line in lines if "CLAIM FAIL" in line]
    summaries = {}
    for line in lines:
        match = re.fullmatch(r"CLAIM (\w+): (.+)", line.strip())
        if match:
            summaries[match.group(1)] = match.group(2)
    if status != 0:
        problems.append(f"exit status {status}, see {log}")
    elif not any(line.strip() == "BENCH PASS" for line in lines):
        problems.append(f"no BENCH PASS line in {log}")
    else:
        for claim in CLAIMS:
            if claim not in summaries:
                problems.append(f"no summary of the {claim} checker in {log}")
    return problems, summaries, seconds


def main():
    parser = argparse.ArgumentParser(description="Bench runs of the design description with the claim checkers")
    parser.add_argument("design", type=pathlib.Path)
    parser.add_argument("log_dir", type=pathlib.Path)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("command", nargs="+", help="the bench and its run options, after --")
    args = parser.parse_args()

    runs = json.loads(args.design.read_text())["bench"]["plusargs"]
    if not runs:
        print(f"CLAIMS FAIL: {args.design} lists no bench runs")
        return 1
    args.log_dir.mkdir(parents=True, exist_ok=True)

    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = pool.map(lambda plusargs: run_bench(args.command, plusargs, args.log_dir), runs)
        for plusargs, (problems, summaries, seconds) in zip(runs, results):
            figures = "; ".join(f"{claim} {summaries[claim]}" for claim in CLAIMS if claim in summaries)
            verdict = "FAIL" if problems else "PASS"
            print(f"{run_name(plusargs)}: {figures} ({seconds:.1f} s) {verdict}")
            for problem in problems:
                print(f"  {problem}")
            failed += bool(problems)

    passed = len(runs) - failed
    print(f"CLAIMS {'FAIL' if failed else 'PASS'}: {passed} of {len(runs)} bench runs")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
