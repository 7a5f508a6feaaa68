#!/usr/bin/env python3
# ==============================================================================
# vcd_window.py
# Verilator VCD cut to its window for OpenSTA
# ==============================================================================

import os
import re
import sys
from pathlib import Path

WINDOW = re.compile(r"^POWER window (start|end) ([0-9.]+) ns$", re.M)
TIMESCALE = re.compile(rb"\$timescale\s+(\d+)\s*(fs|ps|ns)\s+\$end")
SCOPE = re.compile(rb"^(\s*\$scope\s+module\s+)(\S+)(\s+\$end)", re.M)
SPECIAL = re.compile(rb"([\\/\[\]])")
TIMESTAMP = re.compile(rb"^#(\d+)[ \t]*$", re.M)
HEADER_END = b"$enddefinitions $end"
UNIT_NS = {b"fs": 1e-6, b"ps": 1e-3, b"ns": 1.0}
CHUNK = 1 << 24


def fail(message):
    sys.exit(f"vcd_window: {message}")


def read_header(file):
    head = b""
    while HEADER_END not in head:
        block = file.read(CHUNK)
        if not block:
            fail("no $enddefinitions in the VCD")
        head += block
    return head


# The first time step at or after the end, found from the back of the file
def find_end(file, size, body_start, end_tick):
    span = CHUNK
    while True:
        offset = max(size - span, body_start)
        file.seek(offset)
        tail = file.read(size - offset)
        skip = 0 if offset == body_start else tail.find(b"\n") + 1
        steps = [(int(step.group(1)), offset + step.start()) for step in TIMESTAMP.finditer(tail, skip)]
        if offset == body_start or (steps and steps[0][0] < end_tick):
            break
        span *= 2
    later = [position for tick, position in steps if tick >= end_tick]
    return later[0] if later else size


def main():
    raw, log, output = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    window = dict((kind, float(value)) for kind, value in WINDOW.findall(log.read_text(errors="replace")))
    if set(window) != {"start", "end"} or window["end"] <= window["start"]:
        fail(f"{log} gives no window")

    with open(raw, "rb") as source:
        head = read_header(source)
        scale = TIMESCALE.search(head)
        if not scale:
            fail("no $timescale in the VCD")
        tick_ns = int(scale.group(1)) * UNIT_NS[scale.group(2)]
        definitions_end = head.index(HEADER_END) + len(HEADER_END)
        first = TIMESTAMP.search(head, definitions_end)
        if not first:
            fail("no time step after the definitions")
        first_tick = int(first.group(1))
        if abs(first_tick * tick_ns - window["start"]) > tick_ns:
            fail(f"dump starts at {first_tick * tick_ns:.3f} ns, window at {window['start']:.3f} ns")
        end_tick = round(window["end"] / tick_ns)
        size = source.seek(0, os.SEEK_END)
        cut = find_end(source, size, first.start(), end_tick)

        # OpenROAD names flat instances with slashes and brackets, which
        # OpenSTA takes for hierarchy and buses unless they are escaped.
        # OpenSTA also reads value changes only after a $dumpvars keyword and
        # takes the time before it as the start, and Verilator writes neither.
        definitions = SCOPE.sub(lambda scope: scope.group(1) + SPECIAL.sub(rb"\\\1", scope.group(2)) + scope.group(3),
                                head[:definitions_end])
        with open(output, "wb", buffering=0) as target:
            target.write(definitions + b"\n#%d\n$dumpvars\n" % first_tick)
            offset = first.start()
            while offset < cut:
                copied = os.copy_file_range(source.fileno(), target.fileno(), cut - offset, offset)
                if copied == 0:
                    fail("VCD shorter than it was")
                offset += copied
            if cut == size and size > 0:
                source.seek(size - 1)
                if source.read(1) != b"\n":
                    target.write(b"\n")
            target.write(b"#%d\n" % end_tick)

    print(f"{output.name}: {window['start']:.3f} ns to {window['end']:.3f} ns, "
          f"{output.stat().st_size / 1e6:.0f} MB")


if __name__ == "__main__":
    main()
