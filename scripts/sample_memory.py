#!/usr/bin/env python3
"""Memory of a command's process tree"""

# The command runs as a child. Every INTERVAL seconds the resident size of
# each process in its tree is written to the CSV as one row a process, with
# the time since the start, so that a run's memory can be traced to the
# programs and folders that held it. The exit status is the command's.
# With --summary CSV, the samples are read back instead: for each window of
# STEP seconds, the largest total and the share of each folder under
# --folders (a sign-off run's output, whose subfolders are its checks) in the
# sample that held it. Processes elsewhere count as "command".

import argparse
import csv
import os
import re
import subprocess
import sys
import time


def children_map():
    """Map each process to its children, from /proc."""
    children = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stream:
                fields = stream.read().rsplit(")", 1)[1].split()
        except OSError:
            continue
        children.setdefault(int(fields[1]), []).append(int(entry))
    return children


def tree(root):
    """List the root and every descendant."""
    children = children_map()
    found = [root]
    index = 0
    while index < len(found):
        found.extend(children.get(found[index], []))
        index += 1
    return found


def describe(pid):
    """Give a process's resident size in kB, its program and its folder."""
    try:
        with open(f"/proc/{pid}/status") as stream:
            rss = 0
            for line in stream:
                if line.startswith("VmRSS:"):
                    rss = int(line.split()[1])
        with open(f"/proc/{pid}/cmdline", "rb") as stream:
            words = stream.read().split(b"\0")
        cwd = os.readlink(f"/proc/{pid}/cwd")
    except OSError:
        return None
    words = [word.decode(errors="replace") for word in words if word]
    program = os.path.basename(words[0]) if words else "?"
    arguments = re.sub(r"[\s,]+", " ", " ".join(words[1:]))[:160]
    return rss, re.sub(r"[\s,]+", " ", program), arguments, re.sub(r"[\s,]+", " ", cwd)


def available_kb():
    """Read MemAvailable."""
    with open("/proc/meminfo") as stream:
        for line in stream:
            if line.startswith("MemAvailable:"):
                return int(line.split()[1])
    raise RuntimeError("no MemAvailable in /proc/meminfo")


def summary(path, folders, step):
    """Print the largest total of each window, and its folders."""
    samples = {}
    with open(path) as stream:
        for row in csv.DictReader(stream):
            folder = "command"
            if folders and row["cwd"].startswith(folders.rstrip("/") + "/"):
                folder = row["cwd"][len(folders.rstrip("/")) + 1:].split("/")[0]
            sample = samples.setdefault(int(row["seconds"]), {})
            sample[folder] = sample.get(folder, 0) + int(row["rss_kb"])
    if not samples:
        raise SystemExit(f"sample_memory: no samples in {path}")
    windows = {}
    for seconds, sample in sorted(samples.items()):
        window = seconds // step
        if sum(sample.values()) > sum(windows.get(window, {}).values()):
            windows[window] = sample
    print("from_min,to_min,peak_gb,folders")
    for window, sample in sorted(windows.items()):
        shares = " ".join(f"{name}:{size / 1048576:.1f}" for name, size in
                          sorted(sample.items(), key=lambda item: -item[1]) if size >= 104858)
        print(f"{window * step / 60:.0f},{(window + 1) * step / 60:.0f},"
              f"{sum(sample.values()) / 1048576:.1f},{shares}")
    peak = max(samples, key=lambda seconds: sum(samples[seconds].values()))
    print(f"sample_memory: peak {sum(samples[peak].values()) / 1048576:.2f} GB at {peak} s")


def main():
    if sys.argv[1:2] == ["--summary"]:
        parser = argparse.ArgumentParser(usage="%(prog)s --summary CSV [--folders DIR] [--step S]")
        parser.add_argument("--summary", required=True)
        parser.add_argument("--folders", default="")
        parser.add_argument("--step", type=int, default=600)
        args = parser.parse_args()
        summary(args.summary, args.folders, args.step)
        return 0

    parser = argparse.ArgumentParser(usage="%(prog)s [--interval S] CSV -- COMMAND...")
    parser.add_argument("csv")
    parser.add_argument("--interval", type=float, default=60.0)
    words = sys.argv[1:]
    split = words.index("--") if "--" in words else len(words)
    args = parser.parse_args(words[:split])
    command = words[split + 1:]
    if not command:
        parser.error("no command given after --")

    # Start the command and sample until it exits
    start = time.time()
    child = subprocess.Popen(command)
    peak = 0
    with open(args.csv, "w") as out:
        out.write("seconds,available_kb,pid,rss_kb,program,arguments,cwd\n")
        while True:
            status = child.poll()
            now = round(time.time() - start)
            available = available_kb()
            total = 0
            for pid in tree(child.pid):
                described = describe(pid)
                if described is None or described[0] == 0:
                    continue
                rss, program, arguments, cwd = described
                total += rss
                out.write(f"{now},{available},{pid},{rss},{program},{arguments},{cwd}\n")
            out.flush()
            peak = max(peak, total)
            if status is not None:
                break
            deadline = time.time() + args.interval
            while time.time() < deadline and child.poll() is None:
                time.sleep(1)

    print(f"sample_memory: peak {peak / 1048576:.1f} GB over "
          f"{(time.time() - start) / 60:.1f} min, status {status}", file=sys.stderr)
    return status


if __name__ == "__main__":
    sys.exit(main())
