#!/usr/bin/env python3
"""Watch the Magic process of a sign-off drc run and log what it does.

Usage: magic_watch.py OUT_FOLDER LOG [--every SECONDS] [--wait MINUTES] [--ended FILE]

The sign-off command's drc check runs Magic on its own flattened copy of the layout
(OUT_FOLDER/drc/magic_drc.gds). This script finds that Magic process by its command line and, every
SECONDS, appends one line to LOG: the minutes since the process started, its resident and peak memory
(VmRSS and VmHWM of /proc), its CPU time, and how far it has read the flattened GDS (the file
offset of the open descriptor against the file's size). When the descriptor closes, after it was
seen open, the read has ended and the rule check runs; the line says so. Before Magic opens the
file the line says that it is not yet reading. The script ends when the process ends, and its
last line gives the peak memory seen and whether the process was still reading.

It reads /proc only: it changes nothing of the process. It exits 1 if no Magic process of that
folder appears within MINUTES (90 by default: the drc check runs KLayout's deck first, which took
up to 20 minutes in run 033), or if FILE appears first (the file that a make recipe writes when the
sign-off run has ended), so a watch that sees nothing never reads as a measurement.
"""
import os
import sys
import time


def find_magic(folder):
    marker = os.path.join(os.path.realpath(folder), "drc", "magic_drc.tcl")
    for pid in os.listdir("/proc"):
        if not pid.isdigit():
            continue
        try:
            with open(f"/proc/{pid}/cmdline", "rb") as f:
                args = f.read().split(b"\0")
        except OSError:
            continue
        # Magic's start script execs magicdnull (or magicexec) with the same arguments
        if args and os.path.basename(args[0].decode(errors="replace")) in ("magicdnull", "magicexec") \
                and marker.encode() in args:
            return int(pid)
    return None


def status(pid):
    fields = {}
    with open(f"/proc/{pid}/status") as f:
        for line in f:
            key, _, value = line.partition(":")
            fields[key] = value.strip()
    return fields


def cpu_seconds(pid):
    with open(f"/proc/{pid}/stat") as f:
        parts = f.read().rsplit(")", 1)[1].split()
    ticks = os.sysconf("SC_CLK_TCK")
    return (int(parts[11]) + int(parts[12])) / ticks


def started(pid):
    """Seconds since the process started, from /proc."""
    with open(f"/proc/{pid}/stat") as f:
        parts = f.read().rsplit(")", 1)[1].split()
    with open("/proc/uptime") as f:
        uptime = float(f.read().split()[0])
    return uptime - int(parts[19]) / os.sysconf("SC_CLK_TCK")


def read_position(pid, gds):
    """Offset of the descriptor open on the flattened GDS, or None once it is closed."""
    fd_dir = f"/proc/{pid}/fd"
    for fd in os.listdir(fd_dir):
        try:
            target = os.readlink(os.path.join(fd_dir, fd))
        except OSError:
            continue
        if target == gds:
            with open(f"/proc/{pid}/fdinfo/{fd}") as f:
                for line in f:
                    if line.startswith("pos:"):
                        return int(line.split()[1])
    return None


def kb(text):
    return int(text.split()[0]) if text else 0


def main():
    if len(sys.argv) < 3:
        print(__doc__)
        return 2
    folder, log = sys.argv[1], sys.argv[2]
    every = float(sys.argv[sys.argv.index("--every") + 1]) if "--every" in sys.argv else 60.0
    wait = float(sys.argv[sys.argv.index("--wait") + 1]) if "--wait" in sys.argv else 90.0
    ended = sys.argv[sys.argv.index("--ended") + 1] if "--ended" in sys.argv else None
    gds = os.path.join(os.path.realpath(folder), "drc", "magic_drc.gds")
    waited = 0.0
    pid = find_magic(folder)
    while pid is None:
        if waited > wait * 60:
            print("magic_watch: FAIL no Magic process of", folder, f"appeared in {wait:g} minutes")
            return 1
        if ended is not None and os.path.exists(ended):
            print("magic_watch: FAIL the sign-off run ended before a Magic process of", folder, "appeared")
            return 1
        time.sleep(10)
        waited += 10
        pid = find_magic(folder)
    size = os.path.getsize(gds)
    start = time.time() - started(pid)
    peak = 0
    read_end = None
    last_pos = 0
    opened = False
    with open(log, "a") as out:
        out.write(f"# pid {pid}, flattened GDS {gds}, {size} bytes, watch began {time.strftime('%Y-%m-%d %H:%M:%S')}\n")
        out.write("minutes\trss_mb\tpeak_mb\tcpu_min\tread_mb\tread_pct\tstate\n")
        out.flush()
        while True:
            try:
                st = status(pid)
                cpu = cpu_seconds(pid)
                pos = read_position(pid, gds)
            except (OSError, IndexError):
                break
            peak = max(peak, kb(st.get("VmHWM")))
            minutes = (time.time() - start) / 60
            if pos is None and not opened:
                # Magic has started but has not opened the flattened GDS yet
                state = "not yet reading"
                pos_text = "0.0\t0.0"
            elif pos is None:
                if read_end is None:
                    read_end = minutes
                state = f"read ended at {read_end:.1f} min; rule check running"
                pos_text = f"{size / 1e6:.1f}\t100.0"
            else:
                opened = True
                last_pos = pos
                state = "reading"
                pos_text = f"{pos / 1e6:.1f}\t{100.0 * pos / size:.1f}"
            out.write(f"{minutes:.1f}\t{kb(st.get('VmRSS')) / 1024:.0f}\t{peak / 1024:.0f}\t{cpu / 60:.1f}\t{pos_text}\t{state}\n")
            out.flush()
            time.sleep(every)
        minutes = (time.time() - start) / 60
        if not opened:
            end = "the flattened GDS was never seen open"
        elif read_end is None:
            end = f"still reading at {100.0 * last_pos / size:.1f}%"
        else:
            end = f"read ended at {read_end:.1f} min"
        out.write(f"# process ended about {minutes:.1f} min after it started; peak memory {peak / 1024:.0f} MB; {end}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
