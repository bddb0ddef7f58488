#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib

FILL_MASTER = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)\w*_ASAP7_75t_[RLS]$")
MACRO_MASTER = re.compile(r"^fake(ram|regfile)_")


def logic_instances(def_path):
    with open(def_path) as source:
        text = source.read()
    start = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    end = text.find("END COMPONENTS")
    if not start or end < 0:
        raise SystemExit(f"{def_path}: no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", text[start.end():end], re.M)
    if len(components) != int(start.group(1)):
        raise SystemExit(f"{def_path}: read {len(components)} components of {start.group(1)}")
    return sum(1 for _, master in components
               if not FILL_MASTER.match(master) and not MACRO_MASTER.match(master))


def goal_denominator(config_path, figure):
    with open(config_path, "rb") as source:
        config = tomllib.load(source)
    goals = [goal for goal in config.get("goal", []) if goal.get("figure") == figure]
    if len(goals) != 1:
        raise SystemExit(f"{config_path}: {len(goals)} goals named {figure}")
    match = re.fullmatch(r"100\.0 \* \(([a-z_ +]+)\) / (\d+)", goals[0].get("value", ""))
    if not match:
        raise SystemExit(f"{config_path}: {figure} is not a share of a fixed count: {goals[0].get('value')!r}")
    return int(match.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the frozen layout's DEF")
    parser.add_argument("--config", required=True, help="the ECO level's sign-off configuration")
    parser.add_argument("--figure", default="eco_share_pct")
    arguments = parser.parse_args()

    count = logic_instances(arguments.def_path)
    denominator = goal_denominator(arguments.config, arguments.figure)
    if count != denominator:
        print(f"ECO BASE FAIL: {arguments.config} divides by {denominator}, "
              f"and {arguments.def_path} holds {count} logic instances")
        return 1
    print(f"ECO BASE PASS: {count} logic instances, so under 2% is at most {(count * 2 - 1) // 100} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
