#!/usr/bin/env python3
# Abstract with one pin's antenna area left out

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("output")
    parser.add_argument("--pin", default="adc_data[7]")
    options = parser.parse_args()

    with open(options.lef) as file:
        lines = file.readlines()

    # drop the pin's antenna statements
    kept = []
    inside = False
    dropped = 0
    for line in lines:
        if re.match(rf"^\s*PIN\s+{re.escape(options.pin)}\s*$", line):
            inside = True
        elif re.match(rf"^\s*END\s+{re.escape(options.pin)}\s*$", line):
            inside = False
        if inside and line.strip().startswith("ANTENNA"):
            dropped += 1
            continue
        kept.append(line)
    if not dropped:
        sys.exit(f"make_case: no antenna statement on {options.pin} in {options.lef}")

    with open(options.output, "w") as file:
        file.writelines(kept)
    print(f"make_case: {dropped} antenna statements of {options.pin} left out in {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
