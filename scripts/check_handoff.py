#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

HEAD = 1 << 20
TAIL = 1 << 16

# what the start or the end of each kind of view must hold
SHAPES = {
    ".lib": (rb"^\s*library\s*\(", rb"\bcell\s*\("),
    ".lef": (rb"\bMACRO\s+\S+", rb"END LIBRARY\s*$"),
    ".v": (rb"\bmodule\s+\S+", rb"endmodule\s*$"),
    ".spef": (rb"^\*SPEF\b", rb"\*D_NET\b"),
    ".def": (rb"^\s*(#.*\n\s*)*VERSION\b", rb"END DESIGN\s*$"),
    ".sdc": (rb"\b(create_clock|set_\w+|source)\b", None),
    ".tcl": (rb"\bset\b", None),
    ".csv": (rb"\S+,\S+", None),
}
# the views that a tool reads back, by the word that the read sessions print for them
READ_KIND = {".lib": "liberty", ".lef": "lef", ".v": "netlist", ".spef": "spef", ".gds": "gds"}


def shape(path, size):
    ext = os.path.splitext(path)[1]
    with open(path, "rb") as view:
        head = view.read(HEAD)
        view.seek(max(0, size - TAIL))
        tail = view.read()
    if ext == ".gds":
        # the first record of a stream file is HEADER (record type 0, data type 2)
        return None if head[2:4] == b"\x00\x02" else "does not start with a GDS header record"
    if ext not in SHAPES:
        return None if head.strip() else "holds only white space"
    start, end = SHAPES[ext]
    if not re.search(start, head, re.M):
        return f"does not start as a {ext} file"
    if end and not re.search(end, tail if ext in (".lef", ".v", ".def") else head + tail, re.M):
        return f"is cut short or has no body ({ext})"
    return None


def read_lines(folder):
    lines = []
    for log in sorted(glob.glob(os.path.join(folder, "*.log"))):
        with open(log, errors="replace") as text:
            lines += [line.rstrip("\n") for line in text if line.startswith(("read ", "FAIL "))]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--read", required=True, help="folder of the read sessions' logs")
    parser.add_argument("--view", action="append", default=[], required=True)
    args = parser.parse_args()

    lines = read_lines(args.read)
    reads = {}
    for line in lines:
        words = line.split()
        if len(words) >= 3:
            path = os.path.realpath(words[2].rstrip(":"))
            reads.setdefault(path, []).append(line)

    failed = 0
    for view in args.view:
        path = os.path.join(args.folder, view)
        problem = None
        if not os.path.isfile(path):
            problem = "missing"
        else:
            size = os.path.getsize(path)
            problem = "empty" if size == 0 else shape(path, size)
        note = ""
        kind = READ_KIND.get(os.path.splitext(view)[1])
        if problem is None and kind:
            seen = reads.get(os.path.realpath(path), [])
            fails = [line for line in seen if line.startswith("FAIL ")]
            done = [line for line in seen if line.startswith(f"read {kind} ")]
            if fails:
                problem = fails[0]
            elif not done:
                problem = f"never read back as {kind}"
            else:
                note = ", " + done[0].split(" ", 3)[3]
        if problem:
            failed += 1
            print(f"FAIL {view}: {problem}")
        else:
            print(f"ok   {view} ({os.path.getsize(path)} bytes{note})")

    print(f"hand-off: {len(args.view)} views, {len(args.view) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
