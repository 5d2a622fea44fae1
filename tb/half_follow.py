#!/usr/bin/env python3
# Half-follow rate over seeds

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

RATE_LINE = re.compile(r"^half-follow: seed (\d+) ingress ([\d.]+) egress ([\d.]+) beats per 1,000 cycles", re.M)
FAILED_LINE = re.compile(r"^failed (\d+) times: (\w+): (.*)$", re.M)
END_LINE = re.compile(r"^BENCH (PASS|FAIL)(.*)$", re.M)

# The bench's own failure for a rate below full rate, which the rate line
# already gives. The bench strips the digits from a failure's kind.
RATE_KIND = "half_follow: half-follow rate:"


def run_seed(bench, seed, period, timeout, log_dir, listed):
    log = log_dir / f"seed_{seed}.log"
    command = [bench, "+test=half_follow", f"+seed={seed}", f"+period_ns={period}"]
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
    log.write_text(output)
    result = judge(seed, output, status, timeout, listed)
    result.update(seconds=time.monotonic() - start, log=str(log))
    return result


def judge(seed, output, status, timeout, listed):
    result = {"seed": seed, "figures": None, "misses": [], "listed": []}

    # Find how the run ended
    end = END_LINE.findall(output)
    if status is None:
        result["misses"].append(f"timed out after {timeout:.0f} s")
    elif status < 0:
        result["misses"].append(f"crashed (signal {-status})")
    elif not end:
        result["misses"].append(f"ended without a verdict (exit {status})")
    elif "watchdog" in end[-1][1]:
        result["misses"].append("bench watchdog")

    # Judge the rates
    found = RATE_LINE.findall(output)
    if not found:
        result["misses"].append("no rate line")
    else:
        ran_seed, ingress, egress = found[-1]
        result["figures"] = (float(ingress), float(egress))
        if int(ran_seed) != seed:
            result["misses"].append(f"ran at seed {ran_seed}")
        for name, value, floor in zip(("ingress", "egress"), result["figures"], listed):
            if value < FULL_RATE and floor is not None and value >= floor:
                result["listed"].append(f"{name} {value:.2f}")
            elif value < FULL_RATE:
                result["misses"].append(f"{name} {value:.2f}")

    # Refuse a run that failed any other check
    for count, unit, kind in FAILED_LINE.findall(output):
        if not f"{unit}: {kind}".startswith(RATE_KIND):
            result["misses"].append(f"{unit} check failed {count} times: {kind.strip()}")
    if end and end[-1][0] == "FAIL" and "watchdog" not in end[-1][1] and not FAILED_LINE.search(output):
        result["misses"].append("bench failed without naming a check")
    if end and end[-1][0] == "PASS" and status:
        result["misses"].append(f"exit {status} after BENCH PASS")
    return result


def main():
    parser = argparse.ArgumentParser(description="Run the half_follow test at every seed and judge it against full rate")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--seeds", type=int, nargs="+", required=True)
    parser.add_argument("--jobs", type=int, required=True)
    parser.add_argument("--timeout", type=float, required=True)
    parser.add_argument("--period", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--listed-ingress", type=float, help="listed figure: a lower ingress rate down to it is a listed miss")
    parser.add_argument("--listed-egress", type=float, help="listed figure: a lower egress rate down to it is a listed miss")
    arguments = parser.parse_args()
    listed = (arguments.listed_ingress, arguments.listed_egress)
    if (listed[0] is None) != (listed[1] is None):
        sys.exit("half-follow: give both listed figures or neither")

    bench = pathlib.Path(arguments.bench)
    if not bench.is_file():
        sys.exit(f"half-follow: no bench at {bench}")
    log_dir = pathlib.Path(arguments.out)
    log_dir.mkdir(parents=True, exist_ok=True)

    # Run the seeds side by side
    seeds = arguments.seeds
    print(f"half-follow: {len(seeds)} seeds of {bench} on {arguments.jobs} jobs, logs in {log_dir}", flush=True)
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run_seed, str(bench.resolve()), seed, arguments.period, arguments.timeout, log_dir,
                               listed) for seed in seeds]
        for future in concurrent.futures.as_completed(futures):
            result = future.result()
            results.append(result)
            state = "FAIL" if result["misses"] else ("miss (listed)" if result["listed"] else "pass")
            print(f"half-follow: seed {result['seed']} {state} in {result['seconds']:.1f} s", flush=True)

    # Print every seed, then the lowest figures and the verdict
    lines = [f"{'seed':>6}  {'ingress':>8}  {'egress':>8}  verdict"]
    for result in sorted(results, key=lambda entry: entry["seed"]):
        cells = [f"{value:.2f}" for value in result["figures"]] if result["figures"] else ["-", "-"]
        if result["misses"]:
            verdict = "FAIL: " + "; ".join(result["misses"])
        elif result["listed"]:
            verdict = "miss (listed): " + "; ".join(result["listed"])
        else:
            verdict = "pass"
        lines.append(f"{result['seed']:>6}  {cells[0]:>8}  {cells[1]:>8}  {verdict}")
    measured = [result["figures"] for result in results if result["figures"]]
    if measured:
        lines.append(f"half-follow: lowest ingress {min(figures[0] for figures in measured):.2f}, lowest egress "
                     f"{min(figures[1] for figures in measured):.2f} beats per 1,000 cycles, full rate {FULL_RATE}")
    failed = sorted(result["seed"] for result in results if result["misses"])
    summary = f"half-follow: {len(failed)} of {len(seeds)} seeds failed"
    if failed:
        summary += " (" + " ".join(str(seed) for seed in failed) + ")"
    missed = sorted(result["seed"] for result in results if result["listed"] and not result["misses"])
    if missed:
        summary += f", {len(missed)} below full rate within the listed figures of {listed[0]:g} ingress and {listed[1]:g} egress"
    lines.append(summary)
    text = "\n".join(lines)
    print(text)
    (log_dir / "table.txt").write_text(text + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
