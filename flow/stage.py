#!/usr/bin/env python3
"""Run one stage of the release runs and record its result and wall time."""

import os
import subprocess
import sys
import time


def main():
    if len(sys.argv) < 4:
        print("usage: stage.py <folder> <name> <command> ...", file=sys.stderr)
        return 2
    folder, name, command = sys.argv[1], sys.argv[2], sys.argv[3:]
    os.makedirs(folder, exist_ok=True)
    result_path = os.path.join(folder, name + ".result")
    if os.path.exists(result_path):
        os.remove(result_path)
    log_path = os.path.join(folder, name + ".log")
    print("full: %s started at %s, log %s" % (name, time.strftime("%H:%M:%S"), log_path), flush=True)

    # Run the stage with its output in its own log
    start = time.time()
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            log.write("stage: cannot run %s: %s\n" % (command[0], error))
            status = 127
    seconds = int(time.time() - start)

    # Record the result, and exit 0 so that the other stages go on
    result = "pass" if status == 0 else "FAIL (exit %d)" % status
    with open(result_path, "w") as handle:
        handle.write("stage %s: %s in %d s\n" % (name, result, seconds))
    print("full: %s %s in %d s" % (name, result, seconds), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
