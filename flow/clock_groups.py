#!/usr/bin/env python3
"""Sum up the SS clock arrivals that flow/clock_groups.tcl writes.

Usage: clock_groups.py ARRIVALS.tsv

Prints the mean over every register (macros aside) and, for the port
register groups named below, their earliest, mean and latest arrival
against it, with the count more than 45.5 ps from the mean, the
specification's limit on port registers (the spare words and tracker tags
are no port registers and are listed for comparison). Fails on an empty
file, a line without two fields or an arrival that is no number.
"""
import collections
import re
import sys

GROUPS = [
    "u_drain/head_word_q[]",
    "u_rwd_ingress/head_word_q[]",
    "u_rwd_ingress/skid_word_q[]",
    "u_combine/g_entry[].tag_q[]",
    "u_drain/spare_word_q[]",
    "u_tracker/g_entry[].tag_q[]",
    "u_packer/flit_data[]",
]
LIMIT = 45.5


def main(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                sys.exit(f"clock_groups: FAIL line {number} of {path} is not pin<TAB>arrival")
            pin, arrival = fields
            if "u_macro" in pin:
                continue
            try:
                rows.append((pin, float(arrival)))
            except ValueError:
                sys.exit(f"clock_groups: FAIL line {number} of {path} has no arrival")
    if not rows:
        sys.exit(f"clock_groups: FAIL no register in {path}")
    mean = sum(arrival for _, arrival in rows) / len(rows)
    groups = collections.defaultdict(list)
    for pin, arrival in rows:
        groups[re.sub(r"\[\d+\]", "[]", pin.split("$")[0])].append(arrival - mean)
    print(f"mean {mean:.1f} ps over {len(rows)} registers")
    for name in GROUPS:
        values = groups.get(name)
        if not values:
            sys.exit(f"clock_groups: FAIL no register of group {name}")
        over = sum(1 for value in values if abs(value) > LIMIT)
        print(f"{name:32s} n={len(values):5d} {min(values):+6.1f} "
              f"mean {sum(values) / len(values):+6.1f} max {max(values):+6.1f} over {over}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
