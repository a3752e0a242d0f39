#!/usr/bin/env python3
# Supply feed points against the sign-off configuration
import json
import re
import sys
import tomllib


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: power_sources.py GRID_LOG CONFIG")
    log_path, config_path = sys.argv[1:]

    # Read the points that the grid database gives
    printed = {}
    with open(log_path) as log:
        for line in log:
            match = re.match(r"^sources\.(VDD|VSS) = (\[.*\])$", line.strip())
            if match:
                printed[match.group(1)] = json.loads(match.group(2))
    print(f"power-sources: {len(printed)} rails printed by the grid database")

    # Read the points that the sign-off uses
    with open(config_path, "rb") as config:
        sources = tomllib.load(config).get("power", {}).get("sources", {})
    print(f"power-sources: {len(sources)} rails in {config_path}")

    # Compare them point by point
    failed = 0
    for rail in ("VDD", "VSS"):
        if rail not in printed or rail not in sources:
            print(f"check: FAIL power-sources: {rail} is missing from the grid log or the configuration")
            failed += 1
            continue
        if len(printed[rail]) != len(sources[rail]):
            print(f"check: FAIL power-sources: {rail} has {len(printed[rail])} points in the grid and "
                  f"{len(sources[rail])} in the configuration")
            failed += 1
            continue
        for grid_point, config_point in zip(printed[rail], sources[rail]):
            same_layer = grid_point[0] == config_point[0]
            near = all(abs(a - b) <= 0.01 for a, b in zip(grid_point[1:], config_point[1:]))
            if not (same_layer and near):
                print(f"check: FAIL power-sources: {rail} point {config_point} in the configuration, "
                      f"{grid_point} in the grid")
                failed += 1
    if failed == 0:
        print("check: PASS power-sources: every feed point of the configuration lies where the grid joins its pad")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
