#!/usr/bin/env python3
# Sustained-rate seed regression

import argparse
import concurrent.futures
import os
import pathlib
import re
import signal
import subprocess
import sys
import time

FULL_RATE = 1000

RATE_LINE = re.compile(
    r"^rate: mixed ingress (\d+) egress (\d+), drain ingress (\d+) egress (\d+), "
    r"same-bank ingress (\d+) egress (\d+)$", re.M)
FAILED_LINE = re.compile(r"^failed (\d+) times: (\w+): (.*)$", re.M)
END_LINE = re.compile(r"^BENCH (PASS|FAIL)(.*)$", re.M)

COLUMNS = ("mixed_in", "mixed_out", "drain_in", "drain_out", "same_in", "same_out")
JUDGED = {"mixed_in": "mixed ingress", "mixed_out": "mixed egress",
          "drain_in": "drain ingress", "drain_out": "drain egress"}

# Failed bench checks that only restate a rate of the rate line. The bench
# strips the digits from a failure's kind, so "queue 0 drain" reads "queue  drain".
RATE_KINDS = ("workload: queue  drain", "workload: reads and writes on the same banks")


def read_seeds(path):
    seeds = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        if not text.isdigit():
            sys.exit(f"rate-seeds: {path}:{number}: not a seed: {line!r}")
        seeds.append(int(text))
    if not seeds:
        sys.exit(f"rate-seeds: {path} lists no seed")
    return seeds


def run_seed(bench, seed, period, timeout, log_dir):
    log = log_dir / f"seed_{seed}.log"
    command = [bench, "+test=workload", f"+seed={seed}", f"+period_ns={period}"]
    start = time.monotonic()
    # Run in a session of its own, so that a time-out ends every process the run started
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True, errors="replace", start_new_session=True)
    try:
        output, _ = process.communicate(timeout=timeout)
        status = process.returncode
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
        status = None
    seconds = time.monotonic() - start
    log.write_text(output)
    return judge(seed, output, status, timeout) | {"seconds": seconds, "log": str(log)}


def judge(seed, output, status, timeout):
    result = {"seed": seed, "figures": None, "misses": [], "notes": []}

    # Find how the run ended
    end = END_LINE.findall(output)
    if status is None:
        result["misses"].append(f"timed out after {timeout} s")
    elif status < 0:
        result["misses"].append(f"crashed (signal {-status})")
    elif not end:
        result["misses"].append(f"ended without a verdict (exit {status})")
    elif "watchdog" in end[-1][1]:
        result["misses"].append("bench watchdog")

    # Read the rate line
    found = RATE_LINE.findall(output)
    if not found:
        result["misses"].append("no rate line")
    else:
        result["figures"] = dict(zip(COLUMNS, (int(value) for value in found[-1])))
        for column, name in JUDGED.items():
            if result["figures"][column] < FULL_RATE:
                result["misses"].append(f"{name} {result['figures'][column]}")
        if result["figures"]["same_out"] < FULL_RATE or result["figures"]["same_in"] < FULL_RATE:
            result["notes"].append("same-bank below full rate, listed")

    # Refuse the figures of a run that failed any other check
    for count, unit, kind in FAILED_LINE.findall(output):
        if not f"{unit}: {kind}".startswith(RATE_KINDS):
            result["misses"].append(f"{unit} check failed {count} times: {kind.strip()}")
    if end and end[-1][0] == "FAIL" and "watchdog" not in end[-1][1] and not FAILED_LINE.search(output):
        result["misses"].append("bench failed without naming a check")
    if end and end[-1][0] == "PASS" and status:
        result["misses"].append(f"exit {status} after BENCH PASS")
    return result


def table(results):
    header = ("seed", "mixed in", "mixed out", "drain in", "drain out", "same in", "same out", "verdict")
    rows = []
    for result in sorted(results, key=lambda entry: entry["seed"]):
        figures = result["figures"] or {}
        cells = [str(result["seed"])] + [str(figures.get(column, "-")) for column in COLUMNS]
        verdict = "FAIL: " + "; ".join(result["misses"]) if result["misses"] else "pass"
        if result["notes"] and not result["misses"]:
            verdict += " (" + "; ".join(result["notes"]) + ")"
        rows.append(cells + [verdict])
    widths = [max(len(row[index]) for row in rows + [list(header)]) for index in range(len(header) - 1)]
    lines = ["  ".join(text.rjust(width) for text, width in zip(header, widths)) + "  " + header[-1]]
    for row in rows:
        lines.append("  ".join(text.rjust(width) for text, width in zip(row, widths)) + "  " + row[-1])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Run the workload at every listed seed and judge its rates")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--seeds", required=True)
    parser.add_argument("--jobs", type=int, required=True)
    parser.add_argument("--timeout", type=float, required=True)
    parser.add_argument("--period", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    bench = pathlib.Path(arguments.bench)
    if not bench.is_file():
        sys.exit(f"rate-seeds: no bench at {bench}")
    seeds = read_seeds(arguments.seeds)
    log_dir = pathlib.Path(arguments.out)
    log_dir.mkdir(parents=True, exist_ok=True)

    # Run the seeds side by side
    print(f"rate-seeds: {len(seeds)} seeds of {bench} on {arguments.jobs} jobs, logs in {log_dir}", flush=True)
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run_seed, str(bench.resolve()), seed, arguments.period, arguments.timeout, log_dir)
                   for seed in seeds]
        for future in concurrent.futures.as_completed(futures):
            result = future.result()
            results.append(result)
            state = "FAIL" if result["misses"] else "pass"
            print(f"rate-seeds: seed {result['seed']} {state} in {result['seconds']:.1f} s", flush=True)

    # Print the table and the verdict
    text = table(results)
    failed = [result["seed"] for result in sorted(results, key=lambda entry: entry["seed"]) if result["misses"]]
    listed = [result["seed"] for result in sorted(results, key=lambda entry: entry["seed"]) if result["notes"]]
    summary = f"rate-seeds: {len(failed)} of {len(seeds)} seeds failed"
    if failed:
        summary += " (" + " ".join(str(seed) for seed in failed) + ")"
    if listed:
        summary += f"; same-bank below full rate, not judged, at seeds {' '.join(str(seed) for seed in listed)}"
    print(text)
    print(summary)
    (log_dir / "table.txt").write_text(text + "\n" + summary + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
