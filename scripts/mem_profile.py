#!/usr/bin/env python3
"""Resident memory of a command's process tree, sampled from /proc.

  mem_profile.py record --out FILE [--interval S] -- COMMAND ...
      runs COMMAND, samples the resident set of every process below it every
      S seconds (2 by default) and writes the samples to FILE; exits with
      COMMAND's status.
  mem_profile.py report FILE [--budget GIB] [--top N]
      prints the peak of the whole tree (the sum over its processes at one
      sample), and the peak and time of each job: a sign-off run, or else a
      recipe that make started (with what it started in turn). With
      --budget, fails when the tree's peak was above it.

The resident set is summed process by process, so pages that processes
share (libraries, a parent's pages after a fork) count once for each of
them: the figures lie above what the kernel had in use, never below.

FILE holds lines 'P pid ppid start command' when a process is first seen and
'S seconds pid:kib pid:kib ...' for each sample.
"""
import argparse
import re
import os
import signal
import subprocess
import sys
import time

SHELLS = ("bash", "sh")
PAGE_KIB = os.sysconf("SC_PAGE_SIZE") // 1024


def processes():
    """{pid: (ppid, rss_kib, start_ticks)} of every process readable now."""
    table = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as f:
                stat = f.read()
            with open(f"/proc/{entry}/statm") as f:
                rss = int(f.read().split()[1]) * PAGE_KIB
        except (OSError, IndexError, ValueError):
            continue
        fields = stat[stat.rindex(")") + 2:].split()
        table[int(entry)] = (int(fields[1]), rss, int(fields[19]))
    return table


def descendants(table, root):
    """The pids below root (root included) in table."""
    children = {}
    for pid, (ppid, _, _) in table.items():
        children.setdefault(ppid, []).append(pid)
    found, todo = [], [root]
    while todo:
        pid = todo.pop()
        if pid in table:
            found.append(pid)
        todo.extend(children.get(pid, []))
    return found


def tree_rss(root):
    """Resident KiB of root and every process below it."""
    table = processes()
    return sum(table[pid][1] for pid in descendants(table, root))


def command_line(pid):
    try:
        with open(f"/proc/{pid}/cmdline", "rb") as f:
            text = f.read().replace(b"\0", b" ").decode(errors="replace").strip()
    except OSError:
        return "?"
    return " ".join(text.split())[:400] or "?"


def record(args):
    child = subprocess.Popen(args.command)
    for sig in (signal.SIGINT, signal.SIGTERM):
        signal.signal(sig, lambda s, _f: child.send_signal(s))
    seen = set()
    start = time.monotonic()
    with open(args.out, "w") as out:
        out.write(f"# {' '.join(args.command)}\n")
        while True:
            table = processes()
            pids = descendants(table, child.pid)
            for pid in pids:
                key = (pid, table[pid][2])
                if key not in seen:
                    seen.add(key)
                    out.write(f"P {pid} {table[pid][0]} {table[pid][2]} {command_line(pid)}\n")
            stamp = time.monotonic() - start
            out.write(f"S {stamp:.1f} " + " ".join(f"{p}:{table[p][1]}" for p in pids) + "\n")
            out.flush()
            try:
                return child.wait(timeout=args.interval)
            except subprocess.TimeoutExpired:
                pass


def job_key(pid, info):
    """The job that pid belongs to: the nearest sign-off run above it, or
    else the recipe below a make process; None for make and its shells."""
    chain = []
    while pid in info:
        chain.append(pid)
        pid = info[pid][0]
    for pid in chain:
        command = info[pid][1]
        if os.path.basename(command.split()[0]) not in SHELLS and re.search(r"signoff run ", command):
            return pid
    for pid in chain:
        ppid = info[pid][0]
        if ppid in info and os.path.basename(info[ppid][1].split()[0]) == "make" \
                and os.path.basename(info[pid][1].split()[0]) != "make":
            return pid
    return None


def label(command):
    if "signoff run " in command:
        command = command[command.index("signoff run "):]
    elif " -c " in command:
        command = command[command.index(" -c ") + 4:]
    return command.strip()[:150]


def report(args):
    info = {}
    samples = []
    with open(args.file) as f:
        for line in f:
            if line.startswith("P "):
                _, pid, ppid, _start, command = (line.rstrip("\n").split(" ", 4) + [""])[:5]
                info[int(pid)] = (int(ppid), command or "?")
            elif line.startswith("S "):
                parts = line.split()
                pairs = [p.split(":") for p in parts[2:]]
                samples.append((float(parts[1]), [(int(p), int(k)) for p, k in pairs]))
            elif not line.startswith("#") and line.strip():
                sys.exit(f"{args.file}: unparsed line: {line.strip()[:80]}")
    if not samples:
        sys.exit(f"{args.file}: no samples")
    peak, peak_at = 0, 0.0
    jobs = {}
    for stamp, pairs in samples:
        total = sum(k for _, k in pairs)
        if total > peak:
            peak, peak_at = total, stamp
        per_job = {}
        for pid, kib in pairs:
            key = job_key(pid, info)
            if key is not None:
                per_job[key] = per_job.get(key, 0) + kib
        for key, kib in per_job.items():
            job = jobs.setdefault(key, {"peak": 0, "first": stamp, "last": stamp})
            job["peak"] = max(job["peak"], kib)
            job["last"] = stamp
    gib = 1024 * 1024
    print(f"samples {len(samples)} over {samples[-1][0] / 60:.1f} min")
    print(f"tree peak {peak / gib:.1f} GiB at {peak_at / 60:.1f} min")
    print(f"{'peak GiB':>8} {'start':>6} {'end':>6}  job")
    ranked = sorted(jobs.items(), key=lambda kv: -kv[1]["peak"])
    for key, job in ranked[:args.top]:
        print(f"{job['peak'] / gib:8.2f} {job['first'] / 60:6.1f} {job['last'] / 60:6.1f}  {label(info[key][1])}")
    if args.budget is not None and peak > args.budget * gib:
        print(f"FAIL: tree peak {peak / gib:.1f} GiB above the budget of {args.budget} GiB")
        return 1
    if args.budget is not None:
        print(f"tree peak within the budget of {args.budget} GiB")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    sub = parser.add_subparsers(dest="action", required=True)
    rec = sub.add_parser("record")
    rec.add_argument("--out", required=True)
    rec.add_argument("--interval", type=float, default=2.0)
    rec.add_argument("command", nargs=argparse.REMAINDER)
    rep = sub.add_parser("report")
    rep.add_argument("file")
    rep.add_argument("--budget", type=float)
    rep.add_argument("--top", type=int, default=40)
    args = parser.parse_args()
    if args.action == "record":
        if args.command[:1] == ["--"]:
            args.command = args.command[1:]
        if not args.command:
            parser.error("record needs a command")
        sys.exit(record(args))
    sys.exit(report(args))


if __name__ == "__main__":
    main()
