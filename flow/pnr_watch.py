#!/usr/bin/env python3
"""Follow nextpnr runs, log stage times and arcs left, and stop a stalled router."""

import argparse
import os
import re
import signal
import sys
import time

STAGES = [
    ("Running Static placer", "static placement"),
    ("Running HeAP analytic placer", "heap placement"),
    ("Strict legalising", "legalisation"),
    ("Running simulated annealing placer", "annealing"),
    ("Routing globals", "global routing"),
    ("Setting up routing queue", "router1"),
    ("Running router2", "router2"),
    ("Router1 time", "routed"),
    ("Program finished normally", "finished"),
    ("ERROR:", "error"),
]
ROUTER1_LINE = re.compile(r"^Info:\s+(\d+) \|.*\|\s+(\d+)\|\s+[\d.]+\s+([\d.]+)\|")
ROUTER2_LINE = re.compile(r"^Info:\s+iter=(\d+) wires=\d+ overused=(\d+)")


def find_process(log_path):
    """Return the pid of the nextpnr process that writes this log, or None."""
    target = os.path.abspath(log_path)
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open("/proc/%s/cmdline" % entry, "rb") as handle:
                arguments = handle.read().split(b"\0")
            cwd = os.readlink("/proc/%s/cwd" % entry)
        except OSError:
            continue
        if not arguments or not arguments[0].endswith(b"nextpnr-ecp5"):
            continue
        for index, argument in enumerate(arguments[:-1]):
            if argument in (b"--log", b"-l"):
                if os.path.abspath(os.path.join(cwd, arguments[index + 1].decode())) == target:
                    return int(entry)
    return None


class Run:
    def __init__(self, folder):
        self.folder = folder
        self.log = os.path.join(folder, "pnr.log")
        self.offset = 0
        self.stage = "waiting"
        self.best = None
        self.best_time = None
        self.left = None
        self.done = False
        self.pid = None

    def note(self, text):
        line = "%s %s" % (time.strftime("%H:%M:%S"), text)
        with open(os.path.join(self.folder, "progress.txt"), "a") as handle:
            handle.write(line + "\n")
        print("%s: %s" % (self.folder, line), flush=True)

    def poll(self, stall_seconds):
        if not os.path.exists(self.log):
            return
        if self.pid is None:
            self.pid = find_process(self.log)
        with open(self.log, errors="replace") as handle:
            handle.seek(self.offset)
            text = handle.read()
            self.offset = handle.tell()
        for line in text.splitlines():
            for marker, stage in STAGES:
                if marker in line and stage != self.stage:
                    self.stage = stage
                    self.note(stage if stage != "error" else line.strip())
            match = ROUTER1_LINE.match(line) or ROUTER2_LINE.match(line)
            if match:
                self.left = int(match.group(2))
                if self.best is None or self.left < self.best:
                    self.best = self.left
                    self.best_time = time.time()
        if self.left is not None and self.stage in ("router1", "router2"):
            self.note("%s arcs or wires left %d, lowest %d" % (self.stage, self.left, self.best))
        if self.pid is None and self.stage in ("finished", "error"):
            self.done = True
            return
        running = self.pid is not None and os.path.exists("/proc/%d" % self.pid)
        if self.pid is not None and not running:
            self.done = True
            self.note("process ended in stage %s" % self.stage)
            return
        if running and self.best_time is not None and time.time() - self.best_time > stall_seconds:
            self.note("stalled: lowest %d not beaten for %d minutes, stopping pid %d"
                      % (self.best, stall_seconds // 60, self.pid))
            os.kill(self.pid, signal.SIGTERM)
            self.done = True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="run folders, each with its pnr.log")
    parser.add_argument("--stall-minutes", type=int, default=30)
    parser.add_argument("--interval", type=int, default=120, help="seconds between polls")
    arguments = parser.parse_args()

    runs = [Run(folder) for folder in arguments.folders]
    while not all(run.done for run in runs):
        for run in runs:
            if not run.done:
                run.poll(arguments.stall_minutes * 60)
        time.sleep(arguments.interval)
    return 0


if __name__ == "__main__":
    sys.exit(main())
