#!/usr/bin/env python3
import argparse
import re
import sys


class EditError(Exception):
    pass


# SECTIONS AND STATEMENTS
def section_bounds(text, section):
    start = text.find(f"\n{section} ")
    end = text.find(f"\nEND {section}", start)
    if start < 0 or end < 0:
        raise EditError(f"no {section} section")
    return start, end


def statement_starts(text, section, prefix):
    start, end = section_bounds(text, section)
    position = start
    while True:
        position = text.find(f"- {prefix}", position, end)
        if position < 0:
            return
        line_start = text.rfind("\n", 0, position) + 1
        if not text[line_start:position].strip():
            yield line_start
        position += 2


def statement_span(text, line_start):
    stop = text.index(";", line_start) + 1
    if text[stop:stop + 1] == "\n":
        stop += 1
    return line_start, stop


def find_statement(text, section, name):
    for line_start in statement_starts(text, section, name):
        words = text[line_start:line_start + len(name) + 200].split()
        if words[1] == name:
            return statement_span(text, line_start)
    raise EditError(f"{section} has no {name}")


def change_count(text, section, delta):
    match = re.search(rf"\n{section} (\d+) ;", text)
    if not match:
        raise EditError(f"no {section} count")
    return text[:match.start(1)] + str(int(match.group(1)) + delta) + text[match.end(1):]


def remove_span(text, span):
    return text[:span[0]] + text[span[1]:]


# CONNECTIONS
def disconnect(text, instance, pin):
    start, end = section_bounds(text, "NETS")
    connection = f"( {instance} {pin} )"
    position = text.find(connection, start, end)
    if position < 0:
        return text, False
    stop = position + len(connection)
    if text[stop:stop + 1] == " ":
        stop += 1
    return text[:position] + text[stop:], True


def connect(text, instance, pin, net):
    text, _ = disconnect(text, instance, pin)
    line_start, _ = find_statement(text, "NETS", net)
    head = text.index(f"- {net}", line_start) + len(f"- {net}")
    return text[:head] + f" ( {instance} {pin} )" + text[head:]


# EDITS
def add_net(text, net):
    start, end = section_bounds(text, "NETS")
    if re.search(rf"\n\s*- {re.escape(net)}\s", text[start:end]):
        raise EditError(f"net {net} is already in the layout")
    text = text[:end + 1] + f"    - {net} + USE SIGNAL ;\n" + text[end + 1:]
    return change_count(text, "NETS", 1)


def remove_statements(text, section, prefix):
    spans = [statement_span(text, start) for start in statement_starts(text, section, prefix)]
    pieces = []
    position = 0
    for start, stop in spans:
        pieces.append(text[position:start])
        position = stop
    pieces.append(text[position:])
    return change_count("".join(pieces), section, -len(spans)), len(spans)


def remove_instances(text, prefix):
    text, removed = remove_statements(text, "COMPONENTS", prefix)
    start, end = section_bounds(text, "NETS")
    connections = re.compile(r"\( " + re.escape(prefix) + r"\S* \S+ \) ?")
    text = text[:start] + connections.sub("", text[start:end]) + text[end:]
    return text, removed


def apply_edit(text, words):
    operation, arguments = words[0], words[1:]
    expected = {"none": 0, "remove-spares": 0, "remove-cluster": 1, "disconnect": 2,
                "connect": 3, "add-net": 1, "rename": 2, "remaster": 2, "move": 3, "miscount": 2}
    if operation not in expected or len(arguments) != expected[operation]:
        raise EditError(f"unknown edit or wrong arguments: {' '.join(words)}")

    if operation == "remove-spares":
        text, cells = remove_instances(text, "spare")
        text, nets = remove_statements(text, "NETS", "spare")
        return text, f"removed {cells} spare cells and {nets} spare nets"
    if operation == "remove-cluster":
        cluster = arguments[0]
        text, cells = remove_instances(text, f"spare_{cluster}_")
        text, nets = remove_statements(text, "NETS", f"spare_{cluster}_")
        if not cells:
            raise EditError(f"cluster {cluster} has no cells")
        return text, f"removed {cells} cells and {nets} nets of cluster {cluster}"
    if operation == "disconnect":
        text, found = disconnect(text, *arguments)
        if not found:
            raise EditError(f"{arguments[0]} {arguments[1]} is on no net")
        return text, f"disconnected {arguments[0]} {arguments[1]}"
    if operation == "connect":
        find_statement(text, "COMPONENTS", arguments[0])
        return connect(text, *arguments), f"connected {arguments[0]} {arguments[1]} to {arguments[2]}"
    if operation == "add-net":
        return add_net(text, arguments[0]), f"added net {arguments[0]}"
    if operation == "rename":
        old, new = arguments
        start, stop = find_statement(text, "COMPONENTS", old)
        head = text.index(f"- {old}", start) + 2
        text = text[:head] + new + text[head + len(old):]
        start, end = section_bounds(text, "NETS")
        body = text[start:end].replace(f"( {old} ", f"( {new} ")
        return text[:start] + body + text[end:], f"renamed {old} to {new}"
    if operation == "remaster":
        name, master = arguments
        start, stop = find_statement(text, "COMPONENTS", name)
        words = text[start:stop].split()
        head = text.index(f" {words[2]} ", start) + 1
        text = text[:head] + master + text[head + len(words[2]):]
        return text, f"changed {name} from {words[2]} to {master}"
    if operation == "move":
        name = arguments[0]
        try:
            dx, dy = (round(float(value) * 1000) for value in arguments[1:])
        except ValueError:
            raise EditError(f"move offsets must be numbers: {' '.join(words)}")
        start, stop = find_statement(text, "COMPONENTS", name)
        statement = text[start:stop]
        match = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if not match:
            raise EditError(f"{name} is not placed")
        x, y = int(match.group(2)) + dx, int(match.group(3)) + dy
        statement = statement[:match.start()] + f"{match.group(1)} ( {x} {y} )" + statement[match.end():]
        return text[:start] + statement + text[stop:], f"moved {name} to ({x / 1000:.3f}, {y / 1000:.3f}) um"
    if operation == "miscount":
        section, delta = arguments[0], int(arguments[1])
        return change_count(text, section, delta), f"changed the {section} count by {delta}"
    return text, "no edit"


# CASE FILE
def read_case(path):
    edits = []
    expects = []
    used = []
    with open(path) as case:
        for number, line in enumerate(case, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            key, _, value = line.partition(":")
            if key == "edit" and value.split():
                edits.append(value.split())
            elif key == "expect" and value.strip():
                expects.append(value.strip())
            elif key == "used" and len(value.split()) >= 3:
                used.append(" ".join(value.split()))
            elif key != "bound":
                raise EditError(f"{path}: line {number} cannot be parsed")
    if not edits or len(expects) != 1:
        raise EditError(f"{path}: a case needs at least one edit and exactly one expect line")
    return edits, used


def main():
    parser = argparse.ArgumentParser(description="broken copy of a layout for the spare check")
    parser.add_argument("case", help="case file (edit, expect, bound and used lines)")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--used-out", help="where the case's used lines go, as the check's table of used spares")
    args = parser.parse_args()

    try:
        edits, used = read_case(args.case)
        if used and not args.used_out:
            raise EditError(f"{args.case}: the case has used lines, and no --used-out names their table")
        with open(args.def_path) as source:
            text = source.read()
        for words in edits:
            text, summary = apply_edit(text, words)
            print(summary)
    except (EditError, OSError) as error:
        print(f"FAIL  {args.case}: {error}")
        return 1
    with open(args.out, "w") as copy:
        copy.write(text)
    if used:
        with open(args.used_out, "w") as table:
            table.write("\n".join(used) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
