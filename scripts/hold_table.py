#!/usr/bin/env python3
import argparse
import os
import re
import sys

CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
ROUNDS = ("cts", "route", "eco", "eco_shift")
ROUND_FACTS = {
    "cts": ("func, scan_en free", "placement estimate"),
    "route": ("func, scan_en free", "global-route estimate"),
    "eco": ("func, scan_en free", "extracted"),
    "eco_shift": ("shift", "extracted"),
    "eco1": ("ECO 1 edit, no repair", "extracted"),
    "spares": ("spare cells, no repair", "extracted"),
    "eco2": ("ECO 2 edit, no repair", "extracted"),
    "eco3": ("ECO 3 edit, no repair", "extracted"),
}
# Later edits' stage databases, where given, are further rounds: ECO 1, the
# spare cells, ECO 2, then ECO 3.
LATER_ROUNDS = ("eco1", "spares", "eco2", "eco3")
CLASSES = ("sram", "port", "scan", "shift_only", "functional")
CLASS_TITLES = {
    "sram": "SRAM inputs",
    "port": "Die-port, host and AXI inputs",
    "scan": "Scan stitch hops",
    "shift_only": "Between domains, timed only in shift",
    "functional": "Other functional paths",
}
DATA_CLASSES = ("shift_only", "functional")
SRAM_CLOCK = "sram_clock_delay"
SHARE_LIMIT_PCT = 6.0
AREA_TOLERANCE = 0.1


class InputError(Exception):
    pass


def is_hold(name, master):
    return re.fullmatch(r"hold[0-9]+", name) is not None or re.match(r"HB[0-9]", master) is not None


# STAGE DATABASES
# The master of each wanted cell that a stage's COMPONENTS section holds.
def stage_cells(path, wanted):
    if not os.path.isfile(path):
        raise InputError(f"missing {path}")
    cells = {}
    inside = False
    declared = None
    read = 0
    with open(path) as def_file:
        for line in def_file:
            if not inside:
                if line.startswith("COMPONENTS "):
                    inside = True
                    declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            words = line.split()
            if words[:1] != ["-"]:
                continue
            if len(words) < 3:
                raise InputError(f"{path}: unreadable component line: {line.strip()}")
            read += 1
            if words[1] in wanted:
                cells[words[1]] = words[2]
    if declared is None:
        raise InputError(f"{path}: no COMPONENTS section")
    if declared != read:
        raise InputError(f"{path}: COMPONENTS declares {declared} instances, {read} read")
    return cells


# A cell belongs to the first round after which it stands as a hold cell in
# every later stage. A buffer that a later round resized to a delay cell goes
# to that round, and a name that a round took out and a later one used again
# goes to the later one.
def rounds_of(names, stages):
    rounds = {}
    resized = 0
    reused = 0
    for name in names:
        owner = None
        history = []
        for stage in ROUNDS:
            master = stages[stage].get(name)
            held = master is not None and is_hold(name, master)
            history.append("hold" if held else ("other" if master else "absent"))
            owner = (owner or stage) if held else None
        if owner is None:
            raise InputError(f"{name} is not a hold cell in the {ROUNDS[-1]} database")
        rounds[name] = owner
        before = history[:ROUNDS.index(owner)]
        resized += "other" in before
        reused += "hold" in before and "other" not in before
    return rounds, resized, reused


# CLASS FILES
def read_classes(path):
    if not os.path.isfile(path):
        raise InputError(f"missing {path}")
    cells = {}
    delays = {}
    with open(path) as class_file:
        text = class_file.read()
    for number, line in enumerate(text.splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        words = line.split()
        try:
            if len(words) != 8:
                raise ValueError(f"{len(words)} fields, 8 expected")
            name, master, area, kind, slack = words[:5]
            area = float(area)
            slack = None if slack == "-" else float(slack)
            int(words[6])
            if kind not in CLASSES and kind != SRAM_CLOCK:
                raise ValueError(f"unknown class {kind}")
        except ValueError as error:
            raise InputError(f"{path}: line {number} cannot be parsed ({error}): {line}")
        target = delays if kind == SRAM_CLOCK else cells
        if name in target:
            raise InputError(f"{path}: line {number} repeats {name}")
        target[name] = (master, area, kind, slack)
    if not text.endswith("\n"):
        raise InputError(f"{path}: the last line is cut off")
    if not cells:
        raise InputError(f"{path}: no hold cells")
    return cells, delays


# HOLD ACCOUNT ROWS
def read_account(path, corner, mode):
    if not os.path.isfile(path):
        raise InputError(f"missing {path}")
    with open(path) as account_file:
        words = account_file.read().split()
    try:
        if len(words) != 9 or words[0].lower() != corner or words[1] != mode:
            raise ValueError(f"not a {corner.upper()} {mode} account row")
        return {"cells": int(words[2]), "area": float(words[3]), "cell_area": float(words[4]),
                "wns": float(words[6]), "tns": float(words[7]), "unclocked": int(words[8])}
    except ValueError as error:
        raise InputError(f"{path} cannot be parsed ({error}): {' '.join(words)}")


# TABLES
def rst_table(header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(str(value)) for value in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    def line(values):
        cells = [str(value).rjust(width) if re.fullmatch(r"-?[0-9.]+", str(value)) else str(value).ljust(width)
                 for value, width in zip(values, widths)]
        return "  ".join(cells).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def percent(area, total):
    return f"{100.0 * area / total:.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--classes", required=True, help="folder of <corner>-<mode>.txt class files")
    parser.add_argument("--account", required=True, help="folder of the hold account rows")
    parser.add_argument("--rounds", nargs="+", required=True, metavar="DEF",
                        help="cts, route, eco and eco_shift DEF, then the ECO 1 edit's, the spare edit's and ECO 2's where there are")
    parser.add_argument("--database", required=True, help="the final database, for the captions")
    parser.add_argument("--output", help="write the tables here as well")
    options = parser.parse_args()
    global ROUNDS
    later = len(options.rounds) - len(ROUNDS)
    if not 0 <= later <= len(LATER_ROUNDS):
        raise InputError(f"{len(options.rounds)} round databases given, {len(ROUNDS)} to "
                         f"{len(ROUNDS) + len(LATER_ROUNDS)} expected")
    ROUNDS = ROUNDS + LATER_ROUNDS[:later]

    sessions = {}
    delays = {}
    for corner in CORNERS:
        for mode in MODES:
            sessions[corner, mode], delays[corner, mode] = read_classes(
                os.path.join(options.classes, f"{corner}-{mode}.txt"))
    accounts = {(corner, mode): read_account(os.path.join(options.account, f"{corner}-{mode}.txt"), corner, mode)
                for corner in CORNERS for mode in MODES}

    # Every session must list the same cells as the account counts in the
    # database, and in the same class where the netlist alone decides it.
    reference = sessions["ss", "func"]
    total = accounts["ss", "func"]["cells"]
    for key, cells in sessions.items():
        where = f"{key[0].upper()} {key[1]}"
        if cells.keys() != reference.keys():
            raise InputError(f"{where} lists {len(cells)} hold cells, SS func {len(reference)}")
        for name, facts in cells.items():
            first = reference[name]
            if facts[:2] != first[:2] or (facts[2] != first[2] and {facts[2], first[2]} - set(DATA_CLASSES)):
                raise InputError(f"{name} is {facts[2]} at {where} and {first[2]} at SS func")
        if accounts[key]["cells"] != total:
            raise InputError(f"the account counts {accounts[key]['cells']} cells at {where}, {total} at SS func")
    if len(reference) != total:
        raise InputError(f"the class files list {len(reference)} hold cells, the database holds {total}")
    for corner in CORNERS:
        for name, facts in sessions[corner, "func"].items():
            if facts[2] == "shift_only" and sessions[corner, "shift"][name][2] != "shift_only":
                raise InputError(f"{name} is timed only in shift at {corner.upper()} func but not in shift")
    hold_area = sum(facts[1] for facts in reference.values())
    if abs(hold_area - accounts["ss", "func"]["area"]) > AREA_TOLERANCE:
        raise InputError(f"class files sum to {hold_area:.1f} um2, the account to {accounts['ss', 'func']['area']:.1f}")
    cell_area = accounts["ss", "func"]["cell_area"]

    stages = {stage: stage_cells(path, reference) for stage, path in zip(ROUNDS, options.rounds)}
    rounds, resized, reused = rounds_of(reference, stages)

    # The binding corner is where the slack through the cell is least, over
    # both modes. Equal slacks go to the faster corner and to func. A data
    # cell takes its class from the shift session of its binding corner,
    # which alone sees both modes.
    binding = {}
    classes = {}
    split_by_corner = 0
    for name, facts in reference.items():
        least = None
        for corner in ("ff", "tt", "ss"):
            for mode in MODES:
                slack = sessions[corner, mode][name][3]
                if slack is not None and (least is None or slack < least[0]):
                    least = (slack, corner, mode)
        binding[name] = (least[1], least[2]) if least else ("none", "none")
        classes[name] = facts[2]
        if facts[2] in DATA_CLASSES:
            classes[name] = sessions[least[1] if least else "ff", "shift"][name][2]
            if len({sessions[corner, "shift"][name][2] for corner in CORNERS}) > 1:
                split_by_corner += 1

    def tally(rows_of):
        counts = {}
        for name, (master, area, kind, slack) in reference.items():
            for key in rows_of(name, classes[name]):
                count, summed = counts.get(key, (0, 0.0))
                counts[key] = (count + 1, summed + area)
        return counts

    by_round = tally(lambda name, kind: [(rounds[name], binding[name][0]), (rounds[name], "all")])
    by_class = tally(lambda name, kind: [(kind, binding[name][0]), (kind, rounds[name]), (kind, "all")])
    by_binding = tally(lambda name, kind: [binding[name]])
    for counts, label in ((by_round, "round"), (by_class, "path class")):
        added = sum(count for key, (count, area) in counts.items() if key[1] == "all")
        if added != total:
            raise InputError(f"cells by {label} add up to {added}, the database holds {total}")
    if sum(count for count, area in by_binding.values()) != total:
        raise InputError("cells by binding corner do not add up to the total")

    corner_columns = [corner for corner in CORNERS] + (["none"] if any(key[1] == "none" for key in by_round) else [])
    def count(counts, key):
        return counts.get(key, (0, 0.0))[0]

    out = []
    out.append(f"Hold cells of {options.database} by round. A cell belongs to the round after which it stands "
               f"in every later stage database, and to the corner where the hold slack through it is least "
               f"in the final database, over func and shift.")
    out.append("")
    header = ["Round", "Constraints", "Parasitics"] + [f"{c.upper()} binds" if c != "none" else "Unchecked"
                                                      for c in corner_columns] + ["Cells", "Area um2", "Share %"]
    rows = []
    for stage in ROUNDS:
        cells, area = by_round.get((stage, "all"), (0, 0.0))
        rows.append([stage, *ROUND_FACTS[stage]] + [count(by_round, (stage, c)) for c in corner_columns]
                    + [cells, f"{area:.1f}", percent(area, cell_area)])
    rows.append(["Total", "", ""] + [sum(count(by_round, (stage, c)) for stage in ROUNDS) for c in corner_columns]
                + [total, f"{hold_area:.1f}", percent(hold_area, cell_area)])
    out.append(rst_table(header, rows))
    out.append("")

    out.append(f"Hold cells of {options.database} by path class.")
    out.append("")
    header = ["Path class"] + list(ROUNDS) + [f"{c.upper()} binds" if c != "none" else "Unchecked"
                                             for c in corner_columns] + ["Cells", "Area um2", "Share %"]
    rows = []
    for kind in CLASSES:
        cells, area = by_class.get((kind, "all"), (0, 0.0))
        rows.append([CLASS_TITLES[kind]] + [count(by_class, (kind, stage)) for stage in ROUNDS]
                    + [count(by_class, (kind, c)) for c in corner_columns] + [cells, f"{area:.1f}", percent(area, cell_area)])
    out.append(rst_table(header, rows))
    out.append("")

    out.append(f"Binding corner and mode of the hold cells of {options.database}, and the final hold slack.")
    out.append("")
    header = ["Corner", "Mode", "Binds cells", "Area um2", "Hold WNS ps", "Hold TNS ps"]
    rows = []
    for corner in CORNERS:
        for mode in MODES:
            cells, area = by_binding.get((corner, mode), (0, 0.0))
            account = accounts[corner, mode]
            rows.append([corner.upper(), mode, cells, f"{area:.1f}", f"{account['wns']:.1f}", f"{account['tns']:.1f}"])
    if ("none", "none") in by_binding:
        cells, area = by_binding["none", "none"]
        rows.append(["None", "", cells, f"{area:.1f}", "", ""])
    out.append(rst_table(header, rows))
    out.append("")

    share = 100.0 * hold_area / cell_area
    delay_cells = delays["ss", "func"]
    delay_area = sum(facts[1] for facts in delay_cells.values())
    out.append(f"Hold buffers and delay cells: {total} cells, {hold_area:.1f} um2 of {cell_area:.1f} um2 "
               f"standard-cell area, {share:.2f}% against the limit of {SHARE_LIMIT_PCT:.0f}%. "
               f"SRAM clock delay: {len(delay_cells)} stages, {delay_area:.1f} um2, not counted as hold cells.")
    if split_by_corner:
        out.append("")
        out.append(f"{split_by_corner} data cells are timed only in shift at some corners and not at others. "
                   f"They are counted in the class of their binding corner.")
    if resized:
        out.append("")
        out.append(f"{resized} hold cells are buffers that a later round resized to delay cells. They count in "
                   f"the round that resized them.")
    if reused:
        out.append("")
        out.append(f"{reused} hold cells carry a name that an earlier round used for a cell since removed. They "
                   f"count in the round that used the name last.")
    text = "\n".join(out) + "\n"
    print(text, end="")
    if options.output:
        with open(options.output, "w") as output:
            output.write(text)
    if share > SHARE_LIMIT_PCT:
        print(f"FAIL  hold buffers and delay cells take {share:.2f}% of standard-cell area, limit {SHARE_LIMIT_PCT:.0f}%")
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"FAIL  {error}")
        sys.exit(1)
