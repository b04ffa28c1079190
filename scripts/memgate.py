#!/usr/bin/env python3
"""Hold a command until its measured peak of resident memory fits the budget.

  memgate.py --budget GIB --peak GIB --name NAME --ledger DIR --record FILE -- COMMAND ...

Jobs that make runs side by side each state the peak that their command was
measured at. A job starts once the peaks of the jobs running under the same
ledger, with its own, fit in the budget, or when none is running; jobs start
in the order in which they asked. The command's status is passed on. While it
runs, the resident memory of its process tree is sampled every 2 s, and its
peak is appended to FILE beside the stated one (OVER where it was above), so
that every run checks the figures that the make files give. One ledger may
serve several checkouts on a machine, so that their jobs share one budget.

A gated command that runs another gated command has reserved for both: the
inner one starts at once (MEMGATE_HELD in its environment).
"""
import argparse
import fcntl
import json
import os
import signal
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from mem_profile import tree_rss  # noqa: E402

GIB_KIB = 1024 * 1024


def alive(pid):
    try:
        os.kill(pid, 0)
    except ProcessLookupError:
        return False
    except PermissionError:
        return True
    return True


class Ledger:
    """The jobs waiting and running, in DIR/ledger.json under a lock."""

    def __init__(self, folder):
        os.makedirs(folder, exist_ok=True)
        self.path = os.path.join(folder, "ledger.json")
        self.lock = open(os.path.join(folder, "ledger.lock"), "a")

    def __enter__(self):
        fcntl.flock(self.lock, fcntl.LOCK_EX)
        try:
            with open(self.path) as f:
                self.state = json.load(f)
        except (OSError, ValueError):
            self.state = {"waiting": [], "running": {}}
        # Jobs whose gate has gone (killed, or a make interrupted) hold nothing.
        self.state["waiting"] = [job for job in self.state["waiting"] if alive(job["pid"])]
        self.state["running"] = {pid: job for pid, job in self.state["running"].items() if alive(int(pid))}
        return self.state

    def __exit__(self, *exc):
        with open(self.path + ".new", "w") as f:
            json.dump(self.state, f)
        os.replace(self.path + ".new", self.path)
        fcntl.flock(self.lock, fcntl.LOCK_UN)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--budget", type=float, required=True)
    parser.add_argument("--peak", type=float, required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--ledger", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command")
    if args.peak <= 0 or args.budget <= 0:
        parser.error("peak and budget must be above 0")

    ledger = Ledger(args.ledger)
    me = os.getpid()
    held = bool(os.environ.get("MEMGATE_HELD"))
    asked = time.time()
    if not held:
        with ledger as state:
            state["waiting"].append({"pid": me, "name": args.name, "peak": args.peak})
        while True:
            with ledger as state:
                first = state["waiting"][0]["pid"] == me if state["waiting"] else True
                used = sum(job["peak"] for job in state["running"].values())
                if first and (not state["running"] or used + args.peak <= args.budget):
                    state["waiting"] = [job for job in state["waiting"] if job["pid"] != me]
                    state["running"][str(me)] = {"name": args.name, "peak": args.peak}
                    break
            time.sleep(2)
    started = time.time()
    env = dict(os.environ, MEMGATE_HELD="1")
    child = subprocess.Popen(command, env=env)
    for sig in (signal.SIGINT, signal.SIGTERM, signal.SIGHUP):
        signal.signal(sig, lambda s, _f: child.send_signal(s))
    peak = 0
    while True:
        peak = max(peak, tree_rss(child.pid))
        try:
            status = child.wait(timeout=2)
            break
        except subprocess.TimeoutExpired:
            pass
    ended = time.time()
    if not held:
        with ledger as state:
            state["running"].pop(str(me), None)
    over = " OVER" if peak > args.peak * GIB_KIB else ""
    os.makedirs(os.path.dirname(os.path.abspath(args.record)), exist_ok=True)
    with open(args.record, "a") as f:
        f.write(f"{args.name} measured {peak / GIB_KIB:.2f} GiB stated {args.peak:g} GiB"
                f" held {started - asked:.0f} s ran {ended - started:.0f} s status {status}{over}\n")
    return status if status >= 0 else 128 - status


if __name__ == "__main__":
    sys.exit(main())
