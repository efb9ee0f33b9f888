#!/usr/bin/env python3
"""Static IR drop of both levels"""

import argparse
import json
import sys

TOTAL_LIMIT_PCT = 3.0
SHARES_PCT = {"dict_lane": 1.0, "dict_cluster": 2.0}


class Missing(Exception):
    pass


def read_level(name, path):
    print(f"Reading {name} from {path}")
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        raise Missing(f"{name}: cannot read {path}: {error}")
    if report.get("name") != name:
        raise Missing(f"{name}: {path} is the report of {report.get('name')!r}")

    # Find the ir check
    ir = report.get("checks", {}).get("ir")
    if ir is None:
        raise Missing(f"{name}: {path} has no ir check; run signoff run signoff/{name}.toml --only ir")
    # An open check ran and failed under a pending row, so its figures stand
    if ir.get("status") not in ("pass", "fail", "open"):
        texts = "; ".join(item.get("text", "") for item in ir.get("items", []))
        raise Missing(f"{name}: the ir check did not run (status {ir.get('status')}): {texts}")

    # Read the documented figures, from the check or the whole run
    figures = {}
    for source in (report.get("figures", {}), ir.get("figures", {})):
        for key in ("ir_drop_pct", "ir_drop_mv"):
            if key in source:
                value = source[key]
                if isinstance(value, dict):
                    value = value.get("value")
                if key in figures and figures[key] != value:
                    raise Missing(f"{name}: {key} is {figures[key]} in the run and {value} in the ir check")
                figures[key] = value
    for key in ("ir_drop_pct", "ir_drop_mv"):
        if not isinstance(figures.get(key), (int, float)):
            raise Missing(f"{name}: figure {key} is missing or not a number in {path}")
    return ir["status"], figures


def main(arguments):
    parser = argparse.ArgumentParser(description="Add the static IR drop of the lane and the cluster")
    parser.add_argument("--lane", required=True, help="report.json of the lane's sign-off run")
    parser.add_argument("--cluster", required=True, help="report.json of the cluster's sign-off run")
    options = parser.parse_args(arguments)

    # Read both levels
    levels = {}
    try:
        for name, path in (("dict_lane", options.lane), ("dict_cluster", options.cluster)):
            levels[name] = read_level(name, path)
    except Missing as error:
        print(f"FAIL ir_sum: {error}")
        print("IR SUM FAILED")
        return 1

    # Report each level against its share
    # The sign-off ir check judges each level against its own limit, so the
    # shares are printed here and only the sum is judged.
    for name, (status, figures) in levels.items():
        print(f"{name}: worst rail {figures['ir_drop_pct']:.3f} % ({figures['ir_drop_mv']:.2f} mV), "
              f"share {SHARES_PCT[name]:.1f} %, sign-off ir check {status}")

    # Add the levels
    # The report gives the worst rail of each level, so the sum of the two
    # worst rails bounds the sum on every rail.
    total_pct = sum(figures["ir_drop_pct"] for _, figures in levels.values())
    total_mv = sum(figures["ir_drop_mv"] for _, figures in levels.values())
    verdict = "PASS" if total_pct <= TOTAL_LIMIT_PCT else "FAIL"
    print(f"{verdict} ir_sum: lane plus top {total_pct:.3f} % ({total_mv:.2f} mV) on the worst rails, "
          f"limit {TOTAL_LIMIT_PCT:.1f} % per rail")
    print("IR SUM PASSED" if verdict == "PASS" else "IR SUM FAILED")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
