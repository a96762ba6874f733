#!/usr/bin/env python3
# =============================================================================
# views_sdc_compare.py : written SDC against the project's, by corner
# =============================================================================

import argparse
import sys

TOLERANCE_PS = 1.0


def read_report(path):
    report = {"ports": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "port" and len(words) == 4:
                report["ports"][words[1]] = (words[2], words[3])
            elif words[0] in ("corner", "setup", "hold") and len(words) == 2:
                report[words[0]] = words[1]
            elif words[0] == "untimed" and len(words) == 4:
                report["untimed"] = f"{words[1]}/{words[3]}"
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
    for key in ("corner", "setup", "hold", "untimed"):
        if key not in report:
            raise ValueError(f"{path}: no {key} line")
    if not report["ports"]:
        raise ValueError(f"{path}: no port lines")
    return report


# difference in ps, None when both are unconstrained or open, inf when only
# one is
def difference(reference, written):
    if reference in ("none", "open") and written == reference:
        return None
    if reference in ("none", "open") or written in ("none", "open"):
        return float("inf")
    return abs(float(reference) - float(written))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode")
    parser.add_argument("pairs", nargs="+", help="CORNER:REFERENCE:WRITTEN")
    arguments = parser.parse_args()

    failures = []
    rows = []
    for pair in arguments.pairs:
        corner, reference_path, written_path = pair.split(":")
        try:
            reference = read_report(reference_path)
            written = read_report(written_path)
        except (OSError, ValueError) as error:
            failures.append(f"{arguments.mode} {corner}: {error}")
            continue

        for check in ("setup", "hold"):
            gap = difference(reference[check], written[check])
            if gap is not None and gap > TOLERANCE_PS:
                failures.append(f"{arguments.mode} {corner}: worst {check} {written[check]} ps "
                                f"against {reference[check]} ps")

        if set(reference["ports"]) != set(written["ports"]):
            failures.append(f"{arguments.mode} {corner}: port lists differ")
        largest = 0.0
        largest_port = "-"
        compared = 0
        for port in sorted(set(reference["ports"]) & set(written["ports"])):
            for side, reference_slack, written_slack in zip(
                    ("max", "min"), reference["ports"][port], written["ports"][port]):
                gap = difference(reference_slack, written_slack)
                if gap is None:
                    continue
                compared += 1
                if gap > largest:
                    largest, largest_port = gap, f"{port} {side}"
                if gap > TOLERANCE_PS:
                    failures.append(f"{arguments.mode} {corner}: {port} {side} slack {written_slack} ps "
                                    f"against {reference_slack} ps")
        rows.append((corner, reference["setup"], written["setup"], reference["hold"], written["hold"],
                     len(reference["ports"]), compared, largest, largest_port,
                     reference["untimed"], written["untimed"]))

    print(f"VIEWS: {arguments.mode} written SDC against the project's (ps; checks are port slacks, max and min)")
    header = (f"{'corner':<6} {'setup':>9} {'written':>9} {'hold':>9} {'written':>9} {'ports':>5} "
              f"{'checks':>6} {'largest':>8}  {'at':<20} {'untimed':>11} {'written':>11}")
    print("VIEWS: " + header)
    for row in rows:
        print("VIEWS: " + f"{row[0]:<6} {row[1]:>9} {row[2]:>9} {row[3]:>9} {row[4]:>9} {row[5]:>5} "
              f"{row[6]:>6} {row[7]:>8.2f}  {row[8]:<20} {row[9]:>11} {row[10]:>11}")
    for failure in failures[:40]:
        print(f"VIEWS FAIL: {failure}")
    if len(failures) > 40:
        print(f"VIEWS FAIL: {arguments.mode}: {len(failures) - 40} more misses")
    if failures:
        return 1
    print(f"VIEWS: {arguments.mode} written SDC matches within {TOLERANCE_PS:.0f} ps at "
          f"{', '.join(row[0] for row in rows)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
