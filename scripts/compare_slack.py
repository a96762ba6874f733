# =============================================================================
# compare_slack.py : endpoint slack of two sign-off runs, side by side
# =============================================================================
#
# python3 scripts/compare_slack.py BEFORE_OUT AFTER_OUT [--changed FILE] [--top N]
#
# Reads the per-endpoint slack lines that the sign-off timing sessions leave
# in OUT/timing/MODE/CORNER/sta.tsv, and lists for each mode and corner the
# endpoints that only the later run has, the endpoints whose worst path now
# starts at a changed cell, and the largest change on every other endpoint.

import argparse
import glob
import os
import sys


def read_slacks(out):
    slacks = {}
    files = sorted(glob.glob(os.path.join(out, "timing", "*", "*", "sta.tsv")))
    if not files:
        sys.exit(f"compare_slack: no timing sessions in {out}")
    for path in files:
        mode, corner = path.split(os.sep)[-3:-1]
        table = slacks.setdefault((mode, corner), {})
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                sys.exit(f"compare_slack: unread line in {path}: {line.strip()}")
            check, endpoint, startpoint = fields[2], fields[5], fields[6]
            table[(check, endpoint)] = (float(fields[4]) * 1000.0, startpoint)
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--changed", nargs="*", default=[],
                        help="instance name prefixes of the cells that the change added or rewired")
    parser.add_argument("--top", type=int, default=5)
    args = parser.parse_args()

    before = read_slacks(args.before)
    after = read_slacks(args.after)
    if set(before) != set(after):
        sys.exit(f"compare_slack: sessions differ: {sorted(set(before) ^ set(after))}")

    def touches(endpoint, startpoint):
        return any(name.startswith(prefix) for name in (endpoint, startpoint) for prefix in args.changed)

    print(f"{'mode':8} {'corner':6} {'check':6} {'endpoint':48} {'before':>9} {'after':>9} {'change':>8}  startpoint")
    for key in sorted(after):
        mode, corner = key
        old, new = before[key], after[key]
        rows = []
        for name, (slack, startpoint) in new.items():
            check, endpoint = name
            if name not in old:
                rows.append(("new", check, endpoint, None, slack, startpoint))
            elif touches(endpoint, startpoint):
                rows.append(("through", check, endpoint, old[name][0], slack, startpoint))
        others = sorted((abs(slack - old[name][0]), name) for name, (slack, startpoint) in new.items()
                        if name in old and not touches(*name[1:], startpoint))
        for _, name in others[::-1][:args.top]:
            rows.append(("other", name[0], name[1], old[name][0], new[name][0], new[name][1]))
        missing = [name for name in old if name not in new]
        for kind, check, endpoint, was, now, startpoint in rows:
            was_text = "-" if was is None else f"{was:9.1f}"
            change = "-" if was is None else f"{now - was:+8.1f}"
            print(f"{mode:8} {corner:6} {check:6} {endpoint:48} {was_text:>9} {now:9.1f} {change:>8}  "
                  f"{startpoint} ({kind})")
        largest = others[-1][0] if others else 0.0
        print(f"{mode:8} {corner:6} endpoints {len(new)}, not in the later run {len(missing)},"
              f" largest change elsewhere {largest:.1f} ps")


if __name__ == "__main__":
    main()
