#!/usr/bin/env python3
# ==============================================================================
#  check_ir.py  Static IR drop of the unit over both levels
# ==============================================================================

import argparse
import json
import sys
import tomllib
from pathlib import Path

# The specification's limit for each rail, in percent of the supply
RAIL_LIMIT_PCT = 3.0


def level_drop(report_path, level):
    path = Path(report_path)
    if not path.is_file():
        raise ValueError(f"no sign-off report at {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise ValueError(f"{path} is not JSON: {error}")
    if report.get("name") != level:
        raise ValueError(f"{path} is the report of {report.get('name')}, not {level}")
    if report.get("early"):
        raise ValueError(f"{path} is from an early run, which has no drop")
    if "ir" in report.get("not_run", []):
        raise ValueError(f"{path}: the ir check did not run")
    figures = dict(report.get("checks", {}).get("ir", {}).get("figures", {}))
    figures.update(report.get("figures", {}))
    drop = figures.get("ir_drop_pct")
    if not isinstance(drop, (int, float)) or isinstance(drop, bool):
        raise ValueError(f"{path} has no figure ir_drop_pct")
    return float(drop)


def level_share(level):
    limits = tomllib.loads(Path(f"signoff/{level}.limits.toml").read_text())
    return limits["limits"]["ir_drop_pct"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", default="build/signoff/hcu_slice/report.json")
    parser.add_argument("--top", default="build/signoff/hcu/report.json")
    arguments = parser.parse_args()

    try:
        slice_drop = level_drop(arguments.slice, "hcu_slice")
        top_drop = level_drop(arguments.top, "hcu")
        shares = [level_share(level) for level in ("hcu_slice", "hcu")]
    except (ValueError, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"{'FAIL':<4} {'unit:ir_drop':<28} not measured: {error}")
        return 1

    # Each level reports its worst rail, so the sum bounds every rail's
    # drop from the top's supply pins to a cell of a slice.
    total = slice_drop + top_drop
    verdict = "PASS" if total <= RAIL_LIMIT_PCT else "FAIL"
    print(f"{verdict:<4} {'unit:ir_drop':<28} {total:.2f}% (slice {slice_drop:.2f}% of its {shares[0]:g}%, "
          f"top {top_drop:.2f}% of its {shares[1]:g}%), at most {RAIL_LIMIT_PCT:g}% per rail")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
