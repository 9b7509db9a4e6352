"""Row-job order of one layer, as issued by row_sched and sent by the host."""

import math
import re
from pathlib import Path

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "bifpn_pkg.sv"

NODE_COUNT = 8
NODE_NAMES = ("P6_td", "P5_td", "P4_td", "P3_out", "P4_out", "P5_out", "P6_out", "P7_out")
NODE_LEVEL = (6, 5, 4, 3, 4, 5, 6, 7)
FIN_NODE_P7_IN = 7
SEGMENT_PIXELS = 16


def level_width(level):
    return 64 >> (level - 3)


def node_size(node):
    return level_width(NODE_LEVEL[node])


def read_key_offsets(path=PACKAGE):
    # The package is the only copy of the offsets, so a missing or malformed
    # entry stops here instead of falling back to a stale table.
    text = Path(path).read_text()
    match = re.search(r"KEY_OFFSET\s*\[\s*NODE_COUNT\s*\]\s*=\s*'\{([^}]*)\}", text)
    if match is None:
        raise RuntimeError(f"KEY_OFFSET not found in {path}")
    fields = [field.strip() for field in match.group(1).split(",")]
    if len(fields) != NODE_COUNT or not all(re.fullmatch(r"-?\d+", f) for f in fields):
        raise RuntimeError(f"KEY_OFFSET in {path} is not {NODE_COUNT} integers: {match.group(1)!r}")
    return tuple(int(f) for f in fields)


KEY_OFFSET = read_key_offsets()


def row_weight(level):
    # one row in units of one P3 segment: P3 4, P4 8, P5 16, P6 32, P7 64
    return 2 ** (level - 1)


def job_key(node, job, offsets=None):
    offsets = KEY_OFFSET if offsets is None else offsets
    return job * row_weight(NODE_LEVEL[node]) + offsets[node]


def row_jobs(offsets=None):
    jobs = [(node, job) for node in range(NODE_COUNT) for job in range(node_size(node) + 1)]
    jobs.sort(key=lambda item: (job_key(item[0], item[1], offsets), item[0]))
    return jobs


def input_rows(offsets=None):
    """(node code, level, row) of every fin_ row in stream order."""
    rows = [(FIN_NODE_P7_IN, 7, row) for row in range(level_width(7))]
    for node, job in row_jobs(offsets):
        if node < 7 and job < node_size(node):
            rows.append((node, NODE_LEVEL[node], job))
    return rows


def segment_count(width):
    return math.ceil(width / SEGMENT_PIXELS)


def input_segment_pixels(width, segment):
    first = [0] if segment == 0 else []
    last = min(SEGMENT_PIXELS * segment + SEGMENT_PIXELS, width - 1)
    return first + list(range(SEGMENT_PIXELS * segment + 1, last + 1))


def output_segment_pixels(width, segment):
    start = SEGMENT_PIXELS * segment
    return list(range(start, min(start + SEGMENT_PIXELS, width)))


def output_segments(offsets=None):
    """(node, output row, segment, pixels) of every fout_ segment in order."""
    segments = []
    for node, job in row_jobs(offsets):
        if node >= 3 and job >= 1:
            width = node_size(node)
            for segment in range(segment_count(width)):
                segments.append((node, job - 1, segment, min(SEGMENT_PIXELS, width)))
    return segments


if __name__ == "__main__":
    for node, job in row_jobs():
        print(f"{job_key(node, job):6d}  {NODE_NAMES[node]:7s} {job}")
