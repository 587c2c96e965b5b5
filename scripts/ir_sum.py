#!/usr/bin/env python3

import argparse
import csv
import json
import re
import sys
from pathlib import Path

DROP_ITEM = re.compile(r"([-+0-9.eE]+) % \(at most ([-+0-9.eE]+)\), ([-+0-9.eE]+) mV at (\S+)")


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def judge(self, name, ok, text):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'}  {name:<28} {text}")
        return ok


def read_level(folder, rails, tally, name):
    """{rail: (drop in %, drop in mV, bar in %, where, item status)} from a level's report.json, or None."""
    report = folder / "report.json"
    try:
        data = json.loads(report.read_text())
    except (OSError, ValueError) as error:
        tally.judge(f"{name}/report", False, f"{report} can't be read: {error}")
        return None
    ir = data.get("checks", {}).get("ir")
    if not ir or ir.get("status") not in ("pass", "fail"):
        status = "not in the report" if not ir else ir.get("status")
        tally.judge(f"{name}/report", False, f"the ir check of {report} is {status}; the run has no ir figures")
        return None
    drops = {}
    for rail in rails:
        item = next((entry for entry in ir.get("items", []) if entry.get("name") == f"drop/{rail}"), None)
        parsed = DROP_ITEM.match(item.get("text", "")) if item else None
        if not parsed:
            tally.judge(f"{name}/{rail}", False, f"no readable drop/{rail} item in {report}: {item}")
            continue
        percent, bar, millivolts, where = float(parsed[1]), float(parsed[2]), float(parsed[3]), parsed[4]
        drops[rail] = (percent, millivolts, bar, where, item.get("status"))
    figures = data.get("figures", {})
    worst = max((drop[0] for drop in drops.values()), default=None)
    figure = figures.get("ir_drop_pct", {}).get("value") if isinstance(figures.get("ir_drop_pct"), dict) \
        else figures.get("ir_drop_pct")
    if worst is not None and not (isinstance(figure, (int, float)) and abs(figure - worst) <= 1e-3 * max(1, worst)):
        tally.judge(f"{name}/figures", False, f"ir_drop_pct {figure} does not match the worst rail item {worst}")
        return None
    tally.judge(f"{name}/report", len(drops) == len(rails),
                f"ir check {ir['status']}, ir_drop_pct {worst} % ({report})")
    return drops if len(drops) == len(rails) else None


def drop_at_pins(folder, rail, instances, supply):
    """{instance: worst drop in mV} at the partition copies' supply pins, from the top's voltage file."""
    path = folder / "ir" / f"{rail}.voltage.csv"
    if not path.is_file():
        return {}
    found = {}
    patterns = {instance: re.compile(re.escape(instance) + r"(_\d+)?") for instance in instances}
    with open(path) as stream:
        for row in csv.DictReader(stream):
            name = row["Instance"].replace("\\", "")
            for instance, pattern in patterns.items():
                if pattern.fullmatch(name):
                    volts = float(row["Voltage"])
                    drop = 1e3 * (supply - volts if rail_is_power(rail) else volts) + 0.0
                    found[instance] = max(found.get(instance, drop), drop)
    return found


def solved_power(folder, rail):
    """Total power in W that the solver drew through the rail, from its log."""
    log = folder / "ir" / f"{rail}.log"
    if not log.is_file():
        return None
    found = re.search(r"^Total power\s*:\s*(\S+) W", log.read_text(), re.M)
    return float(found[1]) if found else None


def rail_is_power(rail):
    return not re.match(r"(VSS|GND)", rail, re.I)


def main():
    parser = argparse.ArgumentParser(description="static IR drop of fdc_slice and fdc_top added per rail")
    parser.add_argument("--slice", type=Path, required=True, help="the partition's sign-off output folder")
    parser.add_argument("--top", type=Path, required=True, help="the top's sign-off output folder")
    parser.add_argument("--instances", nargs="+", default=[f"u_slice{index}" for index in range(4)])
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--limit", type=float, default=3.0, help="summed drop, in % of the supply")
    parser.add_argument("--share", type=float, default=1.5, help="each level's drop, in % of the supply")
    arguments = parser.parse_args()
    tally = Tally()

    # EACH LEVEL
    levels = {}
    for name, folder in (("fdc_slice", arguments.slice), ("fdc_top", arguments.top)):
        levels[name] = read_level(folder, arguments.rails, tally, name)
        if levels[name] is None:
            continue
        # The level's own bar is the sign-off limit, so its verdict is taken as it stands.
        for rail, (percent, millivolts, bar, where, status) in levels[name].items():
            tally.judge(f"{name}/{rail}/share", bar <= arguments.share and status == "pass",
                        f"{percent:.4g} % ({millivolts:.3g} mV at {where}), {status} at its own bar of {bar:g} %")

    if None in levels.values():
        print(f"{tally.passed} passed, {tally.failed} failed")
        return 1

    # PARTITION CURRENT AT THE TOP
    # The top's drop only adds to the partition's if the top's solver drew the partitions' current too.
    slice_figure = json.loads((arguments.slice / "report.json").read_text()).get("figures", {}).get("power_mw")
    slice_mw = slice_figure.get("value") if isinstance(slice_figure, dict) else slice_figure
    drawn = {}
    for rail in arguments.rails:
        top_watts = solved_power(arguments.top, rail)
        if not isinstance(slice_mw, (int, float)) or top_watts is None:
            tally.judge(f"fdc_top/{rail}/current", False,
                        f"power_mw of the partition is {slice_mw}, solved power of the top's ir/{rail}.log is {top_watts}")
            continue
        copies = len(arguments.instances)
        drawn[rail] = tally.judge(f"fdc_top/{rail}/current", 1e3 * top_watts >= copies * slice_mw,
                    f"the top's solver drew {1e3 * top_watts:.4g} mW, and the {copies} partitions alone "
                    f"{copies * slice_mw:.4g} mW ({slice_mw:.4g} mW each)")

    # SUM PER RAIL
    for rail in arguments.rails:
        slice_percent, slice_mv = levels["fdc_slice"][rail][:2]
        top_percent, top_mv = levels["fdc_top"][rail][:2]
        supplies = [1e-1 * mv / percent for percent, mv in ((slice_percent, slice_mv), (top_percent, top_mv)) if percent > 0]
        if not supplies:
            tally.judge(f"sum/{rail}", True, "no drop at either level")
            continue
        if max(supplies) - min(supplies) > 0.01 * max(supplies):
            tally.judge(f"sum/{rail}", False, f"the levels were solved at different supplies {supplies} V")
            continue
        supply = supplies[0]
        try:
            at_pins = drop_at_pins(arguments.top, rail, arguments.instances, supply)
        except (OSError, KeyError, ValueError) as error:
            tally.judge(f"sum/{rail}", False, f"the top's ir/{rail}.voltage.csv can't be read: {error!r}")
            continue
        if drawn.get(rail) and len(at_pins) == len(arguments.instances):
            for instance in arguments.instances:
                top_share = at_pins[instance] / (10 * supply)
                total = slice_percent + top_share
                tally.judge(f"sum/{rail}/{instance}", total <= arguments.limit,
                            f"{slice_percent:.4g} % inside + {top_share:.4g} % at its pins ({at_pins[instance]:.3g} mV) "
                            f"= {total:.4g} % of {supply:.3g} V, at most {arguments.limit:g}")
        else:
            total = slice_percent + top_percent
            missing = " ".join(sorted(set(arguments.instances) - set(at_pins)))
            reason = f"the top's ir/{rail}.voltage.csv has no rows for {missing}" if missing \
                else "the top's drop at the partition pins was solved without their current"
            tally.judge(f"sum/{rail}", total <= arguments.limit,
                        f"{slice_percent:.4g} % + {top_percent:.4g} % = {total:.4g} % of {supply:.3g} V, at most "
                        f"{arguments.limit:g} (worst plus worst, as {reason})")

    print(f"{tally.passed} passed, {tally.failed} failed")
    return 1 if tally.failed or not tally.passed else 0


if __name__ == "__main__":
    sys.exit(main())
