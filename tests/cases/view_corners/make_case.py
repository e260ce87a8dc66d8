#!/usr/bin/env python3
# Fast view with the slow view's clock-to-output, as a session with both corners loaded wrote it

import argparse
import re
import sys


def tables(text):
    """The rising_edge groups of a view, in order, each as (start, end) of its text."""
    spans = []
    for match in re.finditer(r"timing_type : rising_edge;", text):
        end = text.find("\n      }", match.end())
        if end < 0:
            sys.exit("make_case: an arc without its closing brace")
        spans.append((match.end(), end))
    return spans


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slow")
    parser.add_argument("fast")
    parser.add_argument("output")
    options = parser.parse_args()
    with open(options.slow) as file:
        slow = file.read()
    with open(options.fast) as file:
        fast = file.read()
    slow_spans, fast_spans = tables(slow), tables(fast)
    if not fast_spans or len(slow_spans) != len(fast_spans):
        sys.exit(f"make_case: {len(slow_spans)} clock-to-output arcs in the slow view, {len(fast_spans)} in the fast")
    out = []
    last = 0
    for (slow_start, slow_end), (fast_start, fast_end) in zip(slow_spans, fast_spans):
        out.append(fast[last:fast_start])
        out.append(slow[slow_start:slow_end])
        last = fast_end
    out.append(fast[last:])
    with open(options.output, "w") as file:
        file.write("".join(out))
    print(f"make_case: {len(fast_spans)} clock-to-output arcs of {options.fast} taken from {options.slow} "
          f"into {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
