# ==========================================================================
# design_json.py
# The grade's design.json from the locked one
# ==========================================================================

import argparse
import json
import subprocess


def patched(locked, patch):
    text = subprocess.run(["patch", "-s", "--no-backup-if-mismatch", "--reject-file=-", "-o", "-", locked, patch],
                          check=True, capture_output=True, text=True).stdout
    return json.loads(text)


def moved(value, old, new):
    if isinstance(value, str) and value.startswith(old):
        return new + value[len(old):]
    if isinstance(value, list):
        return [moved(item, old, new) for item in value]
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--locked", default="design.json")
    parser.add_argument("--patch", default="eco/eco1/design.patch")
    parser.add_argument("--source", default="build/eco1/src/")
    parser.add_argument("--to", required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = patched(args.locked, args.patch)

    # Source folder
    design["files"] = moved(design["files"], args.source, args.to)
    design["model"] = moved(design["model"], args.source, args.to)
    for key in ("files", "data"):
        design["bench"][key] = moved(design["bench"][key], args.source, args.to)

    # Clock
    design["clocks"][0]["period_ns"] = args.period_ns
    design["clocks"][0]["target_ns"] = args.period_ns

    with open(args.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main()
