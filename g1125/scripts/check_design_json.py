# ==========================================================================
# check_design_json.py
# The grade's design.json against the locked one
# ==========================================================================

import argparse
import json
import sys

from design_json import patched


def flatten(value, prefix=""):
    if isinstance(value, dict):
        items = {}
        for key, item in value.items():
            items.update(flatten(item, f"{prefix}.{key}" if prefix else key))
        return items
    if isinstance(value, list) and value and all(isinstance(item, dict) for item in value):
        items = {}
        for index, item in enumerate(value):
            items.update(flatten(item, f"{prefix}[{index}]"))
        return items
    return {prefix: value}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--locked", default="design.json")
    parser.add_argument("--patch", default="eco/eco1/design.patch")
    parser.add_argument("--source", default="build/eco1/src/")
    parser.add_argument("--to", required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("generated")
    args = parser.parse_args()

    expected = flatten(patched(args.locked, args.patch))
    found = flatten(json.load(open(args.generated)))
    failures = []

    if found.get("bench.plusargs") != expected.get("bench.plusargs"):
        failures.append(f"run list differs from the locked one: {found.get('bench.plusargs')}")

    # Only the source folder and the clock may differ.
    def allowed(key, old, new):
        if key in ("clocks[0].period_ns", "clocks[0].target_ns"):
            return new == args.period_ns
        paths = old if isinstance(old, list) else [old]
        moved = new if isinstance(new, list) else [new]
        return (isinstance(old, (str, list)) and len(paths) == len(moved)
                and all(isinstance(a, str) and isinstance(b, str) and a.startswith(args.source)
                        and b == args.to + a[len(args.source):] for a, b in zip(paths, moved)))

    for key in sorted(set(expected) | set(found)):
        old = expected.get(key)
        new = found.get(key)
        if key == "bench.plusargs" or old == new:
            continue
        if key not in found or key not in expected or not allowed(key, old, new):
            failures.append(f"{key}: {json.dumps(new)} where the locked file gives {json.dumps(old)}")

    for key in ("clocks[0].period_ns", "clocks[0].target_ns"):
        if found.get(key) != args.period_ns:
            failures.append(f"{key} is {found.get(key)}, not {args.period_ns}")

    for failure in failures:
        print(f"DESIGN FAIL: {failure}")
    if failures:
        sys.exit(1)
    print(f"DESIGN PASS: {args.generated} is the locked design.json with release 1.1's patch, "
          f"its sources under {args.to} and a {args.period_ns} ns clock")


if __name__ == "__main__":
    main()
