#!/usr/bin/env python3
"""Run sign-off jobs with at most a set number at once, and measure each.

Each job is NAME=LOG=COMMAND. The command runs through the shell in a
session of its own, with its output in LOG. Every two seconds the resident
memory of all processes of the session is summed; the peak of that sum and
the wall time are written to the table. A job has a verdict when the last
line of its log that starts with SIGNOFF names one (PASS, OPEN, PARTIAL,
FAIL or ERROR). A job without a verdict (killed, crashed, timed out, or
ended with no verdict line) fails the run, and its last lines name the job
and the reason.

    signoff_jobs.py --jobs 2 --timeout 14400 --table T.tsv NAME=LOG=CMD ...
    signoff_jobs.py --default-jobs --peak-gib 13.7 --headroom 1.2 --reserve-gib 6
"""

import argparse
import os
import re
import signal
import subprocess
import sys
import time

VERDICT = re.compile(r"^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)\b")
PAGE = os.sysconf("SC_PAGE_SIZE")


def mem_total_gib():
    with open("/proc/meminfo") as handle:
        for line in handle:
            if line.startswith("MemTotal:"):
                return int(line.split()[1]) / (1024 * 1024)
    raise SystemExit("signoff_jobs: FAIL no MemTotal in /proc/meminfo")


def default_jobs(peak_gib, headroom, reserve_gib, most):
    """Runs at once that fit the machine's memory beside a reserve.

    Each run is given its measured peak times the headroom, since the peak
    is sampled and a run on other inputs may need more."""
    if peak_gib <= 0 or headroom < 1:
        raise SystemExit("signoff_jobs: FAIL the measured peak must be positive and the headroom at least 1")
    fit = int((mem_total_gib() - reserve_gib) // (peak_gib * headroom))
    return max(1, min(most, fit))


def short_verdict(line):
    """The verdict word and the configuration's name."""
    words = line.split()
    return " ".join(words[:3]).rstrip(":")


def session_rss(sid):
    """Resident bytes of every process in a session."""
    total = 0
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                stat = handle.read()
            # The command name is in parentheses and may hold spaces
            fields = stat[stat.rindex(")") + 2:].split()
            if int(fields[3]) != sid:
                continue
            with open(f"/proc/{entry}/statm") as handle:
                total += int(handle.read().split()[1]) * PAGE
        except (OSError, ValueError, IndexError):
            continue
    return total


def verdict_of(log):
    verdict = None
    try:
        with open(log, errors="replace") as handle:
            for line in handle:
                match = VERDICT.match(line)
                if match:
                    verdict = line.strip()
    except OSError:
        return None
    return verdict


def describe(returncode, timed_out):
    if timed_out:
        return "timed out"
    if returncode < 0:
        number = -returncode
        name = signal.Signals(number).name if number in signal.Signals._value2member_map_ else str(number)
        text = f"killed by signal {number} ({name})"
        if number == signal.SIGKILL:
            text += ", as the kernel's out-of-memory killer does"
        return text
    return f"exit status {returncode}"


class Job:
    def __init__(self, spec):
        parts = spec.split("=", 2)
        if len(parts) != 3 or not all(parts):
            raise SystemExit(f"signoff_jobs: FAIL job '{spec}' is not NAME=LOG=COMMAND")
        self.name, self.log, self.command = parts
        self.process = None
        self.start = None
        self.end = None
        self.peak = 0
        self.timed_out = False

    def launch(self):
        os.makedirs(os.path.dirname(self.log) or ".", exist_ok=True)
        handle = open(self.log, "w")
        self.process = subprocess.Popen(self.command, shell=True, stdout=handle, stderr=subprocess.STDOUT,
                                        start_new_session=True)
        handle.close()
        self.start = time.monotonic()
        print(f"signoff_jobs: started {self.name}, log {self.log}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--jobs", type=int, help="runs at once")
    parser.add_argument("--timeout", type=float, default=0, help="seconds a run may take (0: no limit)")
    parser.add_argument("--table", help="table of name, verdict, wall time and peak memory")
    parser.add_argument("--interval", type=float, default=2.0, help="seconds between memory samples")
    parser.add_argument("--default-jobs", action="store_true", help="print the runs at once that fit, and stop")
    parser.add_argument("--peak-gib", type=float, help="measured peak of one run, GiB")
    parser.add_argument("--headroom", type=float, default=1.2, help="factor on the measured peak")
    parser.add_argument("--reserve-gib", type=float, default=6.0, help="memory kept free, GiB")
    parser.add_argument("--most", type=int, default=4, help="most runs at once")
    parser.add_argument("job", nargs="*")
    args = parser.parse_args()

    if args.default_jobs:
        if args.peak_gib is None:
            raise SystemExit("signoff_jobs: FAIL --default-jobs needs --peak-gib")
        print(default_jobs(args.peak_gib, args.headroom, args.reserve_gib, args.most))
        return 0
    if not args.jobs or args.jobs < 1:
        raise SystemExit("signoff_jobs: FAIL --jobs must be 1 or more")
    if not args.job:
        raise SystemExit("signoff_jobs: FAIL no job given")

    jobs = [Job(spec) for spec in args.job]
    names = [job.name for job in jobs]
    if len(set(names)) != len(names):
        raise SystemExit("signoff_jobs: FAIL job names repeat")
    print(f"signoff_jobs: {len(jobs)} runs, at most {args.jobs} at once, machine memory {mem_total_gib():.1f} GiB",
          flush=True)

    waiting = list(jobs)
    running = []
    while waiting or running:
        while waiting and len(running) < args.jobs:
            job = waiting.pop(0)
            job.launch()
            running.append(job)
        time.sleep(args.interval)
        for job in list(running):
            job.peak = max(job.peak, session_rss(job.process.pid))
            if job.process.poll() is None:
                if args.timeout and time.monotonic() - job.start > args.timeout:
                    job.timed_out = True
                    os.killpg(job.process.pid, signal.SIGKILL)
                    job.process.wait()
                else:
                    continue
            job.end = time.monotonic()
            running.remove(job)
            verdict = verdict_of(job.log)
            print(f"signoff_jobs: {job.name} ended after {(job.end - job.start) / 60:.1f} min, "
                  f"peak {job.peak / 2**30:.2f} GiB, {short_verdict(verdict) if verdict else 'no verdict'}", flush=True)

    rows = []
    failed = []
    for job in jobs:
        verdict = verdict_of(job.log)
        code = job.process.returncode
        reason = ""
        if job.timed_out or code < 0 or verdict is None:
            reason = describe(code, job.timed_out)
            if verdict is None and not job.timed_out and code >= 0:
                reason += ", and no verdict line"
            failed.append((job, reason))
            verdict = "none"
        elif code != 0:
            failed.append((job, f"{verdict.split()[1]} with exit status {code}"))
        rows.append([job.name, short_verdict(verdict) if verdict != "none" else "none", f"{(job.end - job.start) / 60:.1f}",
                     f"{job.peak / 2**30:.2f}", str(code), reason or "-"])

    if args.table:
        with open(args.table, "w") as handle:
            handle.write("# Generated by scripts/signoff_jobs.py\n")
            handle.write(f"# at most {args.jobs} runs at once, machine memory {mem_total_gib():.1f} GiB\n")
            handle.write("run\tverdict\twall_min\tpeak_gib\texit\treason\n")
            for row in rows:
                handle.write("\t".join(row) + "\n")

    width = max(len(name) for name in names)
    print("signoff_jobs: run, verdict, wall time, peak memory")
    for row in rows:
        print(f"  {row[0]:<{width}}  {row[1]:<46}  {row[2]:>6} min  {row[3]:>6} GiB")
    for job, reason in failed:
        print(f"signoff_jobs: FAIL {job.name}: {reason} (log {job.log})")
    if failed:
        return 1
    print(f"signoff_jobs: PASS {len(jobs)} runs, each with a verdict")
    return 0


if __name__ == "__main__":
    sys.exit(main())
