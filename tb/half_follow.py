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
PART_CYCLES = 20000

RATE_LINE = re.compile(r"^half-follow: seed (\d+) credits (\d+) window (\d+) ingress ([\d.]+) egress ([\d.]+) "
                       r"beats per 1,000 cycles", re.M)
PART_LINE = re.compile(r"^half-follow: part (\d+) cycles (\d+) to (\d+) ingress ([\d.]+) egress ([\d.]+)$", re.M)
COUNTERS_LINE = re.compile(r"counters: RX (\d+), ADMITTED (\d+), DROPLEN (\d+), DROPQ\+DROPBUF (\d+)")
FAILED_LINE = re.compile(r"^failed (\d+) times: (\w+): (.*)$", re.M)
END_LINE = re.compile(r"^BENCH (PASS|FAIL)(.*)$", re.M)

# The bench's own failure for a rate below full rate, which the rate line
# already gives. The bench strips the digits from a failure's kind.
RATE_KIND = "half_follow: half-follow rate:"


def run_seed(bench, seed, credits, window, period, timeout, log_dir, listed):
    log = log_dir / f"credits_{credits}_seed_{seed}.log"
    command = [bench, "+test=half_follow", f"+seed={seed}", f"+mem_credits={credits}", f"+window_cycles={window}",
               f"+period_ns={period}"]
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
    result = judge(seed, credits, window, output, status, timeout, listed)
    result.update(seconds=time.monotonic() - start, log=str(log))
    return result


def judge(seed, credits, window, output, status, timeout, listed):
    result = {"seed": seed, "figures": None, "parts": [], "misses": [], "listed": []}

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

    # Judge the whole window's rates
    found = RATE_LINE.findall(output)
    if not found:
        result["misses"].append("no rate line")
    else:
        ran_seed, ran_credits, ran_window, ingress, egress = found[-1]
        result["figures"] = (float(ingress), float(egress))
        if int(ran_seed) != seed:
            result["misses"].append(f"ran at seed {ran_seed}")
        if int(ran_credits) != credits:
            result["misses"].append(f"ran at MEM_CREDITS {ran_credits}, not {credits}")
        if int(ran_window) != window:
            result["misses"].append(f"measured {ran_window} cycles, not {window}")
        for name, value, floor in zip(("ingress", "egress"), result["figures"], listed):
            if value < FULL_RATE and floor is not None and value >= floor:
                result["listed"].append(f"{name} {value:.2f}")
            elif value < FULL_RATE:
                result["misses"].append(f"{name} {value:.2f}")

        # The parts must cover the window that the rate line gives
        result["parts"] = [(float(part[3]), float(part[4])) for part in PART_LINE.findall(output)]
        covered = [(int(part[1]), int(part[2])) for part in PART_LINE.findall(output)]
        expected = [(low, min(low + PART_CYCLES, int(ran_window))) for low in range(0, int(ran_window), PART_CYCLES)]
        if covered != expected:
            result["misses"].append(f"parts cover {covered[-1][1] if covered else 0} of {ran_window} cycles")

    # Refuse a run that refused a packet
    counters = COUNTERS_LINE.findall(output)
    if not counters:
        result["misses"].append("no counters line")
    else:
        received, admitted, drop_length, drop_space = (int(value) for value in counters[-1])
        if received != admitted:
            result["misses"].append(f"refused {received - admitted} of {received} packets (DROPLEN {drop_length}, "
                                    f"DROPQ+DROPBUF {drop_space})")

    # Refuse a run that failed any other check
    for count, unit, kind in FAILED_LINE.findall(output):
        if not f"{unit}: {kind}".startswith(RATE_KIND):
            result["misses"].append(f"{unit} check failed {count} times: {kind.strip()}")
    if end and end[-1][0] == "FAIL" and "watchdog" not in end[-1][1] and not FAILED_LINE.search(output):
        result["misses"].append("bench failed without naming a check")
    if end and end[-1][0] == "PASS" and status:
        result["misses"].append(f"exit {status} after BENCH PASS")
    return result


def part_table(results, index, name):
    lines = [f"half-follow: {name} per part of {PART_CYCLES:,} cycles"]
    for result in results:
        cells = " ".join(f"{part[index]:8.2f}" for part in result["parts"])
        lines.append(f"{result['seed']:>6}  {cells}".rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser(description="Run the half_follow test at every seed and judge it against full rate")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--seeds", type=int, nargs="+", required=True)
    parser.add_argument("--credits", type=int, required=True, help="MEM_CREDITS of every run")
    parser.add_argument("--window", type=int, required=True, help="cycles measured, from 3,000 after the first return")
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
    if arguments.window <= 0:
        sys.exit(f"half-follow: a window of {arguments.window} cycles")

    bench = pathlib.Path(arguments.bench)
    if not bench.is_file():
        sys.exit(f"half-follow: no bench at {bench}")
    log_dir = pathlib.Path(arguments.out)
    log_dir.mkdir(parents=True, exist_ok=True)

    # Run the seeds side by side
    seeds = arguments.seeds
    credits = arguments.credits
    print(f"half-follow: MEM_CREDITS {credits}, {arguments.window:,} cycles, {len(seeds)} seeds of {bench} "
          f"on {arguments.jobs} jobs, logs in {log_dir}", flush=True)
    started = time.monotonic()
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run_seed, str(bench.resolve()), seed, credits, arguments.window, arguments.period,
                               arguments.timeout, log_dir, listed) for seed in seeds]
        for future in concurrent.futures.as_completed(futures):
            result = future.result()
            results.append(result)
            state = "FAIL" if result["misses"] else ("miss (listed)" if result["listed"] else "pass")
            figures = (f", ingress {result['figures'][0]:.2f} egress {result['figures'][1]:.2f}"
                       if result["figures"] else "")
            print(f"half-follow: MEM_CREDITS {credits} seed {result['seed']} {state} in {result['seconds']:.1f} s"
                  f"{figures}", flush=True)

    # Print every seed, its parts, then the lowest figures and the verdict
    results.sort(key=lambda entry: entry["seed"])
    lines = [f"half-follow: MEM_CREDITS {credits}, {arguments.window:,} cycles from 3,000 after the first return",
             f"{'seed':>6}  {'ingress':>8}  {'egress':>8}  {'seconds':>7}  verdict"]
    for result in results:
        cells = [f"{value:.2f}" for value in result["figures"]] if result["figures"] else ["-", "-"]
        if result["misses"]:
            verdict = "FAIL: " + "; ".join(result["misses"])
        elif result["listed"]:
            verdict = "miss (listed): " + "; ".join(result["listed"])
        else:
            verdict = "pass"
        lines.append(f"{result['seed']:>6}  {cells[0]:>8}  {cells[1]:>8}  {result['seconds']:>7.0f}  {verdict}")
    lines += part_table(results, 0, "ingress")
    lines += part_table(results, 1, "egress")
    measured = [result["figures"] for result in results if result["figures"]]
    if measured:
        parts = [part for result in results for part in result["parts"]]
        lowest_parts = (f", lowest part {min(part[0] for part in parts):.2f} ingress and "
                        f"{min(part[1] for part in parts):.2f} egress" if parts else "")
        lines.append(f"half-follow: MEM_CREDITS {credits}: lowest ingress {min(figures[0] for figures in measured):.2f}, "
                     f"lowest egress {min(figures[1] for figures in measured):.2f} beats per 1,000 cycles{lowest_parts}, "
                     f"full rate {FULL_RATE}")
    failed = [result["seed"] for result in results if result["misses"]]
    summary = f"half-follow: MEM_CREDITS {credits}: {len(failed)} of {len(seeds)} seeds failed"
    if failed:
        summary += " (" + " ".join(str(seed) for seed in failed) + ")"
    missed = [result["seed"] for result in results if result["listed"] and not result["misses"]]
    if missed:
        summary += f", {len(missed)} below full rate within the listed figures of {listed[0]:g} ingress and {listed[1]:g} egress"
    summary += f", {time.monotonic() - started:.0f} s"
    lines.append(summary)
    text = "\n".join(lines)
    print(text)
    (log_dir / "table.txt").write_text(text + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
