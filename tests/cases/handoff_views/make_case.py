#!/usr/bin/env python3
# View with one arc changed

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view")
    parser.add_argument("output")
    parser.add_argument("--pin", default="adc_data[5]")
    parser.add_argument("--type", default="setup_rising")
    parser.add_argument("--shift", type=float, default=0.050)
    options = parser.parse_args()

    with open(options.view) as file:
        text = file.read()

    # find the arc's first value inside the pin's group
    start = text.find(f'pin("{options.pin}")')
    if start < 0:
        sys.exit(f"make_case: no pin {options.pin} in {options.view}")
    arc = text.find(f"timing_type : {options.type};", start)
    following = text.find("pin(", start + 1)
    if arc < 0 or (0 <= following < arc):
        sys.exit(f"make_case: no {options.type} arc on {options.pin}")
    match = re.compile(r'values\("(-?[0-9.]+)').search(text, arc)
    old = float(match.group(1))
    new = f"{old + options.shift:.5f}"
    text = text[:match.start(1)] + new + text[match.end(1):]

    with open(options.output, "w") as file:
        file.write(text)
    print(f"make_case: {options.pin} {options.type} {old:.5f} ns changed to {new} ns in {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
